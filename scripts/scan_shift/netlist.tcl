read_db $::env(DATABASE)
set out $::env(OUT)
set block [ord::get_db_block]

# netlist without physical-only cells
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8 sg13g2_antennanp} \
  $out/netlist.v

# signal pins of each hardened partition, for its stub
set stream [open $out/macros.txt w]
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match RM_* [$master getName]]} { dict set masters $master 1 }
}
foreach master [dict keys $masters] {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    puts $stream "pin [$master getName] [$mterm getName] [$mterm getIoType]"
  }
}

# scan outputs that a partition drives, through buffers
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  set source logic
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} break
    if {[[$driver getMaster] isBlock]} {
      set source macro
      break
    }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  puts $stream "scan_out [$bterm getName] $source"
}
close $stream
