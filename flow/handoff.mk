# HAND-OFF VIEWS
# Every view comes from the final routed database and the merged GDS beside
# it, so make handoff builds nothing of the chip and fails on a missing input.
HANDOFF_NAME ?= dhub
HANDOFF_DIR ?= build/handoff
HANDOFF_ODB ?= $(RESULTS)/6_final.odb
HANDOFF_GDS ?= $(RESULTS)/6_final.gds
HANDOFF_CONFIG ?= signoff/dhub.toml
HANDOFF_MODES ?= func shift capture mbist
HANDOFF_CONSTRAINTS ?= $(wildcard constraints/*.sdc)
HANDOFF_MODEL_MODE ?= func
HANDOFF_SDC ?= constraints/dhub.sdc constraints/func.sdc
HANDOFF_RCX_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
HANDOFF_STEM = $(HANDOFF_DIR)/$(HANDOFF_NAME)

# LIBRARIES BY CORNER
# The corners of signoff/dhub.toml. The kit has no SRAM view at -40 C, so the
# fast corner takes the one at -55 C, as the flow does.
KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
HANDOFF_SRAM ?= RM_IHPSG13_1P_512x32_c2_bm_bist
HANDOFF_LIBS_slow = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/$(HANDOFF_SRAM)_slow_1p08V_125C.lib
HANDOFF_LIBS_typ = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/$(HANDOFF_SRAM)_typ_1p20V_25C.lib
HANDOFF_LIBS_fast = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/$(HANDOFF_SRAM)_fast_1p32V_m55C.lib

HANDOFF_VIEWS = $(HANDOFF_STEM).gds $(HANDOFF_STEM).lef $(HANDOFF_STEM).v $(HANDOFF_STEM)_pg.v \
  $(foreach corner,slow typ fast,$(HANDOFF_STEM)_$(corner).spef $(HANDOFF_STEM)_$(HANDOFF_MODEL_MODE)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_STEM)_$(mode).sdc)

# One openroad session a step, its log kept, the step's outputs removed when it fails.
HANDOFF_ENV = HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_NAME=$(HANDOFF_NAME) HANDOFF_DIR=$(HANDOFF_DIR)
handoff_openroad = mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/work && \
  $(HANDOFF_ENV) $3 openroad -no_init -no_splash -threads 4 -exit $1 > $(HANDOFF_DIR)/logs/$2.log 2>&1 \
  || { tail -n 20 $(HANDOFF_DIR)/logs/$2.log; rm -f $4; echo "handoff: $2 failed, see $(HANDOFF_DIR)/logs/$2.log" >&2; exit 1; }

.PHONY: handoff
handoff: $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_VIEWS)
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR) from $(HANDOFF_ODB)"

$(HANDOFF_ODB) $(HANDOFF_GDS):
	@echo "handoff: no $@ (the final database and its merged GDS come from make gds)" >&2; exit 1

# GDS
# The merged file with seal ring, fill and pad ring that DRC and LVS read.
$(HANDOFF_STEM).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT AND NETLISTS
HANDOFF_FRONT = $(HANDOFF_STEM).lef $(HANDOFF_STEM).v $(HANDOFF_STEM)_pg.v
$(HANDOFF_FRONT) &: $(HANDOFF_ODB) flow/handoff_views.tcl
	$(call handoff_openroad,flow/handoff_views.tcl,views,,$(HANDOFF_FRONT))

# PARASITICS
HANDOFF_SPEFS = $(foreach corner,slow typ fast,$(HANDOFF_STEM)_$(corner).spef)
$(HANDOFF_SPEFS) &: $(HANDOFF_ODB) flow/handoff_spef.tcl
	$(call handoff_openroad,flow/handoff_spef.tcl,spef,HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES),$(HANDOFF_SPEFS))

# TIMING MODELS
HANDOFF_MODEL_ENV = HANDOFF_CORNER=$* HANDOFF_MODE=$(HANDOFF_MODEL_MODE) HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_SDC="$(HANDOFF_SDC)"
$(HANDOFF_STEM)_$(HANDOFF_MODEL_MODE)_%.lib: $(HANDOFF_STEM)_%.spef $(HANDOFF_ODB) $(HANDOFF_SDC) flow/handoff_model.tcl
	$(call handoff_openroad,flow/handoff_model.tcl,model_$*,$(HANDOFF_MODEL_ENV),$@)

# CONSTRAINTS BY MODE
$(HANDOFF_STEM)_%.sdc: $(HANDOFF_CONFIG) $(HANDOFF_CONSTRAINTS) flow/handoff_sdc.py
	@mkdir -p $(@D)
	python3 flow/handoff_sdc.py $(HANDOFF_CONFIG) $* $@
