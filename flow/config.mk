FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# DESIGN
export DESIGN_NAME = dhub
export DESIGN_NICKNAME = dhub
export PLATFORM = ihp-sg13g2

export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

export NUM_CORES ?= 8
export PROJECT_FLOW_DIR = $(FLOW_DIR)

# MACROS AND PADS
SRAM_NAME = RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MASTER = $(SRAM_NAME)

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib

# Setting FOOTPRINT_TCL also makes the platform add the pad views to every corner.
export FOOTPRINT_TCL = $(FLOW_DIR)/pad_ring.tcl

# Yosys maps against the slow corner, and slang blackboxes every cell of
# ADDITIONAL_LIBS, so the pad and SRAM views are listed there.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS) $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export DONT_USE_CELLS = sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/die.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_post.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export IO_CORE_MARGIN = 40
export IO_SUPPLY_GAP = 5
export KEEPOUT_FRACTION = 0.2
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_CHANNEL = 50
export MACRO_COLUMN_GAP = 40
export PORT_BAND = 100
export MACRO_PLACE_HALO = 10 10
export RTLMP_ARGS = -halo_width 10 -halo_height 10
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# SCAN
export SCAN_CHAINS = 16
export SCAN_FLOP_MAP = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
export SCAN_LOCKUP_CELL = sg13g2_dllrq_1

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_post_global.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05
export PLACE_SETUP_MARGIN = 0.05
export PLACE_HOLD_MARGIN = 0.05
export SPARE_PITCH = 300
export DECAP_FRACTION = 0.08

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
# Buffer sizes follow each level's load: buf_8 in the tree and buf_4 at the
# leaves, which drive at most 8 registers within a cluster. The root buffer
# size applies below every clock gate too, where a buf_16 doubled the load on
# the gate cell, so the root is a buf_8 and the tree's long nets get buf_16
# drivers after the build. Left to choose from a list, the tree builder took
# buf_16 down to the leaves, and two of them in adjacent rows drove 139% of
# the current bound through their shared Metal1 rail. CTS_ARGS replaces the
# stock arguments, so clustering and buffer distance are repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 \
  -sink_clustering_size 8 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4
# The SRAM inputs' slew limit at the typical corner is 80% of the slow one's.
export SLEW_MARGIN = 25
export HOLD_REPAIR_MARGIN = 0.08

# ROUTING
# The stock metric reports time paths from ports that select a clock and can
# run without end, so they are left out; timing is read by make timing.
export SKIP_REPORT_METRICS = 1
export MIN_ROUTING_LAYER = Metal2
# Signals stay below TopMetal2: the router held a clock's double-width rule
# against the 8 um supply straps there at 4 um, where the wide-line rule needs 5.
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl
# The ECO stage routes every signal net again and repairs antennas on its own
# wires, so the route stage's antenna rounds would be lost work (about 45
# minutes in run gate5).
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export DECAP_GAP_SHARE = 1.0
# Decap takes every row gap that holds one (decap.tcl), and the wider fill
# cells carry more Activ and GatPoly than sg13g2_fill_2 for the density rules.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# FLOORPLAN TARGETS
export PLACED_UTILISATION_MAX = 0.60
export SPARE_DISTANCE_MAX = 250

# ECO
# Passes of the post-route ECO (flow/eco.tcl), each REPAIR:MODE:CORNERS:SKIP.
# REPAIR is resize (drivers of slew and load misses upsized), design (slew,
# load and setup) or hold.
# CORNERS joined by '+'; SKIP leaves out hold to the panel clocks (panel),
# to every other clock (core), to every clock but link_clk (link) or none.
# The link_clk pass after the test modes' passes repairs link_clk again, since
# their delay cells on the link inputs take load off the pads
# (flow/link_window.tcl), and shift hold, on the scan inputs behind the same
# pads, is repaired once more after it. With the slow and the fast corner in one
# session, the panel clocks' dividers carry the slow latency at the fast corner
# too, so their hold is repaired at each corner alone.
export ECO_PASSES = resize:func:slow:none design:func:slow:none hold:func:slow+fast:panel hold:func:slow:core hold:func:fast:core \
  hold:mbist:slow+fast:panel hold:mbist:slow:core hold:mbist:fast:core hold:shift:slow+fast:none \
  hold:capture:slow+fast:none hold:func:slow+fast:link hold:shift:slow+fast:none
export ECO_SETUP_MARGIN = 0.10
export ECO_HOLD_MARGIN = 0.08
export ECO_HOLD_MARGIN_SHIFT = 0.20
# Bound on the slew at every clock tree pin at the slow corner on the ECO
# route's final wires (eco_route.tcl): about 135 ps at the typical corner,
# where the own clock-slew check's limit is 150 ps.
export ECO_CLOCK_SLEW_BOUND = 0.175

# GDS
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export USE_FILL = 1
