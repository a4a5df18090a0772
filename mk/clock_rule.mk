# Changed-net router against the clock nets' spacing rule (own check, outside sign-off)

CLOCK_RULE_INPUT ?= $(FLOW_BUILD)/route.odb
CLOCK_RULE_BUILD ?= build/clock_rule
CLOCK_RULE_THREADS ?= 4

.PHONY: check-clock-rule-counterexample

# A new net is routed beside the scan_clk branch into the mc_clk root mux (or,
# where that branch has no straight wire on a rule layer, beside the rule net
# with the longest one):
# once with the branch on the default rule, where the router's check must
# fail, and once with the branch held on its rule, where the router must
# keep away and the check pass
check-clock-rule-counterexample:
	@test -f $(CLOCK_RULE_INPUT) || { echo "check-clock-rule-counterexample: $(CLOCK_RULE_INPUT) is missing, run make route first"; exit 1; }
	@rm -rf $(CLOCK_RULE_BUILD) && mkdir -p $(CLOCK_RULE_BUILD)
	@set -o pipefail; CLOCK_RULE_INPUT=$(CLOCK_RULE_INPUT) CLOCK_RULE_BUILD=$(CLOCK_RULE_BUILD) FLOW_THREADS=$(CLOCK_RULE_THREADS) \
	  $(OPENROAD) tests/cases/clock_rule_case.tcl 2>&1 | tee $(CLOCK_RULE_BUILD)/case.log | \
	  grep -E "^(Clock rule case|ECO route: (rule spacing|ERROR))|Error" || \
	  { echo "check-clock-rule-counterexample: FAIL, see $(CLOCK_RULE_BUILD)/case.log"; exit 1; }
	@grep -q "^Clock rule case: routed with the branch on its rule, the check passes" $(CLOCK_RULE_BUILD)/case.log || \
	  { echo "check-clock-rule-counterexample: FAIL, see $(CLOCK_RULE_BUILD)/case.log"; exit 1; }
	@echo "check-clock-rule-counterexample: PASS"

# Wire of the rule's nets by layer (a report: it fails only when it cannot be
# made, on a missing database, no rule net or a rule net without wires)
RULE_LAYERS_DB ?= $(FLOW_BUILD)/route.odb
RULE_LAYERS_REPORT ?= build/metrics/rule_layers.txt

.PHONY: report-rule-layers
report-rule-layers:
	@mkdir -p $(dir $(RULE_LAYERS_REPORT))
	@set -o pipefail; openroad -python -exit scripts/report_rule_layers.py $(RULE_LAYERS_DB) $(RULE_LAYERS_REPORT) 2>&1 | \
	  grep -E "^(rule layers|FAIL)"
