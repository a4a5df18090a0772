# Hand-off views and their check against the block

# The views are taken from a database folder (final.odb, .gds, .v and .lef)
# and from sign-off's extraction. Pointed at a folder other than the flow's,
# make only reads the files there and never runs a stage of the flow.
VIEW_DB_DIR ?= $(FLOW_BUILD)
VIEW_DIR ?= $(FLOW_BUILD)/views
VIEW_WORK_DIR ?= $(VIEW_DIR)_work
VIEW_THREADS ?= 4
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
# The SDC files of each mode, read in this order
VIEW_SDC_func ?= constraints/func.sdc
VIEW_SDC_shift ?= constraints/shift.sdc
# Sign-off's own extraction, one SPEF a corner
SIGNOFF_OUT ?= build/signoff/bise_eru_2_0
VIEW_SPEF = $(SIGNOFF_OUT)/parasitics/$(1).spef
VIEW_SDC_FILES = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(mode)_$(corner).sdc))
VIEW_FILES = $(addprefix $(VIEW_DIR)/,bise_eru.gds bise_eru.lef bise_eru.v) $(VIEW_SDC_FILES) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/bise_eru_$(corner).lib $(VIEW_DIR)/bise_eru_$(corner).spef)
VIEW_LOG = set -o pipefail; mkdir -p $(VIEW_DIR) $(VIEW_WORK_DIR)/logs;

.PHONY: views check-views check-views-counterexample check-views-pins-counterexample

views: $(VIEW_FILES)

# Layout, abstract and netlist, as the final stage wrote them
$(VIEW_DIR)/bise_eru.gds: $(VIEW_DB_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/bise_eru.lef $(VIEW_DIR)/bise_eru.v: $(VIEW_DIR)/bise_eru.%: $(VIEW_DB_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(VIEW_DB_DIR)/final.$* $@

# Constraints, one view a mode and corner
# Each port budget names the register nearest its clock's mean arrival, which
# differs between corners, so every corner has its own view.
VIEW_SDC_INPUTS = $(VIEW_DB_DIR)/final.odb flow/sdc_view.tcl flow/ungated_liberty.tcl $(FLOW_COMMON)

define sdc_view
	@rm -f $@
	$(VIEW_LOG) VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SDC_FILES="$(VIEW_SDC_$(1))" VIEW_SDC=$@ \
	  VIEW_DB=$(VIEW_DB_DIR)/final.odb VIEW_SPEF=$(call VIEW_SPEF,$(2)) VIEW_LIBERTY_DIR=$(VIEW_WORK_DIR)/liberty \
	  FLOW_THREADS=$(VIEW_THREADS) $(OPENROAD) flow/sdc_view.tcl 2>&1 | \
	  tee $(VIEW_WORK_DIR)/logs/sdc_$(1)_$(2).log | { grep -E "^NOTE|Error|ERROR" || true; }
	@test -s $@
endef

$(VIEW_DIR)/func_%.sdc: $(VIEW_SDC_INPUTS) $(call VIEW_SPEF,%) $(VIEW_SDC_func)
	$(call sdc_view,func,$*)

$(VIEW_DIR)/shift_%.sdc: $(VIEW_SDC_INPUTS) $(call VIEW_SPEF,%) $(VIEW_SDC_shift)
	$(call sdc_view,shift,$*)

# Parasitics
$(VIEW_DIR)/bise_eru_%.spef: $(call VIEW_SPEF,%)
	@mkdir -p $(@D)
	cp $< $@

# Liberty, one session a corner on that corner's sign-off parasitics
$(VIEW_DIR)/bise_eru_%.lib: $(VIEW_DB_DIR)/final.odb $(call VIEW_SPEF,%) flow/views.tcl $(VIEW_SDC_func)
	@rm -f $@
	$(VIEW_LOG) VIEW_CORNER=$* VIEW_DB=$(VIEW_DB_DIR)/final.odb VIEW_SPEF=$(call VIEW_SPEF,$*) VIEW_SDC_FILES="$(VIEW_SDC_func)" \
	  VIEW_LIB=$@ FLOW_THREADS=$(VIEW_THREADS) $(OPENROAD) flow/views.tcl 2>&1 | \
	  tee $(VIEW_WORK_DIR)/logs/liberty_$*.log | { grep -E "Error|ERROR" || true; }
	@test -s $@

$(call VIEW_SPEF,%):
	@echo "views: $@ is missing; the views take sign-off's parasitics, so sign-off must run first (make signoff)"
	@exit 1

# Views against the block
# Each file of facts comes from an OpenROAD session of its own, and
# check_views.py compares them with the views and with each other. A session
# that stops leaves no facts, which the comparison reports as a failure.
# Sessions run side by side under make -j.
VIEW_CHECK_DIR ?= $(FLOW_BUILD)/reports/views
# Modes whose SDC view is read on the sequential Liberty without the clock
# gates' conditional arcs, as in the integration notes
VIEW_UNGATED_MODES ?= shift
# Release 1.2's outline and pins, which the LEF view must equal
VIEW_PIN_TABLE ?= tests/cases/release_1_2_pins.tsv
VIEW_CHECK_FACTS = database abstract netlist $(addprefix timing_,$(VIEW_CORNERS)) \
  $(foreach side,block view,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),sdc_$(side)_$(mode)_$(corner))))
VIEW_CHECK_ENV = VIEW_DB_DIR=$(VIEW_DB_DIR) SPEF_PATTERN=$(call VIEW_SPEF,%) THREADS=$(VIEW_THREADS) \
  VIEW_SDC_func="$(VIEW_SDC_func)" VIEW_SDC_shift="$(VIEW_SDC_shift)" VIEW_UNGATED_MODES="$(VIEW_UNGATED_MODES)"

# $(1) facts name, $(2) facts folder, $(3) views folder
view_facts = mkdir -p $(2); rm -f $(2)/$(1).tsv; \
  $(VIEW_CHECK_ENV) VIEW_DIR=$(3) CHECK_DIR=$(2) CHECK_FACTS=$(1) \
  $(OPENROAD) scripts/check_views.tcl > $(2)/$(1).log 2>&1 || \
  { echo "FAIL $(1) facts: the session stopped, see $(2)/$(1).log"; tail -3 $(2)/$(1).log; rm -f $(2)/$(1).tsv; }

$(VIEW_CHECK_DIR)/%.tsv: FORCE
	@$(call view_facts,$*,$(VIEW_CHECK_DIR),$(VIEW_DIR))

check-views: $(addprefix $(VIEW_CHECK_DIR)/,$(addsuffix .tsv,$(VIEW_CHECK_FACTS)))
	@set -o pipefail; \
	$$PYTHON_EXE scripts/check_views.py --views $(VIEW_DIR) --facts $(VIEW_CHECK_DIR) \
	  --corners "$(VIEW_CORNERS)" --modes "$(VIEW_MODES)" --table $(VIEW_CHECK_DIR)/earliest_clock_to_output.txt \
	  --pin-table $(VIEW_PIN_TABLE) \
	  2>&1 | tee $(VIEW_CHECK_DIR)/check_views.txt

# The SDC comparison seen failing
# The func view at SS without the output budgets of tx_* must fail, and the
# failure must name that port group. The target fails if the comparison passes.
VIEW_COUNTER_DIR = $(VIEW_CHECK_DIR)/counterexample

check-views-counterexample:
	@mkdir -p $(VIEW_COUNTER_DIR)/views
	@test -s $(VIEW_DIR)/func_SS.sdc || { echo "FAIL counterexample: $(VIEW_DIR)/func_SS.sdc is missing, run make views first"; exit 1; }
	@grep -v '^set_output_delay .*\[get_ports {tx_' $(VIEW_DIR)/func_SS.sdc > $(VIEW_COUNTER_DIR)/views/func_SS.sdc; \
	dropped=$$(( $$(wc -l < $(VIEW_DIR)/func_SS.sdc) - $$(wc -l < $(VIEW_COUNTER_DIR)/views/func_SS.sdc) )); \
	echo "counterexample: $$dropped set_output_delay lines of tx_* left out of func_SS.sdc"; \
	test $$dropped -gt 0 || { echo "FAIL counterexample: no tx_* output delay found to leave out"; exit 1; }
	@ln -sf $(abspath $(VIEW_DIR))/bise_eru.v $(abspath $(VIEW_DIR))/bise_eru_SS.spef $(VIEW_COUNTER_DIR)/views/
	@{ $(call view_facts,sdc_block_func_SS,$(VIEW_COUNTER_DIR),$(VIEW_DIR)); } & \
	{ $(call view_facts,sdc_view_func_SS,$(VIEW_COUNTER_DIR),$(VIEW_COUNTER_DIR)/views); } & \
	wait
	@set -o pipefail; status=0; \
	$$PYTHON_EXE scripts/check_views.py --views $(VIEW_COUNTER_DIR)/views --facts $(VIEW_COUNTER_DIR) \
	  --corners SS --modes func --only sdc 2>&1 | tee $(VIEW_COUNTER_DIR)/check_views.txt || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^FAIL sdc func SS tx_\* out" $(VIEW_COUNTER_DIR)/check_views.txt; then \
	  echo "FAILS AS EXPECTED check-views: the func view at SS without the tx_* output budgets"; \
	else \
	  echo "FAIL counterexample: the comparison did not fail on tx_* out (status $$status)"; exit 1; \
	fi

# The pin table comparison seen failing
# One pin of a copy of the LEF view moves by one track along its edge, and the
# comparison must fail and name that pin. The target fails if it passes.
VIEW_PINS_COUNTER_DIR = $(VIEW_CHECK_DIR)/pins_counterexample
VIEW_MOVED_PIN ?= mc_clk
VIEW_PIN_STEP ?= 0.048

check-views-pins-counterexample:
	@mkdir -p $(VIEW_PINS_COUNTER_DIR)/views
	@test -s $(VIEW_DIR)/bise_eru.lef || { echo "FAIL pins counterexample: $(VIEW_DIR)/bise_eru.lef is missing, run make views first"; exit 1; }
	@awk -v pin='$(VIEW_MOVED_PIN)' -v step=$(VIEW_PIN_STEP) -v CONVFMT=%.4f ' \
	  $$1 == "SIZE" { width = $$2 } \
	  $$1 == "PIN" { inside = ($$2 == pin) } \
	  inside && $$1 == "RECT" && !moved { \
	    if ($$2 == 0 || $$4 == width) { $$3 += step; $$5 += step } else { $$2 += step; $$4 += step } \
	    moved = 1; print "counterexample: " pin " moved to " $$0 > "/dev/stderr" } \
	  { print } \
	  END { exit !moved }' $(VIEW_DIR)/bise_eru.lef > $(VIEW_PINS_COUNTER_DIR)/views/bise_eru.lef || \
	  { echo "FAIL pins counterexample: no rectangle of $(VIEW_MOVED_PIN) found to move"; exit 1; }
	@set -o pipefail; status=0; \
	$$PYTHON_EXE scripts/check_views.py --views $(VIEW_PINS_COUNTER_DIR)/views --only pins --pin-table $(VIEW_PIN_TABLE) \
	  2>&1 | tee $(VIEW_PINS_COUNTER_DIR)/check_views.txt || status=$$?; \
	if [ $$status -eq 1 ] && grep -F "FAIL lef pin table" $(VIEW_PINS_COUNTER_DIR)/check_views.txt | \
	  grep -qF ", first $(VIEW_MOVED_PIN) ("; then \
	  echo "FAILS AS EXPECTED check-views: the LEF view with $(VIEW_MOVED_PIN) moved by $(VIEW_PIN_STEP) um"; \
	else \
	  echo "FAIL pins counterexample: the comparison did not fail on $(VIEW_MOVED_PIN) (status $$status)"; exit 1; \
	fi
