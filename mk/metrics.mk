# Own layout metrics: clock trees, hold per corner and mode, cell shares

METRICS_DB ?= $(FLOW_BUILD)/final.odb
METRICS_START_DB ?= $(FLOW_BUILD)/floorplan.odb
# Parasitics per corner, with % standing for the corner (for example build/signoff/bise_eru/parasitics/%.spef).
# Left empty, the scripts estimate them from placement and say so.
METRICS_SPEF ?=
METRICS_REPORT_DIR ?= build/metrics
HOLD_REPORT_DIR ?= $(METRICS_REPORT_DIR)/hold
PORTS_REPORT_DIR ?= $(METRICS_REPORT_DIR)
# Sequential Liberty copies that the hold report writes and reads
METRICS_LIBERTY_DIR ?= $(METRICS_REPORT_DIR)/liberty
METRICS_CORNERS ?= SS TT FF
METRICS_MODES ?= func shift
METRICS_THREADS ?= 4
# Each mode's SDC files; left empty, the mode's own file in constraints/
METRICS_SDC_func ?=
METRICS_SDC_shift ?=

.PHONY: metrics report-clocks report-hold report-cells report-ports

metrics: report-clocks report-hold report-cells

# One openroad session per corner and mode. Every run goes ahead after a miss,
# and the target fails at the end. A run that stops without a FAIL line is a
# failure too.
# $(1) script, $(2) name, $(3) report folder
define metrics_runs
@mkdir -p $(METRICS_REPORT_DIR)/logs $(3); \
test -f $(METRICS_DB) || { echo "FAIL $(2): $(METRICS_DB) is missing"; exit 1; }; \
status=0; \
for corner in $(METRICS_CORNERS); do \
  for mode in $(METRICS_MODES); do \
    log=$(METRICS_REPORT_DIR)/logs/$(2)_$${mode}_$${corner}.log; \
    spef='$(METRICS_SPEF)'; \
    case $$mode in func) sdc='$(METRICS_SDC_func)';; shift) sdc='$(METRICS_SDC_shift)';; *) sdc=;; esac; \
    DB=$(METRICS_DB) SPEF=$${spef//%/$$corner} SDC="$$sdc" MODE=$$mode CORNER=$$corner REPORT_DIR=$(3) THREADS=$(METRICS_THREADS) \
      LIBERTY_DIR=$(METRICS_LIBERTY_DIR) \
      $(OPENROAD) $(1) > $$log 2>&1; \
    result=$$?; \
    grep -E "^(PASS|FAIL|NOTE)" $$log; \
    if [ $$result -ne 0 ]; then \
      status=1; \
      grep -q "^FAIL" $$log || { echo "FAIL $(2) $$mode $$corner: the script stopped, see $$log"; tail -1 $$log; }; \
    fi; \
  done; \
done; \
exit $$status
endef

report-clocks:
	$(call metrics_runs,scripts/report_clocks.tcl,clocks,$(METRICS_REPORT_DIR))

report-hold:
	$(call metrics_runs,scripts/report_hold.tcl,hold,$(HOLD_REPORT_DIR))

# Setup and hold margin per port group and across mc_clk and cfg_clk (func),
# and at the chain ports (shift), for the integration notes
report-ports:
	$(call metrics_runs,scripts/report_ports.tcl,ports,$(PORTS_REPORT_DIR))

report-cells:
	@mkdir -p $(METRICS_REPORT_DIR)/logs; \
	log=$(METRICS_REPORT_DIR)/logs/cells.log; \
	DB=$(METRICS_DB) START_DB=$(METRICS_START_DB) REPORT_DIR=$(METRICS_REPORT_DIR) \
	  $(OPENROAD) scripts/report_cells.tcl > $$log 2>&1; \
	result=$$?; \
	grep -E "^(PASS|FAIL|NOTE)" $$log; \
	if [ $$result -ne 0 ]; then \
	  grep -q "^FAIL" $$log || { echo "FAIL cells: the script stopped, see $$log"; tail -1 $$log; }; \
	  exit 1; \
	fi

# The paths between cfg_clk and mc_clk at each corner, with the window, on
# sign-off's parasitics. Hold endpoints are listed within 40 ps, and within
# 200 ps at SS, so that the endpoints that limit hold at FF show their setup
# slack at SS too.
PAIR_REPORT_DIR ?= $(METRICS_REPORT_DIR)/pair
.PHONY: report-pair
report-pair:
	@mkdir -p $(PAIR_REPORT_DIR)/logs; \
	status=0; \
	for corner in SS TT FF; do \
	  spef='$(METRICS_SPEF)'; \
	  hold_limit=40; [ $$corner = SS ] && hold_limit=200; \
	  DB=$(METRICS_DB) SPEF=$${spef//%/$$corner} SDC="$(FLOW_SDC)" CORNER=$$corner REPORT_DIR=$(PAIR_REPORT_DIR) \
	    LIMIT=40 HOLD_LIMIT=$$hold_limit \
	    LIBERTY_DIR=$(METRICS_LIBERTY_DIR) THREADS=$(METRICS_THREADS) \
	    $(OPENROAD) scripts/report_pair.tcl > $(PAIR_REPORT_DIR)/logs/pair_$$corner.log 2>&1 || \
	    { status=1; echo "FAIL pair $$corner: the script stopped, see $(PAIR_REPORT_DIR)/logs/pair_$$corner.log"; }; \
	done; \
	exit $$status
