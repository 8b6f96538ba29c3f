# the tree builder would give the SRAM clock pins a short macro tree of their own, far
# ahead of the registers, so they leave their nets until the register tree stands
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 951 "[$inst getName]/$pin is on no clock net"
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
source flow/zrtr_link/cts_taps.tcl
