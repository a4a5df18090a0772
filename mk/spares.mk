# Spare cell report

SPARE_DB ?= $(FLOW_BUILD)/place.odb

.PHONY: report-spares

report-spares: $(SPARE_DB)
	@$(FLOW_LOG) SPARE_DB=$(SPARE_DB) $(OPENROAD) scripts/report_spares.tcl 2>&1 | \
	  tee $(FLOW_BUILD)/logs/report_spares.log | grep -E "^(FAIL|PASS|NOTE)|^Report|Error"
