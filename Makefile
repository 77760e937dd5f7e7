SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
BUILD := build/flow
RESULTS := $(BUILD)/results/ihp-sg13g2/dhub/$(FLOW_VARIANT)
LOGS := $(BUILD)/logs/ihp-sg13g2/dhub/$(FLOW_VARIANT)
STAMPS := $(BUILD)/stamps/$(FLOW_VARIANT)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
VERILOG_FILES ?= $(addprefix $(CURDIR)/,$(RTL))
SDC_FILE ?= $(if $(wildcard constraints/flow.sdc),$(CURDIR)/constraints/flow.sdc,$(CURDIR)/$(BUILD)/tmp/flow.sdc)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=8 \
  VERILOG_FILES="$(VERILOG_FILES)" SDC_FILE=$(SDC_FILE)

# INPUTS BY STAGE
SYNTH_INPUTS = $(VERILOG_FILES) $(SDC_FILE) constraints/dhub.sdc flow/config.mk
FLOORPLAN_INPUTS = flow/config.mk flow/die.tcl flow/pad_plan.tcl flow/pad_ring.tcl flow/tracks.tcl \
  flow/fastroute.tcl flow/floorplan_post.tcl flow/keepout.tcl flow/scan_swap.tcl flow/macros.tcl \
  flow/pdn.tcl flow/pdn_check.tcl flow/rows.tcl
GLOBAL_PLACE_INPUTS = flow/config.mk flow/place_post_global.tcl flow/scan_stitch.tcl flow/spares.tcl
PLACE_INPUTS = flow/config.mk flow/place_repair.tcl

.PHONY: synth floorplan place ci-flow check-floorplan layout-image cts route gds signoff clean-flow FORCE

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done

# CONTENT STAMPS
# A key file is rewritten only when the hash of its stage's inputs changes,
# so make redoes a stage on a change of content, never of date alone.
$(STAMPS)/%.key: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

INPUTS_synth = $(SYNTH_INPUTS)
INPUTS_floorplan = $(FLOORPLAN_INPUTS)
INPUTS_global_place = $(GLOBAL_PLACE_INPUTS)
INPUTS_place = $(PLACE_INPUTS)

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

# CHECKS
ci-flow: $(STAMPS)/global_place.done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_check

CHECK_ODB ?= $(shell ls -t $(CURDIR)/$(RESULTS)/3_place.odb $(CURDIR)/$(RESULTS)/3_3_place_gp.odb 2>/dev/null | head -1)
check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(CHECK_ODB) PROJECT_DIR=$(CURDIR)

# CONTINUOUS INTEGRATION
# The function checks, the flow through global placement with its own checks, the early sign-off
# run on the placed database, and the floorplan and scan targets on that database.
CI_ODB = $(CURDIR)/$(RESULTS)/3_3_place_gp.odb
.PHONY: ci ci-function ci-early
ci: ci-function ci-flow ci-early
	$(MAKE) check-floorplan CHECK_ODB=$(CI_ODB)

ci-function:
	signoff run signoff/dhub.toml --only lock,design,bench,coverage,mutants --out build/ci/function

ci-early: $(STAMPS)/global_place.done
	signoff run signoff/dhub.toml --early $(CI_ODB) --out build/ci/early

# LAYOUT PICTURE
layout-image: $(STAMPS)/place.done
	IMAGE_ODB=$(CURDIR)/$(RESULTS)/3_place.odb IMAGE_PNG=$(CURDIR)/$(BUILD)/dhub_$(FLOW_VARIANT)_placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -threads 4 -exit flow/layout_image.tcl

# LATER STAGES
cts route gds signoff:
	@echo "$@: not yet in this flow"; exit 1

clean-flow:
	rm -rf $(BUILD)/results/ihp-sg13g2/dhub/$(FLOW_VARIANT) $(BUILD)/objects/ihp-sg13g2/dhub/$(FLOW_VARIANT) $(LOGS) $(STAMPS)

include flow/own_checks.mk
