# a constraint that names nothing stops the run instead of leaving a warning in the log
if {[info commands ::sta::sta_warn_loose] eq ""} {
  rename ::sta::sta_warn ::sta::sta_warn_loose
  proc ::sta::sta_warn {id msg} {
    if {[string match "*not found*" $msg]} {
      utl::error FLW 901 "constraint matches nothing: $msg"
    }
    ::sta::sta_warn_loose $id $msg
  }
}

# each stage reads the constraints that the stage before wrote; at the stock four digits
# clk_link's 14.28575 ns becomes 14.2857, and the timer then finds no common period
proc orfs_write_sdc {output_file} {
  if {!$::env(WRITE_ODB_AND_SDC_EACH_STAGE)} {
    return
  }
  log_cmd write_sdc -no_timestamp -digits 6 $output_file
}
