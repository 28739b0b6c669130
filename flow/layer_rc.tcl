# Wire resistance and capacitance for estimates, matched to sign-off's extraction

# Sign-off extracts once with the kit's rules and raises every capacitance by
# 12% at the slow corner. Both corners get the slow values here, because the
# global-route estimate changes method when the corners' values differ, and
# on route-5 it then read short nets at over twice their extracted load.
set slow_spread 1.12

# Routing layers
# Resistance is the kit rules' figure for a minimum-width wire. Capacitance is
# the per-um load of sign-off's extraction of route-5, coupling included,
# fitted over 15,470 routed nets. The platform's values have almost none on
# Metal1 and 40% too little on Metal5.
foreach {layer ohms_per_um femtofarads_per_um} {
  Metal1 0.6875 0.0967
  Metal2 0.44   0.1445
  Metal3 0.44   0.1682
  Metal4 0.44   0.1292
  Metal5 0.44   0.1420
} {
  set_layer_rc -layer $layer -resistance [expr {$ohms_per_um * 1e-3}] \
    -capacitance [expr {$femtofarads_per_um * $slow_spread * 1e-3}]
}

# Vias
# These values also become the cut layers' own resistance in the database,
# which extraction reads. The kit's figure is 20 ohm a cut, ten times the
# platform's.
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  set_layer_rc -via $layer -resistance [expr {$ohms * 1e-3}]
}

# Placement estimates
# Capacitance per um of estimated wire, as extracted after routing. Resistance
# is that of nets over 200 um, the only ones where it tells.
set_wire_rc -signal -resistance 1.23e-3 -capacitance [expr {0.164e-3 * $slow_spread}]
set_wire_rc -clock -resistance 1.84e-3 -capacitance [expr {0.117e-3 * $slow_spread}]
