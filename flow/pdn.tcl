# GLOBAL CONNECTIONS
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
add_global_connection -net {VDD} -inst_pattern .* -pin_pattern {^VDD!$} -power
add_global_connection -net {VDD} -inst_pattern .* -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net {VSS} -inst_pattern .* -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# CORE GRID
# The ring lies outside the core, between the pads and the rows, and joins
# every core supply pad. TopMetal2 straps spread the pad current over the core.
# The two rings are 10 um wide and run the whole core edge, so the kit's
# recommended rule TM2.bR (5.0 um beside a TopMetal2 line wider than 5.0 um
# over a parallel run of more than 50 um) sets their spacing.
# Metal5 runs parallel to the Metal1 rails, so each Metal5 strap sits in the
# middle of a row, clear of both rails. A strap over a rail, or within about
# 1 um of it, blocks that rail's via stack up to TopMetal1, and pdngen then
# tries to repair every such row as a channel (PDN-0179). Straps of 1.6 um
# already fail, 1.4 um pass.
define_pdn_grid -name {core} -voltage_domains {CORE}
add_pdn_ring -grid {core} -layers {TopMetal1 TopMetal2} -widths {10.0} -spacings {5.0} \
  -core_offsets {4.0} -connect_to_pads
add_pdn_stripe -grid {core} -layer {Metal1} -width {0.44} -followpins -extend_to_core_ring

set row_height [ord::dbu_to_microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
set strap_width 1.2
add_pdn_stripe -grid {core} -layer {Metal5} -width $strap_width \
  -spacing [format %.3f [expr { $row_height - $strap_width }]] \
  -pitch [format %.3f [expr { 12 * $row_height }]] \
  -offset [format %.3f [expr { ($row_height - $strap_width) / 2 }]] -extend_to_core_ring
# The Metal1 rails are fed only at the TopMetal1 straps' via stacks. At a
# 60 um pitch the rail beside one via stack carried 120% of the current
# bound; at 40 um a VSS rail segment shared by two clock buffers of adjacent
# rows still carried 139%. The straps are 2.5 um wide every 20 um, so a rail
# segment collects the current of half as many cells, while the via stacks
# take 12.5% of the vertical routing tracks (10% at 4 um every 40). At 2 um
# pdngen fits no TopVia1 onto the Metal5 straps (PDN-0110 on every crossing).
add_pdn_stripe -grid {core} -layer {TopMetal1} -width {2.5} -pitch {20.0} -offset {15.0} \
  -extend_to_core_ring
add_pdn_stripe -grid {core} -layer {TopMetal2} -width {8.0} -pitch {120.0} -offset {30.0} \
  -extend_to_core_ring
add_pdn_connect -grid {core} -layers {Metal1 TopMetal1}
add_pdn_connect -grid {core} -layers {Metal5 TopMetal1}
add_pdn_connect -grid {core} -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAM supplies are upright Metal4 stripes, and most of VDD! sits in a
# 38.8 um band at the pin edge. Metal5 straps every 10 um (alternating VDD
# and VSS, 20 um a pair) put two VDD straps in that band in either
# orientation, and cross every full-height stripe.
define_pdn_grid -name {sram} -macro -cells $::env(SRAM_MASTER) -voltage_domains {CORE} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid {sram} -layer {Metal5} -width {2.0} -pitch {20.0} -offset {2.0}
add_pdn_connect -grid {sram} -layers {Metal4 Metal5}
add_pdn_connect -grid {sram} -layers {Metal5 TopMetal1}
