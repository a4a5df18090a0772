# Release 1.2: link error injection, an ECO on release 1.1's final database

INJECT_DIR := build/release_1_2
INJECT_SYNTH_DIR := $(INJECT_DIR)/synth
INJECT_DESIGN := eco/inject_design.json
INJECT_PATCHES := eco/inject_rtl.patch eco/inject_tb.patch
INJECT_SIGNOFF_CONFIG := signoff/bise_eru_1_2.toml
INJECT_SIGNOFF_OUT ?= build/signoff/bise_eru_1_2
INJECT_SPEF = $(INJECT_SIGNOFF_OUT)/parasitics/%.spef
INJECT_REPORT_DIR ?= build/metrics_1_2
INJECT_BUILD ?= build/eco_1_2

.PHONY: sources-1.2 synth-1.2 eco-1.2

sources-1.2: $(INJECT_DIR)/sources.done
synth-1.2: $(INJECT_SYNTH_DIR)/synth.v
eco-1.2: $(INJECT_BUILD)/final.gds

$(INJECT_DIR)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "$(STAMP_PARAMS_$*)"; sha256sum $(STAMP_INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Sources
# rtl/ and tb/ stay at release 1.0, so release 1.2 is a patched copy of both.
# A patch that needs fuzz fails as well, and a failed patch leaves no copy.
STAMP_INPUTS_inject_sources = $(shell find rtl tb -type f | LC_ALL=C sort) $(INJECT_PATCHES)

$(INJECT_DIR)/sources.done: $(INJECT_DIR)/stamps/inject_sources.sha
	@rm -f $@
	rm -rf $(INJECT_DIR)/rtl $(INJECT_DIR)/tb
	mkdir -p $(INJECT_DIR)
	cp -R rtl tb $(INJECT_DIR)/
	@for patch in $(INJECT_PATCHES); do \
	  echo "patch -p1 -d $(INJECT_DIR) < $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(INJECT_DIR) < $$patch || \
	    { echo "FAIL sources-1.2: $$patch does not apply to rtl/ and tb/"; rm -rf $(INJECT_DIR)/rtl $(INJECT_DIR)/tb; exit 1; }; \
	done
	@touch $@

# Synthesis of the patched RTL alone, with release 1.0's script and settings
# The stamp takes the patched RTL by content, so a change to the bench alone
# does not synthesize again.
INJECT_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(INJECT_DESIGN)"))["files"]))')
STAMP_PARAMS_inject_synth = $(SYNTH_PARAMS)
STAMP_INPUTS_inject_synth = flow/synth.tcl $(FLOW_COMMON) $(INJECT_DESIGN) $(INJECT_RTL)

$(INJECT_DIR)/stamps/inject_synth.sha: $(INJECT_DIR)/sources.done

$(INJECT_SYNTH_DIR)/synth.v: $(INJECT_DIR)/stamps/inject_synth.sha
	@rm -f $@
	set -o pipefail; mkdir -p $(INJECT_SYNTH_DIR)/logs $(INJECT_SYNTH_DIR)/reports; \
	  FLOW_BUILD=$(INJECT_SYNTH_DIR) DESIGN_JSON=$(INJECT_DESIGN) yosys -c flow/synth.tcl 2>&1 | \
	  tee $(INJECT_SYNTH_DIR)/logs/synth.log > /dev/null
	@grep -A3 "Chip area" $(INJECT_SYNTH_DIR)/reports/synth_stat.txt

# The ECO and the final stage, on a folder of their own
INJECT_LOG = set -o pipefail; mkdir -p $(INJECT_BUILD)/logs $(INJECT_BUILD)/reports;

STAMP_INPUTS_inject = eco/inject.tcl $(ECO_SDC) flow/eco_route.tcl flow/eco_route.py flow/ungated_liberty.tcl \
  flow/extract.tcl flow/filler.tcl $(FLOW_COMMON)
STAMP_INPUTS_inject_final = flow/final.tcl flow/report_stage.tcl $(FLOW_COMMON) $(FLOW_SDC)
STAMP_INPUTS_inject_gds = flow/gds.sh

$(INJECT_BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "$(STAMP_PARAMS_$*)"; sha256sum $(STAMP_INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The injection's cells placed and routed on release 1.1's database
# Release 1.1's sign-off parasitics give the paths before the edit; where the
# folder is missing, the script extracts its own. ECO_THREADS is fixed because
# the detailed router's result follows its thread count.
$(INJECT_BUILD)/inject.odb: $(ECO_BUILD)/final.odb $(INJECT_BUILD)/stamps/inject.sha
	@rm -f $@
	$(INJECT_LOG) ECO_BUILD=$(INJECT_BUILD) ECO_START=$(ECO_BUILD)/final.odb ECO_SDC="$(ECO_SDC)" \
	  FLOW_THREADS=$(ECO_THREADS) INJECT_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics \
	  $(OPENROAD) eco/inject.tcl 2>&1 | tee $(INJECT_BUILD)/logs/inject.log | \
	  { grep -E "ECO|Error|ERROR" || true; }
	@test -s $@

$(INJECT_BUILD)/final.odb: $(INJECT_BUILD)/inject.odb $(INJECT_BUILD)/stamps/inject_final.sha
	@rm -f $@
	$(INJECT_LOG) FLOW_BUILD=$(INJECT_BUILD) FINAL_INPUT=inject FLOW_THREADS=$(ECO_THREADS) $(OPENROAD) flow/final.tcl 2>&1 | \
	  tee $(INJECT_BUILD)/logs/final.log | tail -16

$(INJECT_BUILD)/final.gds: $(INJECT_BUILD)/final.odb $(INJECT_BUILD)/stamps/inject_gds.sha
	@rm -f $@
	$(INJECT_LOG) flow/gds.sh $(INJECT_BUILD) 2>&1 | tee $(INJECT_BUILD)/logs/gds.log | tail -5

# The ECO's endpoints at each corner, before the edit on release 1.1's
# database and after it on release 1.2's, each with sign-off's parasitics of
# that database by default
INJECT_PATHS_DB ?= $(INJECT_BUILD)/final.odb
INJECT_PATHS_SPEF ?= $(INJECT_SPEF)
INJECT_PATHS_DIR ?= $(INJECT_REPORT_DIR)/inject_after
.PHONY: inject-paths inject-paths-before
inject-paths:
	@mkdir -p $(INJECT_PATHS_DIR)/logs; \
	status=0; \
	for corner in SS TT FF; do \
	  spef='$(INJECT_PATHS_SPEF)'; \
	  $(INJECT_PATHS_ENV) DB=$(INJECT_PATHS_DB) SPEF=$${spef//%/$$corner} SDC="$(ECO_SDC)" CORNER=$$corner REPORT_DIR=$(INJECT_PATHS_DIR) \
	    LIBERTY_DIR=$(METRICS_LIBERTY_DIR) THREADS=$(METRICS_THREADS) \
	    $(OPENROAD) eco/report_inject.tcl > $(INJECT_PATHS_DIR)/logs/inject_$$corner.log 2>&1 || \
	    { status=1; echo "FAIL inject paths $$corner: see $(INJECT_PATHS_DIR)/logs/inject_$$corner.log"; }; \
	  tail -n 1 $(INJECT_PATHS_DIR)/logs/inject_$$corner.log; \
	done; \
	exit $$status

inject-paths-before:
	@$(SUBMAKE) inject-paths INJECT_PATHS_DB=$(ECO_BUILD)/final.odb INJECT_PATHS_SPEF=$(ECO_SPEF) \
	  INJECT_PATHS_DIR=$(INJECT_REPORT_DIR)/inject_before INJECT_PATHS_ENV=BEFORE_EDIT=1
