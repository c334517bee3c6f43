# ==============================================================================
# rc.tcl  layer and via parasitics of the flow's estimates, per corner
# ==============================================================================

# Sign-off extracts the layout with the kit's OpenRCX rules and scales every
# capacitance by 1.12 at the slow corner and 0.88 at the fast one. The
# platform's per-layer values put 3.5 to 5.8 times the extracted resistance
# on Metal2 and Metal3 and half the capacitance on Metal5, and its vias have
# 2 ohm against 20. The values below are fitted to the extraction of the
# first routed database (run record "Timing correlation between flow and sign-off"): 0.44
# ohm/um on Metal2 to Metal5 and a least-squares fit of the capacitance over
# 4,945 nets longer than 100 um. Units are kohm and pF per um, kohm per cut.
set ::scs_layer_rc {
  Metal1 0.69E-03 1e-10
  Metal2 0.44E-03 1.55E-04
  Metal3 0.44E-03 1.61E-04
  Metal4 0.44E-03 1.79E-04
  Metal5 0.44E-03 1.68E-04
}
set ::scs_via_r {Via1 20.0E-3 Via2 20.0E-3 Via3 20.0E-3 Via4 20.0E-3 TopVia1 4.0E-3 TopVia2 2.2E-3}

proc scs_set_rc {corner_args scale} {
  foreach {layer res cap} $::scs_layer_rc {
    set_layer_rc {*}$corner_args -layer $layer -resistance $res \
      -capacitance [expr {$cap * $scale}]
  }
  foreach {via res} $::scs_via_r {
    set_layer_rc {*}$corner_args -via $via -resistance $res
  }
  set_wire_rc {*}$corner_args -signal -resistance 1.10E-03 \
    -capacitance [expr {2.06E-04 * $scale}]
  set_wire_rc {*}$corner_args -clock -resistance 1.10E-03 \
    -capacitance [expr {1.85E-04 * $scale}]
}

# A session of the flow defines the corners slow and fast. A session of one
# corner (final_clock.tcl) takes the scaling of FINAL_CORNER.
proc scs_apply_rc {} {
  set scales {slow 1.12 fast 0.88 typ 1.0}
  if {[info exists ::env(FINAL_CORNER)]} {
    scs_set_rc {} [dict get $scales $::env(FINAL_CORNER)]
  } else {
    foreach corner {slow fast} {
      scs_set_rc [list -corner $corner] [dict get $scales $corner]
    }
  }
}
scs_apply_rc
