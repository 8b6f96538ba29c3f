# Wire and via parasitics for the flow's estimates, read by every stage in place of the
# platform's setRC.tcl:
# - Metal2 to Metal5 and the signal wires: resistance and capacitance per um fitted by
#   scripts/rc_fit.py (make link-rc-fit) to the kit's extraction of a routed partition
#   (release trial R10's base flow, 8,956 signal nets of 20 um and more; the values below
#   are that run's output, generated, not edited). The platform's correlated values, from
#   small designs, give this partition's long nets too little capacitance (Metal5 half and
#   Metal4 0.82 of the extracted per um) and 1.4 to 5.8 times the extracted resistance,
#   so that the global route's estimate read +0.025 ns where the extracted route read
#   -0.689 ns (runs/rc_fit);
# - Metal1 and the clock wires as in the platform's file (not fitted: no signal routing
#   on Metal1, and the tree's wires were left out of the fit);
# - the cut resistances of the kit's technology LEF (20 ohm a cut up to Via4, 4 and 2.2 ohm
#   on TopVia1 and TopVia2), where the platform's file has a tenth of them, and
# - the capacitance scaled per corner as the sign-off's extraction is (1.12 at the slow
#   corner, 0.88 at the fast one, by the C_UNIT of its SPEF files),
# so that repair at placement and after the tree sees the loads that sign-off times. The
# ECO stage (flow/common/eco.tcl) extracts the routed layout the same way.
# fitted per um: resistance in kohm, capacitance in pF (scripts/rc_fit.py)
set rc_fitted_layers {
  Metal2 {4.399e-04 1.7589e-04}
  Metal3 {4.406e-04 1.7919e-04}
  Metal4 {4.367e-04 2.0200e-04}
  Metal5 {4.393e-04 1.7129e-04}
}
set rc_fitted_signal {4.395e-04 1.8232e-04}
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
set rc_layers [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $rc_text]
set rc_wires [regexp -all -inline -line {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)$} $rc_text]
if {[llength $rc_layers] != 20 || [llength $rc_wires] != 8} {
  error "layer_rc.tcl: expected five layers and two wire kinds in $::env(PLATFORM_DIR)/setRC.tcl"
}
set rc_corners [expr {[info exists ::env(CORNERS)] && $::env(CORNERS) ne "" ? $::env(CORNERS) : ""}]
if {$rc_corners eq ""} {
  error "layer_rc.tcl: CORNERS is not set, and the scaling is per corner"
}
foreach corner $rc_corners {
  set scale [expr {[string match slow* $corner] ? 1.12 : ([string match fast* $corner] ? 0.88 : 1.0)}]
  foreach {line layer res cap} $rc_layers {
    if {[dict exists $rc_fitted_layers $layer]} {
      lassign [dict get $rc_fitted_layers $layer] res cap
    }
    set_layer_rc -corner $corner -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
  }
  foreach {line kind res cap} $rc_wires {
    if {$kind eq "signal"} {
      lassign $rc_fitted_signal res cap
    }
    set_wire_rc -corner $corner -$kind -resistance $res -capacitance [expr {$cap * $scale}]
  }
  foreach {via kohm} {Via1 0.020 Via2 0.020 Via3 0.020 Via4 0.020 TopVia1 0.004 TopVia2 0.0022} {
    set_layer_rc -corner $corner -via $via -resistance $kohm
  }
}
