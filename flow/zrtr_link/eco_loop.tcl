# Pop loop round of the partition's ECO: the candidate and pop paths are repaired against
# the top's pin load and tighter budgets. The routed top of trial E48 spent 4.32 ns of the
# loop in its wires and global merge, against the 3.64 ns that the port budgets leave it,
# and loaded the candidate pins with up to 30 fF of wire and a sg13g2_buf_16 (45 fF in
# all), where the budgets assume 20 fF. A size-1 output buffer took 0.35 ns there.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# the pop loop's outputs: each stream's bin field (bits 31:24 of its word) and valid
set candidates [get_ports cand_valid*]
for {set stream 0} {$stream < 4} {incr stream} {
  for {set bit 24} {$bit < 32} {incr bit} {
    lappend candidates {*}[get_ports "cand_packet\[[expr {32 * $stream + $bit}]\]"]
  }
}
set_load 0.045 $candidates
unset_output_delay -max -clock clk_core $candidates
set_output_delay {*}$core -max [expr {5.9429 + 0.25}] $candidates

set pops [get_ports cand_pop*]
unset_input_delay -max -clock clk_core $pops
set_input_delay {*}$core -max [expr {4.8429 + 0.1}] $pops
