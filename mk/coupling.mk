# Clock-net coupling on a routed database

COUPLING_DB ?= $(FLOW_BUILD)/final.odb
COUPLING_CORNER ?= SS
COUPLING_SPEF ?= build/signoff/bise_eru_2_0/parasitics/$(COUPLING_CORNER).spef
COUPLING_REPORT ?= build/metrics/coupling_$(COUPLING_CORNER).txt
COUPLING_THREADS ?= 4

.PHONY: report-coupling

# The report's own FAIL line names a missing database or SPEF, a clock net
# that the SPEF lacks and a SPEF line that it cannot read. An openroad run that
# stops without one is a failure too.
report-coupling:
	@mkdir -p $(dir $(COUPLING_REPORT))
	@log=$(basename $(COUPLING_REPORT)).log; \
	DB=$(COUPLING_DB) SPEF=$(COUPLING_SPEF) CORNER=$(COUPLING_CORNER) REPORT=$(COUPLING_REPORT) \
	  THREADS=$(COUPLING_THREADS) $(OPENROAD) scripts/report_coupling.tcl > $$log 2>&1; \
	status=$$?; \
	grep -E "^(FAIL|coupling )" $$log; \
	if [ $$status -ne 0 ] || [ ! -s $(COUPLING_REPORT) ]; then \
	  grep -q "^FAIL" $$log || echo "FAIL coupling $(COUPLING_CORNER): openroad stopped, see $$log"; \
	  exit 1; \
	fi
