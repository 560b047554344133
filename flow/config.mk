# alf_est flow settings

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     ?= alf_est
export DESIGN_NICKNAME ?= $(DESIGN_NAME)
export PLATFORM         = asap7

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE      ?= $(PROJECT_DIR)/constraints/alf_est_func.sdc

# SRAM macros
SRAM_MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The fakeram and fakeregfile macros have no layout
export GDS_ALLOW_EMPTY = fake.*

# Threshold voltages
# LVT comes first, so it gives the flip-flops, ties and clock buffers.
# Synthesis maps to LVT and RVT, and only the repair steps may use SLVT,
# which must stay under 28% of cells.
export ASAP7_USE_VT = LVT RVT SLVT

# Corners
# Synthesis maps for the slow corner. The later stages time SS and FF
# together, each with the SRAMs' typical views.
export CORNER       = WC
export CORNERS      = ss ff
export SS_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FF_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# Keep every module, so that each cell carries its unit's name. The stock
# adder map and ABC in synth give slow carry chains on ASAP7, so both are
# left out and only the flow's own ABC pass maps the logic.
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_CLOCK_PERIOD_IN_PS  = 909
# Register arrays become flip-flops as soon as the RTL is read, so that each
# word keeps its RTL name, and two equal registers stay apart
# (flow/synth_canonicalize.tcl)
export SYNTH_CANONICALIZE_TCL  = $(PROJECT_DIR)/flow/synth_canonicalize.tcl

# Floorplan
# Synthesis at 18 lanes gave 108,202 cells of 14,526 um2 with 18,851
# flip-flops. The scan swap adds 0.073 um2 a flip-flop (1,376 um2) and the
# SRAMs take 6,835 um2, so 54% utilization needs a core of 42,100 um2. The
# die is 1.5:1 with the long side south, on whole sites and rows, with
# margins of 38 sites and 8 rows around a core of 42,160 um2.
export DIE_AREA  ?= 0 0 256.77 171.18
export CORE_AREA ?= 2.052 2.16 254.718 169.02

export FLOORPLAN_OBJECTS_TCL = $(OBJECTS_DIR)/floorplan_objects.tcl
export MACRO_PLACEMENT_TCL   = $(FLOORPLAN_OBJECTS_TCL)
export MACRO_PLACE_HALO      = 2 2
export MACRO_ROWS_HALO_X     = 2
export MACRO_ROWS_HALO_Y     = 2
export POST_FLOORPLAN_TCL    = $(PROJECT_DIR)/flow/post_floorplan.tcl
export PDN_TCL               = $(PROJECT_DIR)/flow/pdn.tcl

# Any pin that the floorplan script leaves unplaced goes on the layers of its edge
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# Placement
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Placement repair keeps the constraints' fanout limit of 32
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/pre_resize.tcl

# Placement and repair add buffers, whose supply pins stay open until
# something connects them, so each step connects them itself.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/connect_supplies.tcl
export POST_RESIZE_TCL       = $(PROJECT_DIR)/flow/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/connect_supplies.tcl

# Skip the placement improver after legalization. Its own legalizer leaves
# hundreds of cells off the site grid and overlapping on this floorplan
# (DPL-0314, DPL-0311), and the flow then stops at DPL-0033.
export ENABLE_DPO = 0

# Clock tree
# pre_cts.tcl takes the SRAM clock pins off the clock net, so that the
# builder puts no macro tree beside the register tree; post_cts.tcl hangs
# each SRAM pin on a buffer of its own near the leaves and stitches the scan
# chains. The lane and
# storage clock gates get their levels balanced against the free branches.
# Leaf clusters of at most 16 sinks within 40 um keep the leaf slew low, and
# the buffers are LVT, the flip-flops' threshold.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pre_cts.tcl
export CTS_ARGS    = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -sink_clustering_size 16 -sink_clustering_max_diameter 40 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Port budgets follow the built tree, so the constraints are read again
# after it, before timing repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/post_cts.tcl
export CONSTRAINTS_SDC        = $(SDC_FILE)

# Clock gates whose port registers arrive more than this many ps after the
# mean clk arrival, at any corner of the clock-tree stage, are hung higher
# up the tree (post_cts.tcl). Sign-off allows 45.45 ps at every corner.
export PORT_GATE_LATE_PS      = 15

# Repair margins in ps: hold at the fast corner gets 15 ps beyond the
# constraints' 8 ps uncertainty, setup 10 ps for the change from placement
# estimates to extracted wires. A hold margin of 20 ps (F10) made 16,357
# endpoints fail after the clock tree instead of 4,698, and the repair gave
# up at -83.7 ps (RSZ-0064) after 5,215 buffers, leaving the scan-in ports'
# first flip-flops unmended.
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 10

# Routing layers
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/pre_global_route.tcl
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# The router sizes its workers by gcells of twice the global router's,
# which halves the memory that a batch of workers holds
# (flow/pre_detail_route.tcl)
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/pre_detail_route.tcl

# Detailed routing stops after seven iterations. In F5 the violations
# stayed at 60 from the seventh iteration on, each iteration took about
# 25 minutes on one thread, and the ninth (the first on stubborn tiles) ran
# the router out of the machine's 48 GB and 16 GB of swap. What is left
# must be mended on the routed database.
export DETAILED_ROUTE_END_ITERATION = 7

# No antenna repair after detailed routing: each round of it runs the whole
# detailed route again, which takes hours on this design. The global-route
# stage repairs antennas with diodes; what check_antennas still finds after
# detailed routing is mended on the routed database.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# What detailed routing leaves is mended on the routed database, before the
# fill cells: the nets of the router's last violations are routed again, and
# antennas repaired, in one more detailed route (flow/route_eco.tcl)
export PRE_FILLCELL_TCL = $(PROJECT_DIR)/flow/route_eco.tcl

# Final report
# M8 and M9 get their resistance before the drop analysis
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/pre_final_report.tcl
