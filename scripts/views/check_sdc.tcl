set sdc $::env(VIEWS_SDC)

foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_DESIGN)

sta::redirect_string_begin
set failed [catch { read_sdc $sdc } message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
  puts "FAIL $sdc: $message"
  exit 1
}
set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $text]
if {[llength $unmatched]} {
  puts "FAIL $sdc: [llength $unmatched] names match nothing in $::env(VIEWS_NETLIST)"
  exit 1
}
puts "PASS $sdc: every name matches in $::env(VIEWS_NETLIST)"
