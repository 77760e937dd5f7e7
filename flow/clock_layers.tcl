# CLOCK NETS ON THE UPPER LAYERS
# The SRAMs block Metal1 to Metal4, and tree nets that cross a row of them ran
# around it on Metal2 and Metal3 (a repeater wire 328 um long had 1,228 um of
# guides, 863 of them on Metal3), at up to 2.5 ohm/um. The global route
# estimate then gave 34 tree pins over 150 ps at the typical corner, up to
# 361 ps (run gate3). Clock nets are routed on Metal4 and above, which cross
# the SRAMs on Metal5 and TopMetal1: 13 pins over on the same database, and no
# overflow. Sourced after fastroute.tcl wherever the chip is globally routed.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock Metal4-$::env(MAX_ROUTING_LAYER)
