# RELEASE 1.1
# Release 1.0's sources, flow and database stay as they are. The 1.1 changes
# are patches applied to a copy under build/eco1/src, and the 1.1 database is
# release 1.0's final one with the change mapped onto spare cells and only the
# changed nets routed. Stages are redone when the content of their inputs
# changes, as in the main flow.
ECO_BUILD := build/eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_RESULTS := $(BUILD)/results/ihp-sg13g2/dhub/eco1
ECO_LOGS := $(BUILD)/logs/ihp-sg13g2/dhub/eco1
BASE_RESULTS := $(BUILD)/results/ihp-sg13g2/dhub/base
BASE_ODB := $(BASE_RESULTS)/6_final.odb
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL = $(addprefix $(CURDIR)/$(ECO_SRC)/,$(RTL))
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD) FLOW_VARIANT=eco1 NUM_CORES=$(NUM_CORES) SDC_FILE=$(SDC_FILE)
ECO_PYTHON = openroad -python -no_splash -threads 1

.PHONY: eco1-src eco1-synth eco1-read eco1-map eco1-route eco1 eco1-signoff eco1-own-checks eco1-handoff

$(ECO_STAMPS)/%.key: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco1 $* inputs changed"; fi
$(ECO_STAMPS)/synth.key: $(ECO_STAMPS)/src.key
$(ECO_STAMPS)/map.key: $(ECO_STAMPS)/arrival.key
$(ECO_STAMPS)/read.key: $(ECO_STAMPS)/map.key
$(ECO_STAMPS)/route.key: $(ECO_STAMPS)/map.key
$(ECO_STAMPS)/final.key: $(ECO_STAMPS)/route.key
# The arrival stage's key hashes release 1.0's final database, which an empty
# build makes first.
$(ECO_STAMPS)/arrival.key: $(STAMPS)/gds.done

# PATCHED SOURCES
ECO_INPUTS_src = $(ECO_PATCHES) $(RTL) $(wildcard tb/*)
eco1-src: $(ECO_STAMPS)/src.done
$(ECO_STAMPS)/src.done: $(ECO_STAMPS)/src.key
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p0 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# The netlist that sign-off's equivalence check holds the 1.1 layout to.
ECO_INPUTS_synth = $(ECO_STAMPS)/src.key flow/config.mk $(SDC_FILE) constraints/dhub.sdc
eco1-synth: $(ECO_STAMPS)/synth.done
$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/synth.key $(ECO_STAMPS)/src.done
	$(ECO_ORFS) VERILOG_FILES="$(ECO_RTL)" do-yosys-canonicalize do-yosys
	touch $@

# CLOCK ARRIVAL ON THE START DATABASE
# The spare flops' clock arrival at the fast corner, which the mapping reads.
ECO_INPUTS_arrival = eco/start_read.tcl $(BASE_ODB) $(BASE_RESULTS)/6_final.spef constraints/dhub.sdc constraints/func.sdc
$(ECO_STAMPS)/arrival.done: $(ECO_STAMPS)/arrival.key $(STAMPS)/gds.done
	mkdir -p $(ECO_BUILD)/read
	$(call eco_read,arrival func fast,)
	touch $@
eco_read = $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/start_read.tcl RUN_LOG_NAME_STEM=read_$(subst $(eval) ,_,$1) \
  PROJECT_DIR=$(CURDIR) READ_MODE=$(word 2,$1) CORNERS=$(word 3,$1) READ_ODB=$(CURDIR)/$(BASE_ODB) \
  READ_SPEF=$(CURDIR)/$(BASE_RESULTS)/6_final.spef READ_WORK=$(CURDIR)/$(ECO_BUILD)/read $2 \
  READ_OUT=$(CURDIR)/$(ECO_BUILD)/read/$(subst $(eval) ,_,$1).tsv > /dev/null

# MAPPING ONTO SPARE CELLS
# The table is regenerated from the start database and must equal the
# committed one, then the cells are connected.
ECO_INPUTS_map = eco/allocate.py eco/map.py eco/mapping.tsv $(ECO_STAMPS)/arrival.key
eco1-map: $(ECO_STAMPS)/map.done
$(ECO_STAMPS)/map.done: $(ECO_STAMPS)/map.key $(ECO_STAMPS)/arrival.done
	mkdir -p $(ECO_BUILD)/map
	$(ECO_PYTHON) eco/allocate.py $(BASE_ODB) $(ECO_BUILD)/read/arrival_func_fast.tsv $(ECO_BUILD)/map/mapping.tsv \
	  > $(ECO_BUILD)/map/allocate.log 2>&1 || { cat $(ECO_BUILD)/map/allocate.log; exit 1; }
	diff eco/mapping.tsv $(ECO_BUILD)/map/mapping.tsv
	$(ECO_PYTHON) eco/map.py $(BASE_ODB) eco/mapping.tsv $(ECO_BUILD)/map/mapped.odb $(ECO_BUILD)/map/changed_nets.txt \
	  $(ECO_BUILD)/map/gained_nets.txt > $(ECO_BUILD)/map/map.log 2>&1 || { cat $(ECO_BUILD)/map/map.log; exit 1; }
	touch $@

# TIMING OF THE START DATABASE
# Slack through every net of release 1.0 that the mapping loads, in func and
# capture at the slow and fast corners, for the ECO record.
ECO_READS = func:slow func:fast capture:slow capture:fast
ECO_INPUTS_read = eco/start_read.tcl $(ECO_STAMPS)/map.key $(ECO_STAMPS)/arrival.key constraints/capture.sdc constraints/test.sdc
eco1-read: $(ECO_STAMPS)/read.done
$(ECO_STAMPS)/read.done: $(ECO_STAMPS)/read.key $(ECO_STAMPS)/map.done
	$(foreach read,$(ECO_READS),$(call eco_read,start $(subst :, ,$(read)),READ_NETS=$(CURDIR)/$(ECO_BUILD)/map/gained_nets.txt) && ) true
	touch $@

# ROUTING OF THE CHANGED NETS
# Only the nets that the mapping changed are routed, outside the database,
# with every other net held as it is in release 1.0. Two router iterations a
# round: with a few violations left, its third switches to a guide-tile mode
# that did not end within 15 minutes on these long guides.
ECO_INPUTS_route = $(wildcard eco/route_*.tcl eco/route_*.py eco/route_*.sh) $(ECO_STAMPS)/map.key
eco1-route: $(ECO_STAMPS)/route.done
$(ECO_STAMPS)/route.done: $(ECO_STAMPS)/route.key $(ECO_STAMPS)/map.done
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_BUILD)/route
	ECO_ODB=$(CURDIR)/$(ECO_BUILD)/map/mapped.odb ECO_NETS=$(CURDIR)/$(ECO_BUILD)/map/changed_nets.txt \
	  ECO_OUT=$(CURDIR)/$(ECO_RESULTS)/6_1_fill.odb ECO_WORK=$(CURDIR)/$(ECO_BUILD)/route NUM_CORES=$(NUM_CORES) \
	  ECO_DRT_ITER=2 eco/route_rounds.sh > $(ECO_LOGS)/6_0_eco_route.log 2>&1 \
	  || { tail -n 30 $(ECO_LOGS)/6_0_eco_route.log; exit 1; }
	cp $(BASE_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(BASE_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	touch $@

# FINAL VIEWS AND GDS
# The flow's final report writes 6_final.{odb,def,v,spef} from the routed
# database; the GDS is streamed and merged as in release 1.0. The merge's
# Metal2 fill breaks the fill spacing of the kit's extra rules in release 1.0
# (M2Fil.b), so 1.1 takes out the squares that stand too close.
ECO_INPUTS_final = $(ECO_STAMPS)/route.key flow/gds_merge.py eco/fill_spacing.py
eco1: $(ECO_STAMPS)/final.done
$(ECO_STAMPS)/final.done: $(ECO_STAMPS)/final.key $(ECO_STAMPS)/route.done $(ECO_STAMPS)/synth.done
	$(ECO_ORFS) do-6_final.sdc do-6_report
	$(ECO_ORFS) do-klayout_tech do-klayout do-klayout_wrap do-gds-merged
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  klayout -n sg13g2 -zz -r flow/gds_merge.py \
	  -rd input=$(ECO_RESULTS)/6_1_merged.gds -rd output=$(ECO_RESULTS)/6_2_merged_fill.gds \
	  -rd sealring_offset=$(shell sed -n 's/^export IO_SEALRING_OFFSET *?*= *//p' $(FLOW_HOME)/platforms/ihp-sg13g2/config.mk) \
	  > $(ECO_LOGS)/6_2_gds_merge.log 2>&1
	klayout -b -zz -r eco/fill_spacing.py -rd input=$(ECO_RESULTS)/6_2_merged_fill.gds -rd output=$(ECO_RESULTS)/6_final.gds \
	  > $(ECO_LOGS)/6_3_fill_spacing.log 2>&1 || { cat $(ECO_LOGS)/6_3_fill_spacing.log; exit 1; }
	touch $@

# TIMING OF THE 1.1 DATABASE
# The same reads on the routed 1.1 database with its own extraction, for the
# ECO record's before-and-after table.
eco_read_after = $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/start_read.tcl RUN_LOG_NAME_STEM=read_final_$(subst :,_,$1) \
  PROJECT_DIR=$(CURDIR) READ_MODE=$(word 1,$(subst :, ,$1)) CORNERS=$(word 2,$(subst :, ,$1)) \
  READ_ODB=$(CURDIR)/$(ECO_RESULTS)/6_final.odb READ_SPEF=$(CURDIR)/$(ECO_RESULTS)/6_final.spef \
  READ_WORK=$(CURDIR)/$(ECO_BUILD)/read READ_NETS=$(CURDIR)/$(ECO_BUILD)/map/gained_nets.txt \
  READ_OUT=$(CURDIR)/$(ECO_BUILD)/read/final_$(subst :,_,$1).tsv > /dev/null
.PHONY: eco1-read-after
eco1-read-after: $(ECO_STAMPS)/final.done $(ECO_STAMPS)/map.done
	$(foreach read,$(ECO_READS),$(call eco_read_after,$(read)) && ) true

# WIRING AGAINST RELEASE 1.0
# Every net outside the routed ones keeps release 1.0's wires and vias, no
# cell differs, and the top metals' fill is unchanged.
.PHONY: eco1-compare
eco1-compare: $(ECO_STAMPS)/final.done
	cat $(ECO_BUILD)/route/nets_routed.txt $(ECO_BUILD)/route/antenna_nets.txt | sort -u > $(ECO_BUILD)/route/nets_all.txt
	$(ECO_PYTHON) eco/compare_wiring.py $(BASE_ODB) $(ECO_RESULTS)/6_final.odb --nets $(ECO_BUILD)/route/nets_all.txt \
	  --frozen_layers TopMetal1 TopMetal2 > $(ECO_BUILD)/compare.log 2>&1 || { grep -v "^net " $(ECO_BUILD)/compare.log; exit 1; }
	grep -v "^net " $(ECO_BUILD)/compare.log

# SIGN-OFF OF RELEASE 1.1
# The ECO's own configuration, then the wiring comparison and the own checks
# on the 1.1 database.
eco1-signoff: $(ECO_STAMPS)/final.done $(ECO_STAMPS)/read.done
	status=0; signoff run signoff/dhub_eco1.toml $(SIGNOFF_ARGS) --out build/signoff/eco1 || status=1; \
	  $(MAKE) eco1-compare || status=1; $(MAKE) eco1-read-after || status=1; \
	  $(MAKE) eco1-own-checks || status=1; exit $$status

# The scan chains are release 1.0's, so the shift check reads its stitching report.
eco1-own-checks: $(ECO_STAMPS)/src.done
	DESIGN_JSON=eco/design.json $(MAKE) own-checks OWN_ODB=$(CURDIR)/$(ECO_RESULTS)/6_final.odb \
	  OWN_DIR=build/checks/own_eco1 OWN_CURRENTS=build/signoff/eco1/ir

eco1-handoff: $(ECO_STAMPS)/final.done
	$(MAKE) handoff FLOW_VARIANT=eco1 HANDOFF_DIR=build/handoff_eco1 HANDOFF_CONFIG=signoff/dhub_eco1.toml

# LAYOUT PICTURE
.PHONY: eco1-image
eco1-image: eco1-compare
	IMAGE_ODB=$(CURDIR)/$(ECO_RESULTS)/6_final.odb IMAGE_NETS=$(CURDIR)/$(ECO_BUILD)/route/nets_all.txt \
	  IMAGE_PNG=$(CURDIR)/$(ECO_BUILD)/dhub_eco1_large.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads 4 -exit eco/layout_image.tcl > $(ECO_BUILD)/layout_image.log 2>&1
	convert $(ECO_BUILD)/dhub_eco1_large.png -resize 700x700 $(ECO_BUILD)/dhub_eco1_final.png
