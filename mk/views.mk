# Hand-off views and their check against the block

VIEW_DIR = $(FLOW_BUILD)/views
VIEW_CORNERS := SS TT FF
# Sign-off's own extraction, one SPEF a corner
SIGNOFF_OUT ?= build/signoff/bise_eru
VIEW_SPEF = $(SIGNOFF_OUT)/parasitics/$(1).spef
VIEW_FILES = $(addprefix $(VIEW_DIR)/,bise_eru.gds bise_eru.lef bise_eru.v func.sdc shift.sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/bise_eru_$(corner).lib $(VIEW_DIR)/bise_eru_$(corner).spef)

.PHONY: views check-views

# To take the views of a finished build elsewhere without remaking its stages:
#   make views FLOW_BUILD=DIR SIGNOFF_OUT=DIR -o DIR/final.odb -o DIR/final.gds
views: $(VIEW_FILES)

# Layout, abstract and netlist, as the final stage wrote them
$(VIEW_DIR)/bise_eru.gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/bise_eru.lef $(VIEW_DIR)/bise_eru.v: $(VIEW_DIR)/bise_eru.%: $(FLOW_BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/final.$* $@

# Constraints of both modes
$(VIEW_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Parasitics
$(VIEW_DIR)/bise_eru_%.spef: $(call VIEW_SPEF,%)
	@mkdir -p $(@D)
	cp $< $@

# Liberty, one session a corner on that corner's sign-off parasitics
$(VIEW_DIR)/bise_eru_%.lib: $(FLOW_BUILD)/final.odb $(call VIEW_SPEF,%) flow/views.tcl $(FLOW_SDC)
	@rm -f $@
	$(FLOW_LOG) VIEW_CORNER=$* VIEW_SPEF=$(call VIEW_SPEF,$*) VIEW_LIB=$@ $(OPENROAD) flow/views.tcl 2>&1 | \
	  tee $(FLOW_BUILD)/logs/views_$*.log | { grep -E "Error|ERROR" || true; }
	@test -s $@

$(call VIEW_SPEF,%):
	@echo "views: $@ is missing; the views take sign-off's parasitics, so sign-off must run first (make signoff)"
	@exit 1

# Views against the block
# The database, abstract, netlist and timing facts each come from an OpenROAD
# session of their own, and check_views.py compares them with the views.
VIEW_CHECK_DIR = $(FLOW_BUILD)/reports/views
VIEW_CHECK_THREADS ?= 3

check-views:
	@$(FLOW_LOG) mkdir -p $(VIEW_CHECK_DIR); \
	status=0; \
	for part in database abstract netlist; do \
	  VIEW_DIR=$(VIEW_DIR) FLOW_BUILD=$(FLOW_BUILD) CHECK_DIR=$(VIEW_CHECK_DIR) CHECK_PART=$$part \
	    $(OPENROAD) scripts/check_views.tcl > $(VIEW_CHECK_DIR)/$$part.log 2>&1 || \
	    { status=1; echo "FAIL $$part facts: the session stopped, see $(VIEW_CHECK_DIR)/$$part.log"; tail -3 $(VIEW_CHECK_DIR)/$$part.log; }; \
	done; \
	for corner in $(VIEW_CORNERS); do \
	  VIEW_DIR=$(VIEW_DIR) FLOW_BUILD=$(FLOW_BUILD) CHECK_DIR=$(VIEW_CHECK_DIR) CHECK_PART=timing CORNER=$$corner \
	    SPEF=$(call VIEW_SPEF,$$corner) SDC=$(FLOW_SDC) THREADS=$(VIEW_CHECK_THREADS) \
	    $(OPENROAD) scripts/check_views.tcl > $(VIEW_CHECK_DIR)/timing_$$corner.log 2>&1 || \
	    { status=1; echo "FAIL timing facts $$corner: the session stopped, see $(VIEW_CHECK_DIR)/timing_$$corner.log"; tail -3 $(VIEW_CHECK_DIR)/timing_$$corner.log; }; \
	done; \
	$$PYTHON_EXE scripts/check_views.py --views $(VIEW_DIR) --facts $(VIEW_CHECK_DIR) --corners "$(VIEW_CORNERS)" \
	  2>&1 | tee $(VIEW_CHECK_DIR)/check_views.txt || status=1; \
	exit $$status
