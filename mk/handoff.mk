# Hand-off views of the routed block

HANDOFF     = $(BUILD)/handoff
HANDOFF_RUN = HANDOFF_ODB=$(FLOW_RESULTS)/6_final.odb HANDOFF_SPEF=$(FLOW_RESULTS)/6_final.spef \
  HANDOFF_DIR=$(HANDOFF) openroad -no_init -no_splash -exit $(ROOT)/scripts/handoff_views.tcl

# Liberty files of one corner, as the flow reads them
handoff_libs = $$($(ORFS) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')

.PHONY: handoff

# Copy the layout, netlist and parasitics, then write the abstract, the
# constraints of each mode and a timing view of each corner, one session each
handoff: finish
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF)/alf_est.gds
	cp $(FLOW_RESULTS)/6_final.v $(HANDOFF)/alf_est.v
	cp $(FLOW_RESULTS)/6_final.spef $(HANDOFF)/alf_est.spef
	HANDOFF_STEP=lef $(HANDOFF_RUN)
	HANDOFF_STEP=sdc HANDOFF_MODE=func HANDOFF_LIBS="$(call handoff_libs,SS)" $(HANDOFF_RUN)
	HANDOFF_STEP=sdc HANDOFF_MODE=shift HANDOFF_LIBS="$(call handoff_libs,SS)" $(HANDOFF_RUN)
	HANDOFF_STEP=lib HANDOFF_CORNER=ss HANDOFF_LIBS="$(call handoff_libs,SS)" $(HANDOFF_RUN)
	HANDOFF_STEP=lib HANDOFF_CORNER=ff HANDOFF_LIBS="$(call handoff_libs,FF)" $(HANDOFF_RUN)
	ls -l $(HANDOFF)
