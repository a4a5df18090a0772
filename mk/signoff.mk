# Full sign-off: every stage to GDS, the sign-off command, then our own checks

SIGNOFF_JOBS ?= 8
SIGNOFF_OUT ?= build/signoff/bise_eru
SIGNOFF_SPEF ?= $(SIGNOFF_OUT)/parasitics/%.spef
# SIGNOFF_ARGS=--record writes this run's main figures to runs/signoff.csv,
# which the record check of later runs compares with
SIGNOFF_ARGS ?=

# The steps are called through SUBMAKE, not MAKE: make runs a recipe line
# that names MAKE even under -n, and 'make -n signoff' then ran sign-off
SUBMAKE = $(MAKE) --no-print-directory

.PHONY: signoff signoff-1.1 signoff-1.0 own-checks own-checks-1.1 own-checks-1.0

# Release 1.2, the current release: the patched RTL is synthesized, release
# 1.0's database is built, both ECOs run on it in turn, and release 1.2's own
# configuration is signed off.
# Every check runs after a miss, and the target fails at the end. Each report
# is its own make call: with two goals in one call, a failed skew report had
# stopped make before the cell report (release run, runs/flow_release.rst).
# Sign-off reads none of the views, and the views take its parasitics, so
# they are built after it.
signoff: $(INJECT_SYNTH_DIR)/synth.v $(INJECT_BUILD)/final.gds
	@status=0; \
	signoff run $(INJECT_SIGNOFF_CONFIG) --out $(INJECT_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee $(INJECT_BUILD)/logs/signoff.log || status=1; \
	$(SUBMAKE) -j $(VIEW_JOBS) views $(INJECT_VIEW_ARGS) || status=1; \
	$(SUBMAKE) -j $(VIEW_JOBS) check-views $(INJECT_VIEW_ARGS) || status=1; \
	$(SUBMAKE) own-checks || status=1; \
	$(SUBMAKE) inject-paths || status=1; \
	exit $$status

# Release 1.1 on its own configuration
signoff-1.1: $(ECO_BUILD)/final.gds
	@status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) --out $(ECO_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee $(ECO_BUILD)/logs/signoff.log || status=1; \
	$(SUBMAKE) -j $(VIEW_JOBS) views $(ECO_VIEW_ARGS) || status=1; \
	$(SUBMAKE) -j $(VIEW_JOBS) check-views $(ECO_VIEW_ARGS) || status=1; \
	$(SUBMAKE) own-checks-1.1 || status=1; \
	exit $$status

# The views' sessions, side by side
VIEW_JOBS ?= 3
INJECT_VIEW_ARGS = VIEW_DB_DIR=$(INJECT_BUILD) VIEW_DIR=$(INJECT_BUILD)/views VIEW_CHECK_DIR=$(INJECT_BUILD)/reports/views \
  SIGNOFF_OUT=$(INJECT_SIGNOFF_OUT) VIEW_SDC_func="$(ECO_SDC)"
ECO_VIEW_ARGS = VIEW_DB_DIR=$(ECO_BUILD) VIEW_DIR=$(ECO_BUILD)/views VIEW_CHECK_DIR=$(ECO_BUILD)/reports/views \
  SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) VIEW_SDC_func="$(ECO_SDC)"

# Release 1.0 on its own configuration
signoff-1.0: $(FLOW_BUILD)/final.gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee $(FLOW_BUILD)/logs/signoff.log || status=1; \
	$(SUBMAKE) -j $(VIEW_JOBS) views || status=1; \
	$(SUBMAKE) -j $(VIEW_JOBS) check-views || status=1; \
	$(SUBMAKE) own-checks-1.0 || status=1; \
	exit $$status

# Own checks of a final database: $(1) its folder, $(2) sign-off's
# parasitics, $(3) the reports' settings
define own_checks
@status=0; \
$(SUBMAKE) check-scan SCAN_DB=$(1)/final.odb || status=1; \
$(SUBMAKE) check-scan-enable SCAN_DB=$(1)/final.odb || status=1; \
$(SUBMAKE) gatesim-scan gatesim-reset GATE_NETLIST=$(1)/final.v || status=1; \
$(SUBMAKE) report-clocks METRICS_DB=$(1)/final.odb METRICS_SPEF=$(2) $(3) || status=1; \
$(SUBMAKE) report-cells METRICS_DB=$(1)/final.odb METRICS_SPEF=$(2) $(3) || status=1; \
$(SUBMAKE) report-hold METRICS_DB=$(1)/final.odb METRICS_SPEF=$(2) $(3) || status=1; \
$(SUBMAKE) report-ports METRICS_DB=$(1)/final.odb METRICS_SPEF=$(2) $(3) || status=1; \
if [ $$status -ne 0 ]; then echo "OWN CHECKS FAIL"; else echo "OWN CHECKS PASS"; fi; \
exit $$status
endef

# The current release's hold and port reports are the ones kept in runs/
own-checks: $(INJECT_BUILD)/final.odb
	$(call own_checks,$(INJECT_BUILD),$(INJECT_SPEF),METRICS_REPORT_DIR=$(INJECT_REPORT_DIR) \
	  METRICS_SDC_func="$(ECO_SDC)" HOLD_REPORT_DIR=runs/hold PORTS_REPORT_DIR=runs/ports)

own-checks-1.1: $(ECO_BUILD)/final.odb
	$(call own_checks,$(ECO_BUILD),$(ECO_SPEF),METRICS_REPORT_DIR=$(ECO_REPORT_DIR) METRICS_SDC_func="$(ECO_SDC)")

own-checks-1.0: $(FLOW_BUILD)/final.odb
	$(call own_checks,$(FLOW_BUILD),$(SIGNOFF_SPEF),)
