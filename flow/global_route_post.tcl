# SLEW AFTER REPAIR
# The hold cells of the repair above drive slowly, so slew and load are
# repaired once more on the routed estimate and the touched nets rerouted.
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
