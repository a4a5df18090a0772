# Release 1.1: the cfg_clk window ECO on release 1.0's final database

ECO_BUILD ?= build/eco
ECO_START := $(FLOW_BUILD)/final.odb
ECO_SDC := constraints/func.sdc eco/cfg_window.sdc
ECO_SIGNOFF_CONFIG := signoff/bise_eru_1_1.toml
ECO_SIGNOFF_OUT ?= build/signoff/bise_eru_1_1
ECO_SPEF = $(ECO_SIGNOFF_OUT)/parasitics/%.spef
ECO_LOG = set -o pipefail; mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports;
ECO_REPORT_DIR ?= build/metrics_1_1
# The detailed router's result follows its thread count, so the count is fixed
ECO_THREADS := 8

STAMP_INPUTS_window = eco/cfg_window.tcl $(ECO_SDC) flow/eco_route.tcl flow/eco_route.py flow/ungated_liberty.tcl \
  flow/extract.tcl flow/filler.tcl $(FLOW_COMMON)
STAMP_INPUTS_eco_final = flow/final.tcl flow/report_stage.tcl $(FLOW_COMMON) $(FLOW_SDC)
STAMP_INPUTS_eco_gds = flow/gds.sh

.PHONY: eco eco-pair

eco: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "$(STAMP_PARAMS_$*)"; sha256sum $(STAMP_INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Delay cells on the pair's hold paths, their nets routed
$(ECO_BUILD)/window.odb: $(ECO_START) $(ECO_BUILD)/stamps/window.sha
	@rm -f $@
	$(ECO_LOG) ECO_BUILD=$(ECO_BUILD) ECO_START=$(ECO_START) ECO_SDC="$(ECO_SDC)" FLOW_THREADS=$(ECO_THREADS) \
	  $(OPENROAD) eco/cfg_window.tcl 2>&1 | tee $(ECO_BUILD)/logs/window.log | \
	  { grep -E "Window ECO|ECO route:|Error|ERROR" || true; }
	@test -s $@

# The final stage and the stream of release 1.0, on the ECO's folder
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/window.odb $(ECO_BUILD)/stamps/eco_final.sha
	@rm -f $@
	$(ECO_LOG) FLOW_BUILD=$(ECO_BUILD) FINAL_INPUT=window FLOW_THREADS=$(ECO_THREADS) $(OPENROAD) flow/final.tcl 2>&1 | \
	  tee $(ECO_BUILD)/logs/final.log | tail -16

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb $(ECO_BUILD)/stamps/eco_gds.sha
	@rm -f $@
	$(ECO_LOG) flow/gds.sh $(ECO_BUILD) 2>&1 | tee $(ECO_BUILD)/logs/gds.log | tail -5

# The pair's paths at each corner, on sign-off's parasitics of a database
# (release 1.0's by default). Hold endpoints are listed within 40 ps, and
# within 200 ps at SS, so that the endpoints that limit hold at FF show their
# setup slack at SS too.
PAIR_DB ?= $(FLOW_BUILD)/final.odb
PAIR_SPEF ?= $(SIGNOFF_OUT)/parasitics/%.spef
PAIR_REPORT_DIR ?= $(ECO_REPORT_DIR)/pair
eco-pair:
	@mkdir -p $(PAIR_REPORT_DIR)/logs; \
	status=0; \
	for corner in SS TT FF; do \
	  spef='$(PAIR_SPEF)'; \
	  hold_limit=40; [ $$corner = SS ] && hold_limit=200; \
	  DB=$(PAIR_DB) SPEF=$${spef//%/$$corner} SDC="$(ECO_SDC)" CORNER=$$corner REPORT_DIR=$(PAIR_REPORT_DIR) \
	    LIMIT=40 HOLD_LIMIT=$$hold_limit \
	    LIBERTY_DIR=$(METRICS_LIBERTY_DIR) THREADS=$(METRICS_THREADS) \
	    $(OPENROAD) eco/report_pair.tcl > $(PAIR_REPORT_DIR)/logs/pair_$$corner.log 2>&1 || \
	    { status=1; echo "FAIL pair $$corner: the script stopped, see $(PAIR_REPORT_DIR)/logs/pair_$$corner.log"; }; \
	done; \
	exit $$status
