proc fail {message} {
  puts "FAIL flat timing: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set top_results build/zrtr_top/results/ihp-sg13g2/zrtr_top/eco
set link_results build/zrtr_link/results/ihp-sg13g2/zrtr_link/eco
set work [setting FLAT_WORK build/flat]
file mkdir $work

set corner [setting CORNER slow]
set mode [setting MODE func]
if {![dict exists {slow 1 fast 1} $corner]} { fail "CORNER is $corner, not slow or fast" }
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_[dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner].lib]
set sdc constraints/zrtr_top.$mode.sdc
foreach path [concat $libs [list $sdc]] {
  if {![file isfile $path]} { fail "no file at $path" }
}

# A named database replaces the final netlist, so that a netlist always matches the
# database it came from. With estimated parasitics, nets named like a cell are renamed,
# because the SPEF reader takes their inner nodes for pins of that cell and drops them.
proc level_inputs {level default_v default_spef} {
  global work libs
  set odb [setting [string toupper $level]_ODB ""]
  set spef [setting [string toupper $level]_SPEF $default_spef]
  set netlist [setting [string toupper $level]_V $default_v]
  if {$odb ne ""} {
    if {![file isfile $odb]} { fail "no database at $odb" }
    set netlist $work/zrtr_$level.v
    set script $work/export_$level.tcl
    set out [open $script w]
    foreach lib $libs { puts $out "read_liberty $lib" }
    puts $out "read_db $odb"
    if {$spef eq "estimate"} {
      puts $out {
        set block [ord::get_db_block]
        foreach net [$block getNets] {
          set name [$net getName]
          if {[regexp {^\w+$} $name] && [$block findInst $name] ne "NULL"} { $net rename ${name}_net }
        }
      }
      set spef $work/zrtr_$level.spef
      puts $out "source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl"
      puts $out "estimate_parasitics -placement -spef_file $spef"
    }
    puts $out "write_verilog $netlist"
    close $out
    file delete $netlist
    if {[catch { exec openroad -no_init -no_splash -exit -threads 4 $script >& $work/export_$level.log }]} {
      fail "openroad could not write $netlist from $odb, see $work/export_$level.log"
    }
  } elseif {$spef eq "estimate"} {
    fail "[string toupper $level]_SPEF=estimate needs [string toupper $level]_ODB"
  }
  if {![file isfile $netlist]} { fail "no netlist at $netlist" }
  if {$spef ne "none" && ![file isfile $spef]} { fail "no parasitics at $spef (none for ideal wires)" }
  puts "zrtr_$level: $netlist, parasitics $spef"
  return [list $netlist $spef]
}

lassign [level_inputs link $link_results/6_final.v $link_results/6_final.spef] link_v link_spef
lassign [level_inputs top $top_results/6_final.v $top_results/6_final.spef] top_v top_spef

foreach lib $libs { read_liberty $lib }
read_verilog $link_v
read_verilog $top_v
if {[catch { link_design zrtr_top } message]} { fail "zrtr_top does not link: $message" }
set partitions [lsort [lmap cell [get_cells -filter "ref_name == zrtr_link" *] { get_full_name $cell }]]
if {$partitions ne {u_link0 u_link1 u_link2 u_link3}} { fail "partitions in the top are {$partitions}" }

# parasitics, with the capacitance scaled for the corner as in the sign-off's own
# extraction (1.12 slow, 0.88 fast, by the C_UNIT of its SPEF files)
proc scaled_spef {spef name} {
  global work corner
  set scale [dict get {slow 1.12 fast 0.88} $corner]
  set copy $work/$name.$corner.spef
  set in [open $spef]
  set out [open $copy w]
  set seen 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
      set line "*C_UNIT $scale PF"
      incr seen
    }
    puts $out $line
  }
  close $in
  close $out
  if {$seen != 1} { fail "$spef has no '*C_UNIT 1 PF' header line to scale" }
  return $copy
}
if {$top_spef ne "none"} { read_spef [scaled_spef $top_spef zrtr_top] }
if {$link_spef ne "none"} {
  set link_scaled [scaled_spef $link_spef zrtr_link]
  foreach instance $partitions { read_spef -path $instance $link_scaled }
}
if {$top_spef eq "none" || $link_spef eq "none"} { puts "note: some wires count as ideal, without parasitics" }
report_parasitic_annotation

set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

puts "flat timing of zrtr_top, $corner corner, $mode mode"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# a miss in either direction fails the corner and mode
set setup [worst_slack -max]
set hold [worst_slack -min]
if {$setup < 0 || $hold < 0} {
  fail [format "%s %s: setup %.3f ns, hold %.3f ns" $corner $mode $setup $hold]
}
puts [format "PASS flat timing %s %s: setup %.3f ns, hold %.3f ns" $corner $mode $setup $hold]
