SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 8
BUILD := build/flow
RESULTS := $(BUILD)/results/ihp-sg13g2/dhub/$(FLOW_VARIANT)
LOGS := $(BUILD)/logs/ihp-sg13g2/dhub/$(FLOW_VARIANT)
STAMPS := $(BUILD)/stamps/$(FLOW_VARIANT)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
VERILOG_FILES ?= $(addprefix $(CURDIR)/,$(RTL))
SDC_FILE ?= $(if $(wildcard constraints/flow.sdc),$(CURDIR)/constraints/flow.sdc,$(CURDIR)/$(BUILD)/tmp/flow.sdc)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES="$(VERILOG_FILES)" SDC_FILE=$(SDC_FILE)

# INPUTS BY STAGE
# flow/config.mk counts for a stage from its top down to the section of the
# stage after it, so a routing setting does not redo synthesis. The final and GDS
# stages read all of it.
SYNTH_INPUTS = $(VERILOG_FILES) $(SDC_FILE) constraints/dhub.sdc
FLOORPLAN_INPUTS = flow/die.tcl flow/pad_plan.tcl flow/pad_ring.tcl flow/tracks.tcl \
  flow/fastroute.tcl flow/floorplan_post.tcl flow/keepout.tcl flow/scan_swap.tcl flow/macros.tcl \
  flow/pdn.tcl flow/pdn_check.tcl flow/rows.tcl
GLOBAL_PLACE_INPUTS = flow/place_post_global.tcl flow/scan_stitch.tcl flow/spares.tcl flow/read_registers.tcl
PLACE_INPUTS = flow/place_repair.tcl flow/port_nets.tcl
CTS_INPUTS = flow/cts_pre.tcl flow/cts_post.tcl flow/port_nets.tcl flow/scan_heads.tcl flow/clock_balance.tcl flow/clock_repeaters.tcl flow/sram_clock_check.tcl flow/hold.tcl flow/link_window.tcl constraints/dhub.sdc constraints/func.sdc constraints/shift.sdc constraints/test.sdc constraints/capture.sdc
GLOBAL_ROUTE_INPUTS = flow/fastroute.tcl flow/clock_layers.tcl flow/global_route_pre.tcl flow/port_nets.tcl flow/global_route_post.tcl
ROUTE_INPUTS = flow/decap.tcl
ECO_INPUTS = flow/eco.tcl flow/port_nets.tcl flow/extract.tcl flow/clock_layers.tcl flow/link_window.tcl flow/eco_route.tcl flow/antenna_buffers.tcl flow/decap.tcl flow/fastroute.tcl constraints/dhub.sdc constraints/func.sdc constraints/mbist.sdc constraints/shift.sdc constraints/capture.sdc constraints/test.sdc
GDS_INPUTS = flow/gds_merge.py flow/fill_spacing.py

CONFIG_UNTIL_synth = FLOORPLAN
CONFIG_UNTIL_floorplan = PLACEMENT
CONFIG_UNTIL_global_place = CLOCK TREE
CONFIG_UNTIL_place = CLOCK TREE
CONFIG_UNTIL_cts = ROUTING
CONFIG_UNTIL_global_route = FLOORPLAN TARGETS
CONFIG_UNTIL_route = FLOORPLAN TARGETS
CONFIG_UNTIL_eco = GDS
CONFIG_UNTIL_final =
CONFIG_UNTIL_gds =

.PHONY: synth floorplan place cts global-route route eco final gds ci-flow check-floorplan layout-image \
  timing signoff clean-flow FORCE

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
global-route: $(STAMPS)/global_route.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
final: $(STAMPS)/final.done
gds: $(STAMPS)/gds.done

# CONTENT STAMPS
# A key file is rewritten only when the hash of its stage's inputs changes,
# so make redoes a stage on a change of content, never of date alone.
$(STAMPS)/%.key: FORCE
	@mkdir -p $(@D)
	@{ sed -n '1,$(if $(CONFIG_UNTIL_$*),/^# $(CONFIG_UNTIL_$*)$$/,$$)p' flow/config.mk | sha256sum; \
	  sha256sum $(INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

INPUTS_synth = $(SYNTH_INPUTS)
INPUTS_floorplan = $(FLOORPLAN_INPUTS)
INPUTS_global_place = $(GLOBAL_PLACE_INPUTS)
INPUTS_place = $(PLACE_INPUTS)
INPUTS_cts = $(CTS_INPUTS)
INPUTS_global_route = $(GLOBAL_ROUTE_INPUTS)
INPUTS_route = $(ROUTE_INPUTS)
INPUTS_eco = $(ECO_INPUTS)
INPUTS_final = flow/config.mk flow/fill.json
INPUTS_gds = $(GDS_INPUTS)

# STAGES
$(STAMPS)/synth.done: $(STAMPS)/synth.key
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.key $(STAMPS)/synth.done
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/global_place.done: $(STAMPS)/global_place.key $(STAMPS)/floorplan.done
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/place.done: $(STAMPS)/place.key $(STAMPS)/global_place.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

HOLD = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold.tcl PROJECT_DIR=$(CURDIR)
PANEL_CLOCKS = pa_pclk pb_pclk pc_pclk pa_clk pb_clk pc_clk
$(STAMPS)/cts.done: $(STAMPS)/cts.key $(STAMPS)/place.done
	$(ORFS) do-4_1_cts do-4_cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_heads.tcl RUN_LOG_NAME_STEM=4_1_scan_heads PROJECT_DIR=$(CURDIR) CORNERS=slow
	$(HOLD) RUN_LOG_NAME_STEM=4_2_hold_func HOLD_MODE=func CORNERS="slow fast" HOLD_SKIP="$(PANEL_CLOCKS)"
	$(HOLD) RUN_LOG_NAME_STEM=4_3_hold_panel_slow HOLD_MODE=func CORNERS=slow HOLD_SKIP="clk link_clk spi_sclk"
	$(HOLD) RUN_LOG_NAME_STEM=4_3_hold_panel HOLD_MODE=func CORNERS=fast HOLD_SKIP="clk link_clk spi_sclk"
	$(HOLD) RUN_LOG_NAME_STEM=4_4_hold_shift HOLD_MODE=shift CORNERS="slow fast" HOLD_SKIP=
	$(HOLD) RUN_LOG_NAME_STEM=4_5_hold_link HOLD_MODE=func CORNERS="slow fast" HOLD_SKIP="clk spi_sclk $(PANEL_CLOCKS)"
	touch $@

$(STAMPS)/global_route.done: $(STAMPS)/global_route.key $(STAMPS)/cts.done
	$(ORFS) do-5_1_grt
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.key $(STAMPS)/global_route.done
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_3_routed.odb
	touch $@

# ECO
# The passes of flow/config.mk's ECO_PASSES on the extracted routed database,
# one mode a session; the chip is then routed again.
ECO = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl PROJECT_DIR=$(CURDIR)
ECO_PASSES := $(shell sed -n '/^export ECO_PASSES/,/[^\\]$$/p' flow/config.mk | sed 's/^export ECO_PASSES = //; s/\\$$//')
ECO_SKIP_none =
ECO_SKIP_panel = $(PANEL_CLOCKS)
ECO_SKIP_core = clk link_clk spi_sclk
ECO_SKIP_link = clk spi_sclk $(PANEL_CLOCKS)
$(STAMPS)/eco.done: $(STAMPS)/eco.key $(STAMPS)/route.done
	cp $(RESULTS)/5_3_routed.odb $(RESULTS)/5_4_eco.odb
	$(foreach pass,$(ECO_PASSES),$(call eco_pass,$(subst :, ,$(pass))) && ) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route PROJECT_DIR=$(CURDIR) CORNERS=slow
	touch $@
eco_pass = $(ECO) RUN_LOG_NAME_STEM=5_4_eco_$(word 1,$1)_$(word 2,$1)_$(subst +,_,$(word 3,$1))_$(word 4,$1) \
  ECO_REPAIR=$(word 1,$1) ECO_MODE=$(word 2,$1) CORNERS="$(subst +, ,$(word 3,$1))" HOLD_SKIP="$(ECO_SKIP_$(word 4,$1))"

# The platform's fill rules leave Metal1 and Metal2 under the kit's 35% global
# density, so the density step reads its own: smaller shapes down to 1 um, and
# the fill rules' spacings with a little margin. The platform sets FILL_CONFIG
# after the design's configuration, so it is given here.
$(STAMPS)/final.done: $(STAMPS)/final.key $(STAMPS)/eco.done
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report FILL_CONFIG=$(CURDIR)/flow/fill.json
	touch $@

# GDS
# The stock merge streams the routed chip with the pad and SRAM views. The seal
# ring and the Activ, GatPoly and metal fill are added to that top cell. The
# merge fills each free Metal2 polygon from its own grid origin, so squares on
# either side of a narrow gap can stand closer than the kit's fill spacing
# (M2Fil.b of the extra rule decks); flow/fill_spacing.py takes those out.
$(STAMPS)/gds.done: $(STAMPS)/gds.key $(STAMPS)/final.done
	$(ORFS) do-klayout_tech do-klayout do-klayout_wrap do-gds-merged
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  klayout -n sg13g2 -zz -r flow/gds_merge.py \
	  -rd input=$(RESULTS)/6_1_merged.gds -rd output=$(RESULTS)/6_2_merged_fill.gds \
	  -rd sealring_offset=$(shell sed -n 's/^export IO_SEALRING_OFFSET *?*= *//p' $(FLOW_HOME)/platforms/ihp-sg13g2/config.mk) \
	  > $(LOGS)/6_2_gds_merge.log 2>&1
	klayout -b -zz -r flow/fill_spacing.py -rd input=$(RESULTS)/6_2_merged_fill.gds -rd output=$(RESULTS)/6_final.gds \
	  > $(LOGS)/6_3_fill_spacing.log 2>&1 || { cat $(LOGS)/6_3_fill_spacing.log; exit 1; }
	touch $@

# TIMING BY MODE
# One session per mode with one corner loaded, as sign-off reads it. With
# several corners in one session a generated clock's latency mixes them.
TIMING_STAGE ?= 3_place
TIMING_CORNER ?= slow
TIMING_MODES ?= func mbist
timing:
	for mode in $(TIMING_MODES); do \
	  $(ORFS) run CORNERS=$(TIMING_CORNER) RUN_SCRIPT=$(CURDIR)/flow/timing_mode.tcl \
	    RUN_LOG_NAME_STEM=timing_$(TIMING_STAGE)_$${mode}_$(TIMING_CORNER) TIMING_MODE=$$mode \
	    TIMING_ODB=$(CURDIR)/$(RESULTS)/$(TIMING_STAGE).odb PROJECT_DIR=$(CURDIR) || exit 1; \
	done

# CHECKS
ci-flow: $(STAMPS)/global_place.done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_check

CHECK_ODB ?= $(shell ls -t $(CURDIR)/$(RESULTS)/3_place.odb $(CURDIR)/$(RESULTS)/3_3_place_gp.odb 2>/dev/null | head -1)
check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(CHECK_ODB) PROJECT_DIR=$(CURDIR)

# CONTINUOUS INTEGRATION
# The function checks, the flow through global placement with its own checks, the early sign-off
# run on the placed database, the floorplan and scan targets on that database, and the TopMetal2
# spacing check on its drawn cases.
CI_ODB = $(CURDIR)/$(RESULTS)/3_3_place_gp.odb
.PHONY: ci ci-function ci-early check-sram-clock
# The floorplan targets are held on the legalised placement, where the spare
# groups and repair buffers stand in their final rows.
ci: ci-function ci-flow ci-early $(STAMPS)/place.done
	$(MAKE) check-floorplan CHECK_ODB=$(CURDIR)/$(RESULTS)/3_place.odb
	$(MAKE) own-topmetal2-space-cases

ci-function:
	signoff run signoff/dhub.toml --only lock,design,bench,coverage,mutants --out build/ci/function

ci-early: $(STAMPS)/global_place.done
	signoff run signoff/dhub.toml --early $(CI_ODB) --out build/ci/early

# LAYOUT PICTURE
IMAGE_STAGE ?= 3_place
layout-image:
	IMAGE_ODB=$(CURDIR)/$(RESULTS)/$(IMAGE_STAGE).odb IMAGE_PNG=$(CURDIR)/$(BUILD)/dhub_$(FLOW_VARIANT)_large.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -threads 4 -exit flow/layout_image.tcl
	convert $(BUILD)/dhub_$(FLOW_VARIANT)_large.png -resize 700x700 $(BUILD)/dhub_$(FLOW_VARIANT)_$(IMAGE_STAGE).png

# SIGN-OFF
# The own checks run whatever the sign-off verdict, and any failure fails.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the whole run. Power and IR
# drop are judged again at the peak load, whose currents the own current-density
# check reads, while the power goal keeps the whole workload run.
SIGNOFF_ARGS ?=
signoff: $(STAMPS)/gds.done
	status=0; signoff run signoff/dhub.toml $(SIGNOFF_ARGS) --out build/signoff/full || status=1; \
	  signoff run signoff/dhub_peak.toml --only power,ir --out build/signoff/peak || status=1; \
	  $(MAKE) own-checks || status=1; exit $$status

clean-flow:
	rm -rf $(BUILD)/results/ihp-sg13g2/dhub/$(FLOW_VARIANT) $(BUILD)/objects/ihp-sg13g2/dhub/$(FLOW_VARIANT) $(LOGS) $(STAMPS)

include flow/own_checks.mk
include flow/handoff.mk
include flow/releases.mk

# SRAM CLOCK CHECK
# The flow's own check on a built tree, as a test of its own; sign-off's
# faults check plants release 1.0's SRAM clock hang in a copy and expects it
# to fail (tests/faults/sram_clock_gate_fault.tcl).
SRAM_CLOCK_ODB ?= $(CURDIR)/$(RESULTS)/4_cts.odb
check-sram-clock:
	CHECK_ODB=$(SRAM_CLOCK_ODB) openroad -no_init -no_splash -exit scripts/check_sram_clock.tcl
