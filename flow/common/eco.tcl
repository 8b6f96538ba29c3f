# ECO on a routed database: timing and electrical repair against extracted parasitics,
# then placement of what the repair changed and a new route of the signal nets, with the
# rest of the placement, the clock tree's cells and the supply grid kept.
#
# Run by the make targets link-eco and top-eco through the flow's "run" target, in the
# variant "eco": it reads 6_0_routed.odb and .sdc (copies of the routed variant's 6_final)
# and writes 6_1_fill.odb and .sdc, from which the flow's own 6_report and gds steps make
# the final database, netlist, parasitics and GDS.
#
# Parasitics: the routed layout is extracted with the kit's rules and the cut resistances
# of the technology LEF (the platform's estimate uses a tenth of them). The capacitance is
# scaled per corner as the sign-off's parasitics are (1.12 at the slow corner and 0.88 at
# the fast one, by the C_UNIT of their SPEF headers), so that the repair sees the loads that
# sign-off times. Nets that the repair creates or changes carry no extracted parasitics
# until they are routed: their timing in this session is an estimate, and the final report
# after routing is the figure that counts.
#
# ECO_CORNERS lists the corners whose liberty is loaded (the flow's CORNERS by default); a
# level with divided clocks runs its setup and hold repair in sessions of one corner each,
# since with several corners loaded a divided clock's latency mixes them.
#
# ECO_STEPS: "setup", "hold" and "route", separated by commas or spaces. The timing steps write 6_0_eco.odb and
# the list of changed nets; "route" routes the signal nets again (ECO_ROUTE_KEEP below) and writes 6_1_fill.odb.

source $::env(SCRIPTS_DIR)/load.tcl

set eco_steps [string map {, " "} $::env(ECO_STEPS)]
if {[lsearch $eco_steps check] >= 0} {
  # a held round's result (flow/common/eco_held.sh)
  set eco_in 6_1_fill
  load_design 6_1_fill.odb 6_1_fill.sdc
} else {
  set eco_in [expr {[file exists $::env(RESULTS_DIR)/6_0_eco.odb] && [lsearch $eco_steps setup] < 0 \
    ? "6_0_eco" : "6_0_routed"}]
  load_design $eco_in.odb 6_0_routed.sdc
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ECO_SDC_OVERLAY: constraints read over the database's own, for this session's repair
# only. A route session writes its constraints with the database, so it takes none.
if {[info exists ::env(ECO_SDC_OVERLAY)] && $::env(ECO_SDC_OVERLAY) ne ""} {
  if {[lsearch $eco_steps route] >= 0 || [lsearch $eco_steps check] >= 0} {
    utl::error FLW 969 "ECO_SDC_OVERLAY is for a repair session, not ECO_STEPS=$::env(ECO_STEPS)"
  }
  source $::env(ECO_SDC_OVERLAY)
  puts "ECO: constraints of $::env(ECO_SDC_OVERLAY) read over the database's own"
}


source flow/common/cut_resistance.tcl

proc eco_corner_scale {corner} {
  switch -glob $corner {
    slow* { return 1.12 }
    fast* { return 0.88 }
    default { return 1 }
  }
}

# ECO_EXTRACT_APART=1 extracts the session's input database (still as on disk) in a session
# of its own (flow/common/eco_extract.tcl), since extract_parasitics rewrites the wires
# of the database it runs on: on run T16's final database the detailed router read back
# the router's own wires with 14 violations, and after an extraction it stopped on
# DRT-1010 (non-orthogonal wires at the partitions' pins).
proc eco_extract {tag} {
  set raw $::env(RESULTS_DIR)/$tag.raw.spef
  if {[info exists ::env(ECO_EXTRACT_APART)] && $::env(ECO_EXTRACT_APART)} {
    set exe [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    set ::env(ECO_EXTRACT_DB) $::env(RESULTS_DIR)/$::eco_in.odb
    set ::env(ECO_EXTRACT_SPEF) $raw
    exec $exe -exit -no_init -no_splash -threads $::env(NUM_CORES) flow/common/eco_extract.tcl \
      > $::env(LOG_DIR)/$tag.extract.log 2>@1
    puts "ECO: $::eco_in.odb extracted apart ($::env(LOG_DIR)/$tag.extract.log)"
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $raw
  }
  foreach corner $::env(CORNERS) {
    set scaled $::env(RESULTS_DIR)/$tag.$corner.spef
    set in [open $raw]
    set out [open $scaled w]
    while {[gets $in line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        set line "*C_UNIT [eco_corner_scale $corner] PF"
      }
      puts $out $line
    }
    close $in
    close $out
    read_spef -corner $corner $scaled
  }
}

proc eco_report {label} {
  puts "ECO $label:"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  set rpt $::env(REPORTS_DIR)/6_eco_$label.electrical.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $rpt
  set f [open $rpt]
  set count [regexp -all {VIOLATED} [read $f]]
  close $f
  puts "  slew, capacitance and fanout violators: $count"
}

# a cell's master and place, to find what the repair changed
proc eco_snapshot {} {
  set snap [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snap [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $snap
}

# The cells that the repair added or resized are legalized with every other cell locked,
# so a resized cell that no longer fits where it stands goes to the nearest gap, however
# far: in release trial R11's first held round the legalizer moved five resized cells by
# 28 to 193 um (place5568, buf_8 to buf_16, by 153 um, which put 263 um of wire on the
# path it was sized for), and the repair, which times those nets on their old wires, read
# -0.302 ns where the routed result read -0.656 ns. With ECO_MOVE_LIMIT um given, a
# resized cell that the legalizer moved farther than that takes its old cell and place
# again (the others are legalized once more around it), and every cell's move is reported.
# A driver that eco_fix_electrical sized up for a slew or capacitance limit keeps its new
# size wherever the legalizer put it: in release trial R13's held rounds the limit took
# back each round's sizes of the drivers of seven SRAM inputs (moved 22.7 to 118.1 um),
# and the partition's sign-off found those inputs over their slew limit (worst 0.679 ns
# against 0.595); with the sizes kept (trial E39) the same rounds ended with none over and
# setup and hold unchanged (+0.102 and +0.051 ns by signoff run).
# With ECO_MOVE_PORT_DRIVERS=1 a resized driver of a port keeps its new size wherever it
# lands too. The partition's port buffers fill the rows along its edge, so in the first try
# of the pop loop round a larger size moved 12 to 88 um, and the limit took back 90 of its
# 130 resizes (the loop's worst output from -0.229 to -0.205 ns of the round's budgets,
# against -0.065 ns with them).
proc eco_place_changed {before} {
  set block [ord::get_db_block]
  set locked {}
  set intended [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      dict set intended $name [$inst getLocation]
    }
  }
  detailed_placement
  set limit [expr {[info exists ::env(ECO_MOVE_LIMIT)] ? $::env(ECO_MOVE_LIMIT) : 0}]
  set reverted {}
  dict for {name location} $intended {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $location x0 y0
    lassign [$inst getLocation] x y
    set moved [ord::dbu_to_microns [expr {abs($x - $x0) + abs($y - $y0)}]]
    if {$moved < 1} continue
    set resized [expr {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]}]
    set electrical [expr {[info exists ::eco_electrical_sized] && [lsearch -exact $::eco_electrical_sized $name] >= 0}]
    set port_driver 0
    if {[info exists ::env(ECO_MOVE_PORT_DRIVERS)] && $::env(ECO_MOVE_PORT_DRIVERS)} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} { set port_driver 1 }
      }
    }
    if {$resized && $limit > 0 && $moved > $limit && !$electrical && !$port_driver} {
      lassign [dict get $before $name] master old_location orient
      set new_master [[$inst getMaster] getName]
      if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
        utl::error FLW 963 "ECO: $name could not take its old cell $master again"
      }
      $inst setOrient $orient
      $inst setLocation {*}$old_location
      $inst setPlacementStatus LOCKED
      lappend reverted $inst
      puts [format "ECO: %s sized %s to %s moved %.1f um in legalization; its old cell and place taken again" \
        $name $master $new_master $moved]
    } else {
      puts [format "ECO: %s (%s, %s) moved %.1f um in legalization" $name [[$inst getMaster] getName] \
        [expr {$resized ? ($electrical ? "resized for a limit" : ($port_driver ? "resized port driver" : "resized")) : ([dict exists $before $name] ? "moved" : "new")}] $moved]
    }
  }
  if {[llength $reverted]} {
    detailed_placement
  }
  foreach inst $reverted { $inst setPlacementStatus PLACED }
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
}

# a cell's pins and their nets, to find the pin swaps of the setup repair
proc eco_pins {inst} {
  lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
}

proc eco_connections {} {
  set connections [dict create]
  foreach inst [[ord::get_db_block] getInsts] { dict set connections [$inst getName] [eco_pins $inst] }
  return $connections
}

# nets that touch a new, resized or moved cell, or one whose pins were swapped, or that
# lost one. A swap keeps the cell in place, and its nets' kept wires then end at the other
# pin: in trial E49b two nets were left open so.
proc eco_changed_nets {before {connections {}}} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        && (![dict exists $connections $name] || [dict get $connections $name] eq [eco_pins $inst])} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] 1 }
    }
  }
  # a removed buffer leaves its nets merged: a net whose wire does not reach all its pins
  # is found by the router's own check, so list every net without a wire too
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set nets [$net getName] 1
    }
  }
  return [dict keys $nets]
}

# buffers whose output drives nothing (the partition's clock trunk of run L11 ended in two),
# removed in turn; the nets that fed them are routed again
proc eco_remove_idle_buffers {} {
  set block [ord::get_db_block]
  set fed {}
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isCore] || [llength [$inst getITerms]] == 0} continue
      set lib_cell [sta::find_liberty_cell [$master getName]]
      if {$lib_cell eq "NULL" || ![$lib_cell is_buffer]} continue
      set output ""
      set input ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
        if {[$iterm isInputSignal]} { set input [$iterm getNet] }
      }
      if {$output eq "" || $output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} continue
      if {[$output isDoNotTouch] || ($input ne "" && $input ne "NULL" && [$input isDoNotTouch])} continue
      puts "ECO: removing [$inst getName], whose output drives nothing"
      if {$input ne "" && $input ne "NULL"} { lappend fed [$input getName] }
      odb::dbInst_destroy $inst
      if {[$output getWire] ne "NULL"} { odb::dbWire_destroy [$output getWire] }
      odb::dbNet_destroy $output
      set removed 1
    }
  }
  set fed [lmap name [lsort -unique $fed] { if {[$block findNet $name] ne "NULL"} { set name } else continue }]
  foreach name $fed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  return $fed
}

# Slew and capacitance limits that repair_design leaves broken: it judges new wiring by
# wire-load models, not the extracted wires. Each violating pin's driver is sized up within
# its family; an SRAM output over its capacitance limit, and an SRAM input whose driver is
# at its largest size, get a buffer beside the SRAM pin. A few rounds, each re-timed.
# ECO_LIMIT_MARGIN, a percentage of each limit: pins that far under their limit are mended
# too. The top's extraction and the sign-off's differ by a little: in trial E49 the ECO
# read a buffer under its 300 fF and the sign-off read 300.8 fF.
proc eco_violators {} {
  set rpt $::env(REPORTS_DIR)/6_eco_violators.rpt
  set margin [expr {[info exists ::env(ECO_LIMIT_MARGIN)] ? $::env(ECO_LIMIT_MARGIN) / 100.0 : 0}]
  set pins {}
  if {$margin > 0} {
    report_check_types -max_slew -max_capacitance -max_count 10000 -no_line_splits -digits 4 > $rpt
    set f [open $rpt]
    foreach line [split [read $f] "\n"] {
      if {[regexp {^(\S+/\S+)\s+([\d.]+)\s+[-\d.]+\s+(-?[\d.]+) \((VIOLATED|MET)\)} $line -> pin limit slack]
          && $slack < $margin * $limit} {
        lappend pins $pin
      }
    }
    close $f
    return [lsort -unique $pins]
  }
  report_check_types -max_slew -max_capacitance -violators > $rpt
  set f [open $rpt]
  foreach line [split [read $f] "\n"] {
    if {[regexp {^(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  close $f
  return [lsort -unique $pins]
}

# repair_design counts antenna diodes as loads of a net's fanout, where the sign-off does
# not: in the release trial of commit aa4a315 it buffered four partition nets that only
# their diodes put over the fanout limit, and one of the new nets, 300 um long, could not
# be brought under the Metal2 antenna ratio by the held route's diodes. The nets that are
# over the limit only with their diodes are held (dont-touch) while repair_design runs;
# the returned nets are released after it. A net with brackets in its name was once looked
# up by the timer's name, which the database does not know, and left free: in release
# trials R6 to R9's first held round two of 17 such nets (g_link[3].u_queue_read.claimed[4],
# 7 gates and 5 diodes, and a prefetch entry's) were buffered; the new fanout buffer of the
# first took the SCD pin 283 um away and five of the diodes, which stood on a crowded row
# where the old route had needed them, and its new wire ran down Metal2 straight into that
# scan input, over the antenna ratio, with the diodes joined only through Metal3.
proc eco_hold_diode_fanout {} {
  set block [ord::get_db_block]
  set rpt $::env(REPORTS_DIR)/6_eco_fanout.rpt
  report_check_types -max_fanout -violators > $rpt
  set f [open $rpt]
  set lines [split [read $f] "\n"]
  close $f
  set held {}
  set over 0
  foreach line $lines {
    if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> pin limit fanout]} continue
    incr over
    # the timer's name of a net is not the database's for names with brackets, which
    # the database escapes (g_link\[3\]...): the net is taken through the timer's object
    set sta_net [get_nets -of_objects [get_pins $pin]]
    if {[llength $sta_net] != 1} {
      error "ECO: fanout violator $pin has no single net"
    }
    set net [sta::sta_to_db_net $sta_net]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    set loads 0
    foreach it [$net getITerms] {
      if {[$it isInputSignal] && [[[$it getInst] getMaster] getType] ne "CORE_ANTENNACELL"} { incr loads }
    }
    if {$loads <= $limit} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "ECO: $over nets over the fanout limit, [llength $held] of them only with their antenna diodes, held from repair_design"
  return $held
}

proc eco_larger {master} {
  if {![regexp {^(.*_)(\d+)$} [$master getName] -> stem size]} { return "" }
  foreach next {2 4 8 16} {
    if {$next <= $size} continue
    set candidate [[ord::get_db] findMaster $stem$next]
    if {$candidate ne "NULL" && [sta::find_liberty_cell $stem$next] ne "NULL"} { return $candidate }
  }
  return ""
}

# a buffer beside an instance's pin: for a driver, the driver moves to a short new net
# into the buffer, which drives the old net and its loads; for a load, the load moves to
# a short new net that the buffer drives from the old net
proc eco_buffer_at {iterm net name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  if {$buffer eq "NULL" || $new_net eq "NULL"} { utl::error FLW 955 "ECO: no new buffer or net named $name" }
  set box [$iterm getBBox]
  set cell [[$iterm getInst] getBBox]
  set y [expr {[$box yMin] - [$cell yMin] < [$cell yMax] - [$box yMax] ? [$cell yMin] - 4000 : [$cell yMax] + 1000}]
  $buffer setLocation [$box xMin] $y
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $new_net
  if {[$iterm isOutputSignal]} {
    [$buffer findITerm A] connect $new_net
    [$buffer findITerm X] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
  }
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
}

# the next free buffer name: an earlier round or held round of the ECO has made some (the
# second round of release trial R4's partition stopped on a name its first round had used)
proc eco_buffer_name {block count_name} {
  upvar $count_name count
  while {1} {
    set name eco_buffer_[incr count]
    if {[$block findInst $name] eq "NULL" && [$block findNet ${name}_net] eq "NULL"} { return $name }
  }
}

proc eco_fix_electrical {} {
  set block [ord::get_db_block]
  set by_name [dict create]
  foreach inst [$block getInsts] { dict set by_name [string map {\\ ""} [$inst getName]] $inst }
  set count 0
  for {set round 1} {$round <= 3} {incr round} {
    set pins [eco_violators]
    puts "ECO electrical round $round: [llength $pins] pins over a limit"
    if {![llength $pins]} break
    set done {}
    foreach pin $pins {
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set port [string range $pin [expr {[string last / $pin] + 1}] end]
      if {![dict exists $by_name $inst_name]} { puts "ECO: no instance for $pin"; continue }
      set inst [dict get $by_name $inst_name]
      set iterm [$inst findITerm $port]
      if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} continue
      if {[lsearch -exact $done [$net getName]] >= 0} continue
      # designed distributions (the bin counter, the reset trees) are held from repair
      if {[$net isDoNotTouch]} {
        puts "ECO: [$net getName] is held from repair, left over a limit at $pin"
        continue
      }
      lappend done [$net getName]
      set driver ""
      foreach it [$net getITerms] { if {[$it isOutputSignal]} { set driver $it } }
      if {$driver eq ""} continue
      set driver_inst [$driver getInst]
      set larger [expr {[[$driver_inst getMaster] isBlock] ? "" : [eco_larger [$driver_inst getMaster]]}]
      if {$larger ne ""} {
        $driver_inst swapMaster $larger
        lappend ::eco_electrical_sized [$driver_inst getName]
      } elseif {[[$inst getMaster] isBlock] && [$iterm isInputSignal]} {
        eco_buffer_at $iterm $net [eco_buffer_name $block count]
      } else {
        eco_buffer_at $driver $net [eco_buffer_name $block count]
      }
    }
  }
}

# ECO_STEPS=check: the database timed on its own extraction with nothing changed, against
# zero slack and the slew and capacitance limits (fanout is left out: repair_design counts
# antenna diodes as loads, where the sign-off does not); writes "met" or "missed" with the
# figures to 6_0_check.txt
if {[lsearch $eco_steps check] >= 0} {
  eco_extract 6_0_check
  eco_report check
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set rpt $::env(REPORTS_DIR)/6_eco_check.limits.rpt
  report_check_types -max_slew -max_capacitance -violators > $rpt
  set f [open $rpt]
  set electrical [regexp -all {VIOLATED} [read $f]]
  close $f
  set setup_ns [expr {$setup * 1e9}]
  set hold_ns [expr {$hold * 1e9}]
  set verdict [expr {$setup_ns >= 0 && $hold_ns >= 0 && $electrical == 0 ? "met" : "missed"}]
  set line [format "%s setup %.3f hold %.3f slew_capacitance_violators %d" $verdict $setup_ns $hold_ns $electrical]
  puts "ECO check: $line"
  set f [open $::env(RESULTS_DIR)/6_0_check.txt w]
  puts $f $line
  close $f
  exit
}

set reroute_file $::env(RESULTS_DIR)/6_0_eco.nets
set reroute {}
if {[file exists $reroute_file] && $eco_in eq "6_0_eco"} {
  set f [open $reroute_file]
  set reroute [read $f]
  close $f
}

if {[lsearch $eco_steps setup] >= 0 || [lsearch $eco_steps hold] >= 0} {
  eco_extract 6_0_eco
  eco_report before
  remove_fillers
  set before [eco_snapshot]
  set connections [eco_connections]
  set reroute [concat $reroute [eco_remove_idle_buffers]]
  # ECO_ANTENNA_REPEATERS=1: a repeater on each kept wire over an antenna ratio, ahead of
  # the repair, which then times it (flow/common/eco_antenna.tcl; the held rounds)
  if {[info exists ::env(ECO_ANTENNA_REPEATERS)] && $::env(ECO_ANTENNA_REPEATERS)} {
    source flow/common/eco_antenna.tcl
    set ::eco_repeater_count 0
    eco_antenna_repeaters ::eco_repeater_count
  }
  if {[lsearch $eco_steps setup] >= 0} {
    set margins {}
    if {[info exists ::env(SLEW_MARGIN)]} { lappend margins -slew_margin $::env(SLEW_MARGIN) }
    if {[info exists ::env(CAP_MARGIN)]} { lappend margins -cap_margin $::env(CAP_MARGIN) }
    # ECO_REPAIR_DESIGN=0 leaves out the resizer's repair_design, which buffers by the
    # placement estimate and with the flow's margins: on run T15's route it took 57 slew, 43
    # capacitance and 6 fanout "violations" (antenna diodes counted as loads) for 83 new
    # buffers, one of them a size-1 buffer in the datapath reset tree that, routed, drove
    # 0.383 pF in 1.66 ns. eco_fix_electrical then mends only what the timer reports over
    # a limit on the extracted wires.
    # ECO_GRT_WARMUP=1 starts and ends an incremental global route before the repair. On a
    # database that an ECO's route had written, repair_timing crashed at its first move
    # (segmentation fault in GlobalRouter::addDirtyNet) whenever repair_design had changed
    # nothing before it: release trial R2's partition, and the top's second rounds. With
    # the warm-up, the same repair of trial R2's partition ran through (4 cells resized).
    # Commit bc7ddb2 global-routed every net first and kept an incremental route open around
    # repair_design and the electrical repair, against trial R5's RSZ-0074 below. Its first
    # held round's repair (trials R6 to R8, 53 nets) was then taken for the cause of that
    # round's held route not converging, and this warm-up restored; but trial R9, with this
    # warm-up on the same base, made the same repair (53 nets, same first pass), so the
    # global route of every net was not the cause. RSZ-0074 is met by the fallback below.
    if {[info exists ::env(ECO_GRT_WARMUP)] && $::env(ECO_GRT_WARMUP)} {
      source_env_var_if_exists FASTROUTE_TCL
      global_route -start_incremental
      global_route -end_incremental
      puts "ECO: incremental global route started and ended before the repair"
    }
    if {![info exists ::env(ECO_REPAIR_DESIGN)] || $::env(ECO_REPAIR_DESIGN)} {
      set held [eco_hold_diode_fanout]
      repair_design -verbose {*}$margins
      foreach net $held { $net setDoNotTouch 0 }
    } else {
      puts "ECO: repair_design left out (ECO_REPAIR_DESIGN=0)"
    }
    eco_fix_electrical
    # ECO_LINK_PINS=1 (the top): the partitions' clock pins balanced again on the extracted
    # wires (flow/zrtr_top/clock_pins.tcl, the tree stage's scheme), each partition's three
    # within ECO_LINK_PINS_SPREAD ns (default 0.08) and all twelve within 0.1 ns where the
    # steps allow, taking back earlier balance buffers too (a sg13g2_buf_2 adds about 0.11 ns
    # there); then each clock's own registers at the top brought to its partitions' sinks by
    # the pads ahead of its tap
    if {[info exists ::env(ECO_LINK_PINS)] && $::env(ECO_LINK_PINS)} {
      source flow/zrtr_top/clock_pins.tcl
      set links [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [lmap inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "zrtr_link"} { set inst } else continue
      }]]
      set spread [expr {[info exists ::env(ECO_LINK_PINS_SPREAD)] ? $::env(ECO_LINK_PINS_SPREAD) : 0.08}]
      set moved [balance_link_pins $links $spread 0.1 0.11 eco_clock_balance {sta::worst_slack_cmd max}]
      puts "ECO: $moved balance buffers added or taken back at the partitions' clock pins"
      set moved [align_register_taps $links 0.11 eco {sta::worst_slack_cmd max}]
      puts "ECO: $moved pads added or taken back at the clocks' register taps"
    }
    # ECO_SETUP_SKIP: moves that the setup repair leaves out, separated by commas (buffering,
    # gate_cloning, buffer_removal, ...: repair_timing's -skip_ flags). A move that adds or
    # removes a net is judged by the placement estimate and its new wires are routed after
    # the repair; sizing keeps the nets.
    set skips {}
    if {[info exists ::env(ECO_SETUP_SKIP)]} {
      foreach move [split $::env(ECO_SETUP_SKIP) ,] { if {$move ne ""} { lappend skips -skip_$move } }
    }
    # Release trial R5's second held round stopped in repair_timing with RSZ-0074 (the
    # rebuffering move found a global route to 1 of a net's 3 pins, on a net that the first
    # round's repair_design had buffered); the same driver drew RSZ-0075 (makeBufferedNet
    # failed) with every net global-routed anew (trial R6). On RSZ-0074 the setup repair
    # runs again without the buffering moves; any other error stops the session.
    if {[catch {repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose {*}$skips} message]} {
      if {![string match "*RSZ-0074*" $message] || [lsearch $skips -skip_buffering] >= 0} {
        error $message
      }
      puts "ECO: repair_timing stopped with RSZ-0074; the setup repair runs again without buffering"
      # Release trial R12's first held round met RSZ-0074 in that run too, on the same net
      # (_05705_, a route to 1 of its 3 pins), after the first run had brought 36 failing
      # endpoints down to 2 within the margin: the moves made before the error stand, and
      # the hold repair, the route and the sign-off judge them.
      if {[catch {repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose {*}$skips -skip_buffering} message]} {
        if {![string match "*RSZ-0074*" $message]} {
          error $message
        }
        puts "ECO: repair_timing without buffering stopped with RSZ-0074 too; the moves made before it stand"
      }
    }
  }
  if {[lsearch $eco_steps hold] >= 0} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  }
  eco_place_changed $before
  foreach name [eco_changed_nets $before $connections] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {[lsearch -exact $reroute $name] < 0} { lappend reroute $name }
  }
  puts "ECO: [llength $reroute] nets to route again"
  eco_report repaired
  set f [open $reroute_file w]
  puts $f $reroute
  close $f
  if {[lsearch $eco_steps route] < 0} {
    orfs_write_db $::env(RESULTS_DIR)/6_0_eco.odb
    exit
  }
}

if {[lsearch $eco_steps route] >= 0 && ![llength $reroute]} {
  # nothing changed: the routed database stands, with its fill
  puts "ECO: no net changed, the route stands"
  remove_fillers
  filler_placement $::env(FILL_CELLS)
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

if {[lsearch $eco_steps route] >= 0} {
  # the level's layer settings, without its other global-route hooks (the top's inserts
  # antenna diodes, which its routed database already has)
  source_env_var_if_exists FASTROUTE_TCL
  source_env_var_if_exists ECO_GRT_TCL
  # fill is taken out for the router and the antenna repair, and put back at the end
  remove_fillers
  # The router could not read back the routed database's wires: kept, they gave DRT-1010
  # (non-orthogonal wire) at the SRAM pins and ports, and, with those nets taken out and
  # the others' guides cleared, 209,738 violations after its first pass, most of them
  # shorts and minimum areas of the kept wires (run L11's database); at the top, kept,
  # they gave DRT-1010 on 49 nets at the partitions' pins (run T14's repaired database).
  # The placement, the tree and the supply grid stay.
  #
  # ECO_ROUTE_KEEP chooses what of the routed database the new route keeps:
  #   none    every wire and every guide is new (a new global route), as before;
  #   guides  every wire is new, but each net that the repair left alone keeps the guides
  #           of the base route, so that the detailed route follows the same corridors;
  #   wires   each net that the repair left alone keeps its wire and its guides, and only
  #           the changed nets are routed (the router reads the kept wires back).
  # In the last two, the changed nets take their guides from a global route of this
  # session, which runs for every net and whose other guides are then put back.
  set keep [expr {[info exists ::env(ECO_ROUTE_KEEP)] ? $::env(ECO_ROUTE_KEEP) : "none"}]
  if {$keep ni {none guides wires}} {
    utl::error FLW 952 "ECO_ROUTE_KEEP is $keep: none, guides or wires"
  }
  set changed [dict create]
  foreach name $reroute { dict set changed $name 1 }
  # ECO_ROUTE_FREE_PINS=1 (with "wires"): the nets that reach a block's pin or a port are
  # routed again too, since the router stopped on their kept wires (DRT-1010, a
  # non-orthogonal wire, at the partitions' pins and the ports, which stand off the top's
  # routing grid).
  if {$keep eq "wires" && [info exists ::env(ECO_ROUTE_FREE_PINS)] && $::env(ECO_ROUTE_FREE_PINS)} {
    set freed 0
    set edge_nets {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach it [$inst getITerms] { lappend edge_nets [$it getNet] }
    }
    foreach bt [$block getBTerms] { lappend edge_nets [$bt getNet] }
    foreach net $edge_nets {
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
      if {![dict exists $changed [$net getName]]} {
        dict set changed [$net getName] 1
        incr freed
      }
    }
    puts "ECO: $freed nets at blocks' pins and ports routed again with the changed nets"
  }
  set saved [dict create]
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set name [$net getName]
    if {$keep ne "none" && ![dict exists $changed $name]} {
      set guides {}
      foreach g [$net getGuides] {
        set b [$g getBox]
        lappend guides [list [$g getLayer] [$g getViaLayer] [$b xMin] [$b yMin] [$b xMax] [$b yMax] \
          [$g isCongested] [$g isConnectedToTerm] [$g isJumper]]
      }
      dict set saved $name [lreverse $guides]
      if {$keep eq "wires"} continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "ECO: route keeps $keep; $rerouted routed signal nets to route again, [dict size $changed] changed"
  global_route -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt -verbose
  if {$keep ne "none"} {
    set restored 0
    dict for {name guides} $saved {
      set net [$block findNet $name]
      $net clearGuides
      foreach g $guides {
        lassign $g layer via_layer x0 y0 x1 y1 congested to_term jumper
        set box [odb::Rect]
        $box init $x0 $y0 $x1 $y1
        set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $guide setIsConnectedToTerm $to_term
        $guide setIsJumper $jumper
      }
      incr restored
    }
    puts "ECO: base route's guides put back on $restored nets"
  }
  set drt_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/6_eco_maze.log -verbose 1]
  detailed_route {*}$drt_args
  # Three rounds at a margin of 10 left three nets of run L14 at ratios of 231 to 396
  # (at most 200): later rounds take a wider margin.
  for {set round 1} {$round <= 5} {incr round} {
    if {![check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antenna_$round.log]} break
    repair_antennas -ratio_margin [expr {$round <= 2 ? 10 : 30}]
    detailed_route {*}$drt_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antenna.log
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  if {![design_is_routed]} {
    utl::error FLW 951 "the ECO left nets unrouted"
  }
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
