# Implementation flow: synthesis to placement-stage repair

FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8
# Routing and the routed ECO, where the detailed router takes most of the
# time; the results repeat exactly at a fixed count
ROUTE_THREADS ?= 12
# The routed ECO's first two steps route their own changes only when this is 1;
# by default the last step routes them all (flow/eco.tcl)
ECO_ROUTE_EVERY_STEP ?= 0
FLOW_SDC ?= constraints/func.sdc
DESIGN_JSON ?= design.json
SYNTH_FRONTEND ?= slang
SYNTH_SLANG_ARGS ?=
SYNTH_PERIOD_PS ?= 1250
MATCH_WINDOW_DEPTH ?= 16

export FLOW_BUILD FLOW_THREADS FLOW_SDC DESIGN_JSON SYNTH_FRONTEND SYNTH_SLANG_ARGS SYNTH_PERIOD_PS MATCH_WINDOW_DEPTH

FLOW_COMMON := flow/settings.tcl flow/floorplan_size.tcl flow/libraries.tcl
FLOW_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
OPENROAD := openroad -no_init -exit
FLOW_LOG = set -o pipefail; mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports;

.PHONY: synth floorplan pdn global_place place cts cts_repair route eco_clock eco_shift eco_setup eco eco_setup_wired eco_slew final gds views flow-ci flow-checks check-floorplan flow-image flow-clean FORCE

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
global_place: $(FLOW_BUILD)/global_place.odb
place: $(FLOW_BUILD)/place.odb
cts: $(FLOW_BUILD)/cts.odb
cts_repair: $(FLOW_BUILD)/cts_repair.odb
route: $(FLOW_BUILD)/route.odb
eco_clock: $(FLOW_BUILD)/eco_clock.odb
eco_shift: $(FLOW_BUILD)/eco_shift.odb
eco_setup: $(FLOW_BUILD)/eco_setup.odb
eco: $(FLOW_BUILD)/eco.odb
eco_setup_wired: $(FLOW_BUILD)/eco_setup_wired.odb
eco_slew: $(FLOW_BUILD)/eco_slew.odb
final: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds

# Stage inputs
# A checkout is laid anew each session while build/ is kept, so a stage
# reruns when the content of its inputs changes, not their dates. Each stamp
# is rewritten only when its checksum list differs.
SYNTH_PARAMS = MATCH_WINDOW_DEPTH=$(MATCH_WINDOW_DEPTH) SYNTH_FRONTEND=$(SYNTH_FRONTEND) SYNTH_SLANG_ARGS=$(SYNTH_SLANG_ARGS) SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS)
STAMP_PARAMS_synth = $(SYNTH_PARAMS)
STAMP_INPUTS_synth = flow/synth.tcl $(FLOW_COMMON) $(DESIGN_JSON) $(FLOW_SOURCES)
STAMP_INPUTS_floorplan = flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/spares.tcl $(FLOW_COMMON)
STAMP_INPUTS_pdn = flow/pdn.tcl $(FLOW_COMMON)
STAMP_INPUTS_global_place = flow/global_place.tcl $(FLOW_COMMON) $(FLOW_SDC)
STAMP_INPUTS_place = flow/place.tcl flow/spares.tcl flow/scan_ties.tcl flow/report_place.tcl $(FLOW_COMMON) $(FLOW_SDC)
STAMP_INPUTS_cts = flow/cts.tcl flow/clock_procs.tcl flow/clock_rule.tcl $(FLOW_COMMON) $(FLOW_SDC)
STAMP_INPUTS_cts_repair = flow/cts_repair.tcl flow/report_stage.tcl flow/sram_hold.sdc $(FLOW_COMMON) $(FLOW_SDC)
STAMP_INPUTS_route = flow/route.tcl flow/filler.tcl $(FLOW_COMMON) $(FLOW_SDC)
STAMP_PARAMS_eco_shift = ECO_ROUTE=$(ECO_ROUTE_EVERY_STEP)
STAMP_PARAMS_eco_setup = ECO_ROUTE=$(ECO_ROUTE_EVERY_STEP)
STAMP_INPUTS_eco_clock = flow/eco.tcl flow/clock_eco.tcl flow/eco_route.tcl flow/eco_route.py flow/ungated_liberty.tcl flow/extract.tcl flow/filler.tcl flow/sram_hold.sdc scripts/report_coupling.tcl scripts/report_coupling.py $(FLOW_COMMON) $(FLOW_SDC)
STAMP_INPUTS_eco_shift = flow/eco.tcl flow/eco_route.tcl flow/eco_route.py flow/ungated_liberty.tcl flow/extract.tcl flow/filler.tcl flow/sram_hold.sdc scripts/report_coupling.tcl scripts/report_coupling.py $(FLOW_COMMON) constraints/shift.sdc
STAMP_INPUTS_eco_setup = flow/eco.tcl flow/eco_route.tcl flow/eco_route.py flow/ungated_liberty.tcl flow/extract.tcl flow/filler.tcl flow/sram_hold.sdc scripts/report_coupling.tcl scripts/report_coupling.py $(FLOW_COMMON) $(FLOW_SDC)
STAMP_INPUTS_eco = flow/eco.tcl flow/eco_route.tcl flow/eco_route.py flow/ungated_liberty.tcl flow/extract.tcl flow/filler.tcl flow/sram_hold.sdc scripts/report_coupling.tcl scripts/report_coupling.py $(FLOW_COMMON) $(FLOW_SDC)
STAMP_INPUTS_eco_setup_wired = flow/eco.tcl flow/eco_route.tcl flow/eco_route.py flow/ungated_liberty.tcl flow/extract.tcl flow/filler.tcl flow/sram_hold.sdc scripts/report_coupling.tcl scripts/report_coupling.py $(FLOW_COMMON) $(FLOW_SDC)
STAMP_INPUTS_eco_slew = flow/eco.tcl flow/eco_route.tcl flow/eco_route.py flow/ungated_liberty.tcl flow/extract.tcl flow/filler.tcl flow/sram_hold.sdc scripts/report_coupling.tcl scripts/report_coupling.py $(FLOW_COMMON) $(FLOW_SDC)
STAMP_INPUTS_final = flow/final.tcl flow/report_stage.tcl $(FLOW_COMMON) $(FLOW_SDC)
STAMP_INPUTS_gds = flow/gds.sh

$(FLOW_BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "$(STAMP_PARAMS_$*)"; sha256sum $(STAMP_INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A stage removes its old database first, so a failed run never leaves one behind
$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/stamps/synth.sha
	@rm -f $@
	$(FLOW_LOG) yosys -c flow/synth.tcl 2>&1 | tee $(FLOW_BUILD)/logs/synth.log > /dev/null
	@grep -A3 "Chip area" $(FLOW_BUILD)/reports/synth_stat.txt

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth.v $(FLOW_BUILD)/stamps/floorplan.sha
	@rm -f $@
	$(FLOW_LOG) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/logs/floorplan.log | \
	  { grep -E "Scan swap|tie cells|utilization|Error|ERROR" || true; }

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/stamps/pdn.sha
	@rm -f $@
	$(FLOW_LOG) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(FLOW_BUILD)/logs/pdn.log | { grep -E "Error|ERROR" || true; }

$(FLOW_BUILD)/global_place.odb: $(FLOW_BUILD)/pdn.odb $(FLOW_BUILD)/stamps/global_place.sha
	@rm -f $@
	$(FLOW_LOG) $(OPENROAD) flow/global_place.tcl 2>&1 | tee $(FLOW_BUILD)/logs/global_place.log | \
	  { grep -E "Error|ERROR|GPL-1002" || true; }

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/global_place.odb $(FLOW_BUILD)/stamps/place.sha
	@rm -f $@
	$(FLOW_LOG) $(OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW_BUILD)/logs/place.log | tail -12

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/scan.odb $(FLOW_BUILD)/stamps/cts.sha
	@rm -f $@
	$(FLOW_LOG) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW_BUILD)/logs/cts.log | \
	  { grep -E "^(Clock tree|Insertion)|Error|ERROR" || true; }

$(FLOW_BUILD)/cts_repair.odb: $(FLOW_BUILD)/cts.odb $(FLOW_BUILD)/stamps/cts_repair.sha
	@rm -f $@
	$(FLOW_LOG) $(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(FLOW_BUILD)/logs/cts_repair.log | tail -16

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/cts_repair.odb $(FLOW_BUILD)/stamps/route.sha
	@rm -f $@
	$(FLOW_LOG) FLOW_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/route.tcl 2>&1 | tee $(FLOW_BUILD)/logs/route.log | \
	  { grep -E "GRT-0096|DRT-0199|violations|Error|ERROR" || true; }

# Routed ECO: the clock trees first, routed, then shift-mode hold, then func
$(FLOW_BUILD)/eco_clock.odb: $(FLOW_BUILD)/route.odb $(FLOW_BUILD)/stamps/eco_clock.sha
	@rm -f $@
	$(FLOW_LOG) FLOW_THREADS=$(ROUTE_THREADS) ECO_ROUTE=1 ECO_MODE=clock ECO_INPUT=route ECO_OUTPUT=eco_clock $(OPENROAD) flow/eco.tcl 2>&1 | \
	  tee $(FLOW_BUILD)/logs/eco_clock.log | { grep -E "Clock ECO|ECO route:|violations|Error|ERROR" || true; }

$(FLOW_BUILD)/eco_shift.odb: $(FLOW_BUILD)/eco_clock.odb $(FLOW_BUILD)/stamps/eco_shift.sha
	@rm -f $@
	$(FLOW_LOG) FLOW_THREADS=$(ROUTE_THREADS) ECO_ROUTE=$(ECO_ROUTE_EVERY_STEP) ECO_MODE=shift ECO_INPUT=eco_clock ECO_OUTPUT=eco_shift $(OPENROAD) flow/eco.tcl 2>&1 | \
	  tee $(FLOW_BUILD)/logs/eco_shift.log | { grep -E "RSZ-00(32|46)|violations|Error|ERROR" || true; }

$(FLOW_BUILD)/eco_setup.odb: $(FLOW_BUILD)/eco_shift.odb $(FLOW_BUILD)/stamps/eco_setup.sha
	@rm -f $@
	$(FLOW_LOG) FLOW_THREADS=$(ROUTE_THREADS) ECO_ROUTE=$(ECO_ROUTE_EVERY_STEP) ECO_MODE=setup ECO_INPUT=eco_shift ECO_OUTPUT=eco_setup $(OPENROAD) flow/eco.tcl 2>&1 | \
	  tee $(FLOW_BUILD)/logs/eco_setup.log | { grep -E "RSZ-00(32|46|94)|ECO:|Error|ERROR" || true; }

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco_setup.odb $(FLOW_BUILD)/stamps/eco.sha
	@rm -f $@
	$(FLOW_LOG) FLOW_THREADS=$(ROUTE_THREADS) ECO_ROUTE=1 ECO_MODE=hold ECO_INPUT=eco_setup ECO_OUTPUT=eco $(OPENROAD) flow/eco.tcl 2>&1 | \
	  tee $(FLOW_BUILD)/logs/eco.log | { grep -E "RSZ-00(32|46)|violations|Error|ERROR" || true; }

# Setup again on the hold step's wires: the setup step judged the nets that
# it changed without their wires, and the hold step routed them. On the build
# of 9a0db84's RTL the step before read +6.2 ps and the routed result -36.4 ps
# at SS, 24 endpoints, behind a repair buffer on a net of 64 loads
# (runs/flow_build_2_0_held.rst)
$(FLOW_BUILD)/eco_setup_wired.odb: $(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/stamps/eco_setup_wired.sha
	@rm -f $@
	$(FLOW_LOG) FLOW_THREADS=$(ROUTE_THREADS) ECO_ROUTE=1 ECO_MODE=setup_wired ECO_INPUT=eco ECO_OUTPUT=eco_setup_wired $(OPENROAD) flow/eco.tcl 2>&1 | \
	  tee $(FLOW_BUILD)/logs/eco_setup_wired.log | { grep -E "RSZ-00(32|46|94)|ECO:|ECO route|violations|Error|ERROR" || true; }

# Slew and hold again on the wires of the steps before: each step before it
# judged the nets that an earlier step changed without their wires
# (flow/eco.tcl)
$(FLOW_BUILD)/eco_slew.odb: $(FLOW_BUILD)/eco_setup_wired.odb $(FLOW_BUILD)/stamps/eco_slew.sha
	@rm -f $@
	$(FLOW_LOG) FLOW_THREADS=$(ROUTE_THREADS) ECO_ROUTE=1 ECO_MODE=slew ECO_INPUT=eco_setup_wired ECO_OUTPUT=eco_slew $(OPENROAD) flow/eco.tcl 2>&1 | \
	  tee $(FLOW_BUILD)/logs/eco_slew.log | { grep -E "RSZ-00(32|33|34|38|39|46)|ECO:|ECO route|violations|Error|ERROR" || true; }

# The final stage takes the routed ECO's last step. FINAL_INPUT=route takes
# the routed database without the ECO (the release run and the routed tree
# of 1173701, whose ECO router stopped on DRT-1231 and then rerouted the
# whole design).
FINAL_INPUT ?= eco_slew
export FINAL_INPUT
STAMP_PARAMS_final = FINAL_INPUT=$(FINAL_INPUT)

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/$(FINAL_INPUT).odb $(FLOW_BUILD)/stamps/final.sha
	@rm -f $@
	$(FLOW_LOG) $(OPENROAD) flow/final.tcl 2>&1 | tee $(FLOW_BUILD)/logs/final.log | tail -16

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/stamps/gds.sha
	@rm -f $@
	$(FLOW_LOG) flow/gds.sh $(FLOW_BUILD) 2>&1 | tee $(FLOW_BUILD)/logs/gds.log | tail -5

# CI: through global placement, then the flow's own checks
flow-ci: global_place flow-checks

flow-checks: $(FLOW_BUILD)/global_place.odb
	@$(FLOW_LOG) status=0; \
	$(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(FLOW_BUILD)/logs/ci_checks.log | grep -E "^(CHECK|FAIL|PASS)" || status=1; \
	PLACED_DB=$(FLOW_BUILD)/ci_legalized.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | \
	  tee $(FLOW_BUILD)/logs/check_floorplan.log | grep -E "^(CHECK|FAIL|PASS)" || status=1; \
	exit $$status

# The floorplan checks on the repaired placement
check-floorplan: $(FLOW_BUILD)/place.odb
	@$(FLOW_LOG) PLACED_DB=$(FLOW_BUILD)/place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | \
	  tee $(FLOW_BUILD)/logs/check_floorplan_place.log | grep -E "^(CHECK|FAIL|PASS)"

flow-image: $(FLOW_BUILD)/place.odb
	$$PYTHON_EXE flow/image.py $(FLOW_BUILD)/place.def $(FLOW_BUILD)/place.png

flow-clean:
	rm -rf $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/synth.* $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
