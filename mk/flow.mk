# Flow through placement

FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK     = $(ROOT)/$(BUILD)/flow
FLOW_VARIANT ?= base
FLOW_DESIGN  ?= alf_est
FLOW_CORES    = 8

# The clock tree, global route and final stages run on 10 threads, detailed
# routing on 12, each pinned, since the router's result differs with the
# thread count
FLOW_BACKEND_CORES = 10
FLOW_ROUTE_CORES   = 12

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/$(FLOW_DESIGN)/$(FLOW_VARIANT)
FLOW_OBJECTS = $(FLOW_WORK)/objects/asap7/$(FLOW_DESIGN)/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/$(FLOW_DESIGN)/$(FLOW_VARIANT)

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so the
# list is given on the command line, where it wins.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Synthesis maps to LVT and RVT only. Mapped with SLVT too, the first
# synthesis gave 29.3% SLVT cells against the limit of 28%, so SLVT is left to
# the repair steps, which swap it in only on failing paths.
FLOW_SYNTH_DONT_USE = $(FLOW_DONT_USE) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(FLOW_CORES)

# From the clock tree on, clock wires are estimated on their own layers
# (flow/set_rc.tcl). The flow's loader sources LAYER_PARASITICS_FILE, or else
# the platform's setRC.tcl; it never reads SET_RC_TCL, which this line gave
# up to F12, so F11's and F12's trees were built on the platform's 51 ohm/um.
ORFS_BACKEND = $(ORFS) NUM_CORES=$(FLOW_BACKEND_CORES) LAYER_PARASITICS_FILE=$(ROOT)/flow/set_rc.tcl

# Later stages take the synthesized netlist as it is, so that an RTL change
# during a run never starts a synthesis with their cell list
FLOW_KEEP_SYNTH = -o $(FLOW_RESULTS)/1_synth.odb -o $(FLOW_RESULTS)/1_synth.sdc

.PHONY: synth floorplan place place-gp check-place place-timing cts grt route finish pin-order

synth:
	$(ORFS) DONT_USE_CELLS="$(FLOW_SYNTH_DONT_USE)" synth
	REPORT_ODB=$(FLOW_RESULTS)/1_synth.odb openroad -no_init -no_splash -exit \
	  $(ROOT)/flow/report_cells.tcl | tee $(FLOW_REPORTS)/synth_cells_by_unit.txt

# Macros and pins are placed from a script that reads the initial floorplan
floorplan: synth
	$(ORFS) $(FLOW_KEEP_SYNTH) DONT_USE_CELLS="$(FLOW_DONT_USE)" 2_1_floorplan
	openroad -python -no_splash -exit $(ROOT)/flow/floorplan.py \
	  $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_OBJECTS)/floorplan_objects.tcl.new
	cmp -s $(FLOW_OBJECTS)/floorplan_objects.tcl.new $(FLOW_OBJECTS)/floorplan_objects.tcl \
	  || mv $(FLOW_OBJECTS)/floorplan_objects.tcl.new $(FLOW_OBJECTS)/floorplan_objects.tcl
	$(ORFS) $(FLOW_KEEP_SYNTH) DONT_USE_CELLS="$(FLOW_DONT_USE)" floorplan

place: floorplan
	$(ORFS) $(FLOW_KEEP_SYNTH) DONT_USE_CELLS="$(FLOW_DONT_USE)" place

place-gp: floorplan
	$(ORFS) $(FLOW_KEEP_SYNTH) DONT_USE_CELLS="$(FLOW_DONT_USE)" 3_3_place_gp

FLOW_SS_LIBS = $$($(ORFS) print-SS_LIB_FILES | sed -n "s/^SS_LIB_FILES: //p")
FLOW_FF_LIBS = $$($(ORFS) print-FF_LIB_FILES | sed -n "s/^FF_LIB_FILES: //p")

# Placement checks for CI
check-place: place-gp
	FLOW_HOME=$(FLOW_HOME) FLOW_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb \
	  FLOW_SDC=$(ROOT)/constraints/alf_est_func.sdc FLOW_LIBS="$(FLOW_SS_LIBS)" \
	  openroad -no_init -no_splash -exit $(ROOT)/scripts/check_place.tcl
	openroad -python -no_splash -exit $(ROOT)/scripts/check_floorplan.py \
	  $(FLOW_RESULTS)/3_3_place_gp.odb $(ROOT)/flow/config.mk

# Worst paths by unit after detailed placement
place-timing: place
	FLOW_HOME=$(FLOW_HOME) REPORT_ODB=$(FLOW_RESULTS)/3_place.odb \
	  REPORT_SDC=$(ROOT)/constraints/alf_est_func.sdc REPORT_PATHS=5000 \
	  SS_LIBS="$(FLOW_SS_LIBS)" FF_LIBS="$(FLOW_FF_LIBS)" \
	  openroad -no_init -no_splash -exit $(ROOT)/flow/report_timing.tcl \
	  | tee $(FLOW_REPORTS)/place_timing_by_unit.txt

# Scan stitching, clock tree and repair
cts: place
	$(ORFS_BACKEND) $(FLOW_KEEP_SYNTH) DONT_USE_CELLS="$(FLOW_DONT_USE)" cts

grt: cts
	$(ORFS_BACKEND) $(FLOW_KEEP_SYNTH) DONT_USE_CELLS="$(FLOW_DONT_USE)" grt

# Detailed routing allocates through jemalloc (Debian's libjemalloc2). On
# F9's global route the C library's allocator held 41.9 GB at the end of
# the first iteration, jemalloc 33.4 GB, with the same 29,909 violations.
FLOW_JEMALLOC = /usr/lib/x86_64-linux-gnu/libjemalloc.so.2

route: grt
	@test -f $(FLOW_JEMALLOC) || { echo "route: $(FLOW_JEMALLOC) is missing (apt-get install libjemalloc2)"; exit 1; }
	LD_PRELOAD=$(FLOW_JEMALLOC) $(ORFS_BACKEND) NUM_CORES=$(FLOW_ROUTE_CORES) $(FLOW_KEEP_SYNTH) DONT_USE_CELLS="$(FLOW_DONT_USE)" route

# Fill, final database, GDS and the flow's own reports
finish: route
	$(ORFS_BACKEND) $(FLOW_KEEP_SYNTH) DONT_USE_CELLS="$(FLOW_DONT_USE)" finish

# Frozen pin order, from the floorplan
pin-order: floorplan
	openroad -python -no_splash -exit $(ROOT)/scripts/pin_order.py \
	  $(FLOW_RESULTS)/2_floorplan.odb $(ROOT)/doc/pin_order.rst
