# Check arcs of a timing model moved by the derates that its writer leaves out.
#
# write_timing_model (OpenSTA) sets the SDC's set_timing_derate aside while it times the
# block, so the setup and hold constraints that it writes at the inputs come from
# underated delays. A timer that reads the model derates its delay arcs (clock to output)
# as it derates any cell, but not its check arcs, so those stay optimistic by the derates
# of the data path and of the clock latency inside the block. On run L17's partition (slow
# view) cand_pop[2] reads -0.125 ns where flat timing of run T17 gives +0.107 ns.
#
# model_check_derates times every input that has a check arc twice, without and with the
# derates of the given SDC, each time against the clock of the arc with a zero input delay,
# and adds the difference of the worst slacks to the arc's rise and fall values: setup
# required = period - uncertainty - slack and hold required = -slack - uncertainty, so
# the difference of the slacks is the difference of the constraints. Expects the design,
# one corner's libraries, its parasitics and an SDC without port delays, derates or
# driving cells to be loaded. Fails on an arc that it can't parse or time.

proc model_derate_fail {message} {
  puts "FAIL model_check_derates: $message"
  exit 1
}

proc model_worst_slack {port rf clock edge delay} {
  set paths [find_timing_paths -${rf}_from [get_ports $port] -${edge}_to [get_clocks $clock] \
    -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc model_check_derates {lib_file derate_sdc} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream

  # derates from the SDC the block is signed off with
  set derates {}
  set stream [open $derate_sdc]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*set_timing_derate\s} $line]} { lappend derates $line }
  }
  close $stream
  if {$derates eq {}} { model_derate_fail "$derate_sdc sets no derates" }

  # clock ports of the model's related pins
  set clock_of {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_of [get_full_name $source] [get_name $clock]
    }
  }

  # the check arcs: pin, related pin, setup or hold, clock edge, and the values' places
  set arcs {}
  set pin_re {\n    pin\("([^"]+?)"\) \{\n(.*?)\n    \}(?=\n)}
  set timing_re {timing\(\) \{\n(.*?)\n      \}}
  foreach {pin_span name_span body_span} [regexp -all -indices -inline $pin_re $text] {
    set pin [string range $text {*}$name_span]
    set body_start [lindex $body_span 0]
    foreach {timing_span group_span} [regexp -all -indices -inline $timing_re [string range $text {*}$body_span]] {
      set group [string range $text [expr {$body_start + [lindex $group_span 0]}] [expr {$body_start + [lindex $group_span 1]}]]
      if {![regexp {timing_type : (\w+);} $group -> type]} { model_derate_fail "$pin: a timing group without a type" }
      if {![regexp {^(setup|hold)_(rising|falling)$} $type -> check edge]} { continue }
      if {![regexp {related_pin : "([^"]+)";} $group -> related]} { model_derate_fail "$pin: a $type arc without a related pin" }
      if {![dict exists $clock_of $related]} { model_derate_fail "$pin: $type to $related, which is no clock's source" }
      set found 0
      foreach rf {rise fall} {
        set value_re [string map [list RF $rf] {RF_constraint\(scalar\) \{\s+values\("([-0-9.e]+)"\);}]
        if {[regexp -indices $value_re $group -> value_span]} {
          set start [expr {$body_start + [lindex $group_span 0] + [lindex $value_span 0]}]
          set end [expr {$body_start + [lindex $group_span 0] + [lindex $value_span 1]}]
          lappend arcs [list $pin [dict get $clock_of $related] $check [dict get {rising rise falling fall} $edge] $rf $start $end]
          incr found
        }
      }
      if {$found == 0} { model_derate_fail "$pin: $type arc to $related has no scalar rise or fall constraint" }
    }
  }
  if {$arcs eq {}} { model_derate_fail "$lib_file has no setup or hold arcs" }

  # worst slacks from each input, underated and derated
  set groups {}
  foreach arc $arcs {
    lassign $arc pin clock check edge
    dict lappend groups [list $clock $edge] $pin
  }
  foreach state {underated derated} {
    unset_timing_derate
    if {$state eq "derated"} {
      foreach line $derates { eval $line }
    }
    dict for {key pins} $groups {
      lassign $key clock edge
      set pins [lsort -unique $pins]
      set fall_flag [expr {$edge eq "fall" ? "-clock_fall" : ""}]
      set_input_delay 0 -clock [get_clocks $clock] {*}$fall_flag [get_ports $pins]
      foreach arc $arcs {
        lassign $arc pin arc_clock check arc_edge rf
        if {$arc_clock ne $clock || $arc_edge ne $edge} { continue }
        set delay [dict get {setup max hold min} $check]
        set slack [model_worst_slack $pin $rf $clock $edge $delay]
        if {$slack eq ""} { model_derate_fail "no $check path from $pin ($rf) to $clock ($edge)" }
        set slacks($state,$pin,$clock,$check,$edge,$rf) $slack
      }
      unset_input_delay -clock [get_clocks $clock] {*}$fall_flag [get_ports $pins]
    }
  }
  unset_timing_derate

  # new values, written from the end so that the places stay valid
  set moves {}
  foreach arc [lsort -integer -decreasing -index 5 $arcs] {
    lassign $arc pin clock check edge rf start end
    set key $pin,$clock,$check,$edge,$rf
    set move [expr {$slacks(underated,$key) - $slacks(derated,$key)}]
    set value [string range $text $start $end]
    set text [string replace $text $start $end [format %.5f [expr {$value + $move}]]]
    lappend moves [list $move $pin $check $rf $value]
  }
  set stream [open $lib_file w]
  puts -nonewline $stream $text
  close $stream

  foreach check {setup hold} {
    set list [lsort -real -decreasing -index 0 [lsearch -all -inline -index 2 $moves $check]]
    if {$list eq {}} { continue }
    set min [lindex $list end 0]
    set max [lindex $list 0 0]
    puts [format "model_check_derates: %d %s values moved by %.4f to %.4f ns" [llength $list] $check $min $max]
    foreach item [lrange $list 0 2] {
      lassign $item move pin _ rf value
      puts [format "  %s %s: %.5f + %.5f" $pin $rf $value $move]
    }
  }
}

# run as a script with MODEL_LIB set (the partition's abstract, one corner a session);
# sourced without it, only the procedures are defined
if {[info exists ::env(MODEL_LIB)]} {
  foreach lib $::env(MODEL_LIBS) { read_liberty $lib }
  read_db $::env(MODEL_ODB)
  read_sdc $::env(MODEL_SDC)
  if {$::env(MODEL_SPEF) ne ""} { read_spef $::env(MODEL_SPEF) }
  model_check_derates $::env(MODEL_LIB) $::env(MODEL_DERATES_SDC)
}
