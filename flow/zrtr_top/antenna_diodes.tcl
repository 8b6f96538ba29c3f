# The partition's abstract carries no antenna figures, so the router can't see the gates
# behind an input pin or the diffusion behind an output. A diode goes beside every
# partition input, and beside every gate that a partition output drives.
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]

proc place_diode {net x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set name "antenna_diode_[incr ::antenna_diodes]"
  set inst [odb::dbInst_create $block $diode $name]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / [$site getWidth]) * [$site getWidth]}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / [$site getHeight]) * [$site getHeight]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  # the reset trees' nets are held from repair, which would refuse the diode too
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $held
}

set ::antenna_diodes 0
set inputs 0
set loads 0
foreach link [$block getInsts] {
  if {![[$link getMaster] isBlock]} continue
  set box [$link getBBox]
  foreach iterm [$link getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      # just outside the partition's edge
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {[$pin yMin] > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + [$site getHeight] : [$box yMin] - 2 * [$site getHeight]}]
      place_diode $net $x $y
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        place_diode $net $x $y
        incr loads
      }
    }
  }
}
detailed_placement
global_connect
puts "antenna diodes: $inputs beside partition inputs, $loads beside the gates that partition outputs drive"

# The reset trees were held through placement and the tree. The resizer's pin swapping
# does not honour a held net (ODB-0372), so they are released ahead of the later repairs
# and stand as built.
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
}
