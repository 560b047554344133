# Hand-off views of the routed block

HANDOFF             = $(BUILD)/handoff
HANDOFF_CONSTRAINTS = $(ROOT)/constraints
HANDOFF_THREADS     = 2
HANDOFF_VIEWS       = func_ss func_ff shift_ss shift_ff

HANDOFF_RUN = HANDOFF_ODB=$(FLOW_RESULTS)/6_final.odb HANDOFF_SPEF=$(FLOW_RESULTS)/6_final.spef \
  HANDOFF_DIR=$(HANDOFF) HANDOFF_CONSTRAINTS=$(HANDOFF_CONSTRAINTS) HANDOFF_THREADS=$(HANDOFF_THREADS) \
  openroad -no_init -no_splash -exit $(ROOT)/scripts/handoff_views.tcl

# Liberty files of one corner, as the flow reads them
handoff_libs = $$($(ORFS) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')
handoff_corner = $(lastword $(subst _, ,$(1)))
handoff_mode = $(firstword $(subst _, ,$(1)))

HANDOFF_CHECK_ENV = HANDOFF_VIEWS="$(HANDOFF_VIEWS)" HANDOFF_TECH_LEF=$$($(ORFS) print-TECH_LEF | sed -n 's/^TECH_LEF: //p') \
  HANDOFF_PIN_ORDER=$(ROOT)/doc/pin_order.rst HANDOFF_PLAN=$(ROOT)/doc/plan.rst

.PHONY: handoff handoff-timing handoff-check handoff-check-bad $(HANDOFF_VIEWS:%=handoff-timing-%)

# Copy the layout, netlist and parasitics, then write the abstract, the
# constraints of each mode and the timing views, and read them back
handoff: finish
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/check
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF)/alf_est.gds
	cp $(FLOW_RESULTS)/6_final.v $(HANDOFF)/alf_est.v
	cp $(FLOW_RESULTS)/6_final.spef $(HANDOFF)/alf_est.spef
	HANDOFF_STEP=lef $(HANDOFF_RUN)
	HANDOFF_STEP=sdc HANDOFF_MODE=func HANDOFF_LIBS="$(call handoff_libs,SS)" $(HANDOFF_RUN)
	HANDOFF_STEP=sdc HANDOFF_MODE=shift HANDOFF_LIBS="$(call handoff_libs,SS)" $(HANDOFF_RUN)
	$(MAKE) --no-print-directory -j2 handoff-timing
	ls -l $(HANDOFF)
	$(MAKE) --no-print-directory handoff-check

# One session per mode and corner, two at a time, since with several corners
# loaded the fast view would take the slow delays
handoff-timing: $(HANDOFF_VIEWS:%=handoff-timing-%)

$(HANDOFF_VIEWS:%=handoff-timing-%): handoff-timing-%:
	HANDOFF_STEP=lib HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	  HANDOFF_LIBS="$(call handoff_libs,$(shell echo $(call handoff_corner,$*) | tr a-z A-Z))" \
	  $(HANDOFF_RUN) > $(HANDOFF)/check/alf_est_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/check/alf_est_$*.log; exit 1; }
	grep '^handoff:' $(HANDOFF)/check/alf_est_$*.log
	python3 $(ROOT)/scripts/handoff_liberty.py $(HANDOFF)/check/alf_est_$*.raw.lib \
	  $(HANDOFF)/check/alf_est_$*.flat.tsv $(HANDOFF)/alf_est_$*_late.lib $(HANDOFF)/alf_est_$*_early.lib

# Read the views back in sessions that load nothing else
handoff-check:
	$(HANDOFF_CHECK_ENV) $(ROOT)/scripts/handoff_check.sh $(HANDOFF)

# The read-back on copies of the views with one fault each, every one of
# which must fail
handoff-check-bad:
	$(HANDOFF_CHECK_ENV) $(ROOT)/scripts/handoff_check.sh --bad $(HANDOFF)
