set lib_file $::env(VIEWS_LIB)

# one corner only: with several loaded, the model takes the slow delays at every corner
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The model writer makes arcs only to clocks that start at a port, so every register on
# clk_link or clk_bin would give its port no arc at all. Those clocks are dropped here and
# clk_core reaches their registers through the gates, which pass its edges unchanged.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} { delete_generated_clock $clock }
}

write_timing_model $lib_file

# The model's clock tree paths count only the wire to a partition's clock pin and leave
# out the latency inside it, which its Liberty gives, so the latest path came out about
# 2 ns short (run T10). Both figures are replaced by the full latency, without derates
# as in the model.
unset_timing_derate
set latency_pattern {EDGE -> EDGE\n.*?\n\s*([-\d.]+)\s+([-\d.]+) latency\n}
set pin_pattern {\n    pin\("PORT"\) \{\n.*?\n    \}\n}
set path_pattern {(timing_type : SIDE_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\(")[-\d.]+("\);\s+\}\s+cell_fall\(scalar\) \{\s+values\(")[-\d.]+}
set stream [open $lib_file]
set text [read $stream]
close $stream
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  sta::redirect_string_begin
  report_clock_latency -clocks $clock -include_internal_latency -digits 5
  set report [sta::redirect_string_end]
  foreach edge {rise fall} {
    if {![regexp [string map [list EDGE $edge] $latency_pattern] $report -> low high]} {
      error "no $edge latency of [get_name $clock] in:\n$report"
    }
    set latency(min,$edge) $low
    set latency(max,$edge) $high
  }
  if {![regexp -indices [string map [list PORT $port] $pin_pattern] $text span]} {
    error "$lib_file has no pin $port"
  }
  set pin [string range $text {*}$span]
  foreach side {min max} {
    if {![regsub [string map [list SIDE $side] $path_pattern] $pin "\\1$latency($side,rise)\\2$latency($side,fall)" pin]} {
      error "$lib_file: no ${side}_clock_tree_path at $port"
    }
  }
  set text [string replace $text {*}$span $pin]
  puts "[get_name $clock] clock tree path: min $latency(min,rise) $latency(min,fall), max $latency(max,rise) $latency(max,fall) ns"
}
set stream [open $lib_file w]
puts -nonewline $stream $text
close $stream

# The model leaves the SDC's derates out of its setup and hold values, so they move by the
# derates of the sign-off SDC (flow/common/model_derates.tcl); the session's SDC has no
# port delays, which the model writer sets aside in any case.
source flow/common/model_derates.tcl
model_check_derates $lib_file $::env(VIEWS_DERATES_SDC)
