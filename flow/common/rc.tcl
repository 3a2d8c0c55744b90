# Wire parasitics

# estimate on the mid layers
set_wire_rc -signal -resistance 2.07259e-03 -capacitance 1.73072e-04
set_wire_rc -clock -resistance 2.48603e-03 -capacitance 1.44812e-04

# partition layers and vias
# The partition keeps the kit's generic fit, which reads its global routes slower than extraction does. The top's
# values below would read its short-net paths slower still, and they were not tried through its routing.
if {$::env(LEVEL) ne "top"} {
  set_layer_rc -layer Metal1 -resistance 8.54576e-03 -capacitance 1e-10
  set_layer_rc -layer Metal2 -resistance 2.53519e-03 -capacitance 1.69121e-04
  set_layer_rc -layer Metal3 -resistance 1.54329e-03 -capacitance 1.82832e-04
  set_layer_rc -layer Metal4 -resistance 6.31424e-04 -capacitance 1.66454e-04
  set_layer_rc -layer Metal5 -resistance 6.84051e-04 -capacitance 8.57431e-05
  set_layer_rc -via Via1 -resistance 2.0e-3
  set_layer_rc -via Via2 -resistance 2.0e-3
  set_layer_rc -via Via3 -resistance 2.0e-3
  set_layer_rc -via Via4 -resistance 2.0e-3
  set_layer_rc -via TopVia1 -resistance 0.4e-3
  set_layer_rc -via TopVia2 -resistance 0.22e-3
  return
}

# top layers and vias
# The values follow extraction with the kit's OpenRCX rules, fitted over the routed top's signal nets of 150 um and
# more. Capacitance is scaled per corner by the same spread that extraction applies, so the global-route estimate
# and the extracted parasitics agree at each corner. Vias take the technology LEF's resistance per cut.
array set wire_scale {slow 1.12 typ 1.0 fast 0.88}
foreach corner [get_scenes] {
  set scale $wire_scale($corner)
  set_layer_rc -corner $corner -layer Metal1 -resistance 8.54576e-03 -capacitance 1e-10
  foreach {layer capacitance} {Metal2 1.69e-04 Metal3 1.82e-04 Metal4 1.51e-04 Metal5 1.95e-04} {
    set_layer_rc -corner $corner -layer $layer -resistance 4.4e-04 -capacitance [expr {$scale * $capacitance}]
  }
  set_layer_rc -corner $corner -layer TopMetal1 -resistance 1.1e-05 -capacitance [expr {$scale * 1.11e-04}]
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 20.0e-3
  }
  set_layer_rc -corner $corner -via TopVia1 -resistance 4.0e-3
  set_layer_rc -corner $corner -via TopVia2 -resistance 2.2e-3
}
