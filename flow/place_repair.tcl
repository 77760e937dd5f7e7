# SETUP REPAIR AT THE SLOW CORNER
# The stock place stage repairs only slew and load, so setup is repaired
# here on the legal placement and legalised again.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
