# checks that stop the flow with an error

# check_setup must be clean, apart from inputs that case analysis holds or keeps from
# every register, inputs that set_max_delay bounds, and scan pins that wait for the chains.
# A port without any timed path is kept when it reaches a register or an output.
proc check_constrained {} {
  set endpoints {}
  foreach object [concat [all_registers -data_pins] [all_outputs]] { dict set endpoints [get_full_name $object] 1 }
  set findings {}
  foreach finding [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set items [lmap name [lrange $finding 1 end] {
      set pin [sta::find_pin $name]
      if {$pin ne "NULL" && [sta::pin_sim_logic_value $pin] in {0 1}} continue
      if {$pin ne "NULL" && [$pin is_top_level_port]} {
        set port [get_ports $name]
        set ends [find_timing_paths -from $port -path_delay min_max -group_path_count 1000]
        if {[llength $ends]} {
          if {[lsearch -exact [lmap end $ends { $end is_path_delay }] 0] < 0} continue
        } elseif {[get_property $port direction] eq "input"} {
          set reached [lmap path [find_timing_paths -from $port -unconstrained -group_path_count 1000 -endpoint_path_count 1] {
            set end [get_full_name [get_property $path endpoint]]
            if {[dict exists $endpoints $end]} { set end } else continue
          }]
          if {![llength $reached]} continue
        } elseif {![llength [find_timing_paths -to $port -unconstrained]]} {
          continue
        }
      }
      if {[regexp {/(SCD|SCE)$} $name] && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} continue
      set name
    }]
    if {[llength $items]} {
      lappend findings "[lindex $finding 0] [lrange $items 0 4][expr {[llength $items] > 5 ? " and [expr {[llength $items] - 5}] more" : ""}]"
    }
  }
  if {[llength $findings]} {
    utl::error FLW 911 "check_setup: [join $findings {; }]"
  }
  puts "check_setup: clean"
}

# every macro is fixed inside the core, on the manufacturing grid, and apart from the others
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is [$inst getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "$name is off the manufacturing grid" }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} continue
      set them [$other getBBox]
      if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    utl::error FLW 912 "illegal macro placement: [join $faults {; }]"
  }
  puts "macros: [llength $macros] placed legally"
}

# every supply pin is on a supply net, and each supply net is one connected grid
proc check_supplies {{grid 1}} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  if {[llength $open]} {
    utl::error FLW 913 "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
  }
  if {$grid} {
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} { check_power_grid -net [$net getName] }
    }
  }
  puts "supplies: every supply pin connected"
}
