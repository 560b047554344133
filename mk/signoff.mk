# Complete sign-off of the routed design

SIGNOFF_OUT  = $(BUILD)/signoff/alf_est

# The sign-off run records its figures in runs/signoff.csv
SIGNOFF_FLAGS ?= --record
SCAN_CHAINS  = $(FLOW_REPORTS)/scan_chains.txt

.PHONY: signoff signoff-run release scan-shift scan-shift-broken check-targets

# Build to GDS, then run the command and the own checks, each to its end
signoff: finish
	status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory check-targets || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff: every own check passed"; else echo "signoff: a check failed"; fi; \
	exit $$status

signoff-run:
	signoff run signoff/alf_est.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# Apply the command's release bars to the built design, then write and read
# back the views. Under the bars an open item fails and every main figure
# must lie within 2% of runs/signoff.csv, which the command will not write
# in the same run, so the record comes from make signoff on the same build.
release: finish
	signoff run signoff/alf_est.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) --release
	$(MAKE) --no-print-directory handoff

# Shift through every chain of the final netlist
scan-shift:
	scripts/scan_shift.sh $(FLOW_RESULTS)/6_final.v $(SCAN_CHAINS) $(BUILD)/scan_shift

# The same with one chain broken, which must fail
scan-shift-broken:
	! scripts/scan_shift.sh $(FLOW_RESULTS)/6_final.v $(SCAN_CHAINS) $(BUILD)/scan_shift_broken \
	  "$$(awk '$$1 == 5 && $$2 == 600 { print $$3 }' $(SCAN_CHAINS))"

# Utilization of the placed design and SLVT share of the routed one
check-targets:
	TARGET=utilization CHECK_ODB=$(FLOW_RESULTS)/3_place.odb \
	  openroad -no_init -no_splash -exit $(ROOT)/scripts/check_targets.tcl
	TARGET=slvt CHECK_ODB=$(FLOW_RESULTS)/6_final.odb \
	  openroad -no_init -no_splash -exit $(ROOT)/scripts/check_targets.tcl
