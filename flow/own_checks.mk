# OWN CHECKS
# The targets that signoff does not measure, on the newest database: 6_final.odb
# once it exists, else the newer of the two placed databases. A missing input fails.
OWN_ODB ?= $(or $(wildcard $(CURDIR)/$(RESULTS)/6_final.odb),$(CHECK_ODB))
OWN_DIR := build/checks/own
OWN_NETLIST := $(OWN_DIR)/netlist.v
OWN_CURRENTS ?= build/signoff/peak/ir
OWN_PARASITICS ?= build/signoff/full/parasitics
SCAN_REPORT ?= $(BUILD)/reports/ihp-sg13g2/dhub/$(FLOW_VARIANT)/scan_chains.rpt
OWN_GDS ?= $(CURDIR)/$(RESULTS)/6_final.gds
OWN_PYTHON = openroad -python -no_splash -threads 4
OWN_CHECKS = own-scan-shift own-reset-x-rtl own-reset-x-netlist own-current-density own-spare-distance own-decap-share \
  own-floorplan own-clock-slew own-topmetal2-space own-topmetal2-space-cases

.PHONY: own-checks own-netlist $(OWN_CHECKS)
own-checks:
	@failed=; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: all passed on $(OWN_ODB)"

own-netlist:
	@test -f "$(OWN_ODB)" || { echo "own-checks: FAIL: no placed or final database"; exit 1; }
	@mkdir -p $(OWN_DIR)
	CHECK_ODB=$(OWN_ODB) NETLIST=$(OWN_NETLIST) openroad -no_init -threads 4 -exit scripts/write_netlist.tcl > $(OWN_DIR)/netlist.log

own-scan-shift: own-netlist
	python3 scripts/scan_shift.py $(OWN_NETLIST) $(SCAN_REPORT) $(OWN_DIR)/scan_shift

own-reset-x-rtl:
	python3 scripts/reset_x.py $(OWN_DIR)/reset_x_rtl

own-reset-x-netlist: own-netlist
	python3 scripts/reset_x.py $(OWN_DIR)/reset_x_netlist $(OWN_NETLIST)

own-current-density:
	$(OWN_PYTHON) scripts/current_density.py "$(OWN_ODB)" $(OWN_CURRENTS)

own-spare-distance:
	$(OWN_PYTHON) scripts/spare_distance.py "$(OWN_ODB)"

own-decap-share:
	$(OWN_PYTHON) scripts/decap_share.py "$(OWN_ODB)"

# Core utilisation, keep-out, macro places, pad sides and supply pads per edge
# and the scan chains (scripts/check_floorplan.tcl).
own-floorplan:
	@test -f "$(OWN_ODB)" || { echo "own-checks: FAIL: no placed or final database"; exit 1; }
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(OWN_ODB)

# Slew at every clock tree pin, each mode and corner with sign-off's parasitics
# (scripts/clock_slew.tcl).
own-clock-slew:
	CHECK_ODB=$(OWN_ODB) PARASITICS=$(OWN_PARASITICS) CLOCK_SLEW_LOGS=$(OWN_DIR)/clock_slew \
	  openroad -no_init -no_splash -threads 4 -exit scripts/clock_slew.tcl

# The kit's recommended TopMetal2 rule TM2.bR on the merged GDS: 5.0 um beside a
# line wider than 5.0 um over a parallel run of more than 50 um
# (scripts/topmetal2_space.py). Sign-off's deck does not report it. The cases
# target runs the same check on small drawn cases, four that break the rule and
# four that keep it (tests/faults/topmetal2_space_cases.py).
own-topmetal2-space:
	@test -f "$(OWN_GDS)" || { echo "own-checks: FAIL: no merged GDS $(OWN_GDS)"; exit 1; }
	@mkdir -p $(OWN_DIR)
	python3 scripts/topmetal2_space.py "$(OWN_GDS)" dhub | tee $(OWN_DIR)/topmetal2_space.txt; exit $${PIPESTATUS[0]}

own-topmetal2-space-cases:
	python3 tests/faults/topmetal2_space_cases.py $(OWN_DIR)/topmetal2_space_cases
