# Full sign-off: every stage to GDS, the sign-off command, then our own checks

SIGNOFF_JOBS ?= 8
SIGNOFF_OUT ?= build/signoff/bise_eru_2_0
SIGNOFF_SPEF ?= $(SIGNOFF_OUT)/parasitics/%.spef
# SIGNOFF_ARGS=--record writes this run's main figures to runs/signoff.csv,
# which the record check of later runs compares with
SIGNOFF_ARGS ?=

# The steps are called through SUBMAKE, not MAKE: make runs a recipe line
# that names MAKE even under -n, and 'make -n signoff' then ran sign-off
SUBMAKE = $(MAKE) --no-print-directory

.PHONY: signoff own-checks

# Every check runs after a miss, and the target fails at the end. Each report
# is its own make call: with two goals in one call, a failed skew report had
# stopped make before the cell report (release run, runs/flow_release.rst).
# Sign-off reads none of the views, and the views take its parasitics, so
# they are built after it.
signoff: $(FLOW_BUILD)/final.gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee $(FLOW_BUILD)/logs/signoff.log || status=1; \
	$(SUBMAKE) -j $(VIEW_JOBS) views || status=1; \
	$(SUBMAKE) -j $(VIEW_JOBS) check-views || status=1; \
	$(SUBMAKE) own-checks || status=1; \
	exit $$status

# The views' sessions, side by side
VIEW_JOBS ?= 3

# The hold and port reports of the current release are kept in runs/
own-checks: $(FLOW_BUILD)/final.odb
	@status=0; \
	$(SUBMAKE) check-scan SCAN_DB=$(FLOW_BUILD)/final.odb || status=1; \
	$(SUBMAKE) check-scan-enable SCAN_DB=$(FLOW_BUILD)/final.odb || status=1; \
	$(SUBMAKE) gatesim-scan gatesim-reset GATE_NETLIST=$(FLOW_BUILD)/final.v || status=1; \
	$(SUBMAKE) report-clocks METRICS_SPEF=$(SIGNOFF_SPEF) || status=1; \
	$(SUBMAKE) report-cells METRICS_SPEF=$(SIGNOFF_SPEF) || status=1; \
	$(SUBMAKE) report-hold METRICS_SPEF=$(SIGNOFF_SPEF) HOLD_REPORT_DIR=runs/hold || status=1; \
	$(SUBMAKE) report-ports METRICS_SPEF=$(SIGNOFF_SPEF) PORTS_REPORT_DIR=runs/ports || status=1; \
	$(SUBMAKE) report-spares SPARE_DB=$(FLOW_BUILD)/final.odb || status=1; \
	$(SUBMAKE) report-coupling COUPLING_DB=$(FLOW_BUILD)/final.odb COUPLING_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef || status=1; \
	if [ $$status -ne 0 ]; then echo "OWN CHECKS FAIL"; else echo "OWN CHECKS PASS"; fi; \
	exit $$status
