# Scan chain stitching, the chain check and the scan enable check

SCAN_DB ?= $(FLOW_BUILD)/scan.odb

.PHONY: scan check-scan check-scan-enable

scan: $(FLOW_BUILD)/scan.odb

STAMP_INPUTS_scan = flow/scan_stitch.tcl $(FLOW_COMMON) $(FLOW_SDC)

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/stamps/scan.sha
	@rm -f $@
	$(FLOW_LOG) $(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(FLOW_BUILD)/logs/scan.log | \
	  { grep -E "^(Scan order|worst slack|tns)|Error|ERROR" || true; }

check-scan: $(SCAN_DB)
	@$(FLOW_LOG) SCAN_DB=$(SCAN_DB) $(OPENROAD) scripts/check_scan.tcl 2>&1 | \
	  tee $(FLOW_BUILD)/logs/check_scan.log | grep -E "^(FAIL|PASS)|^ *[0-9]+ +[0-9]+ +[0-9]+ |^chain|Error"

check-scan-enable: $(SCAN_DB)
	@$(FLOW_LOG) SCAN_DB=$(SCAN_DB) $(OPENROAD) scripts/check_scan_enable.tcl 2>&1 | \
	  tee $(FLOW_BUILD)/logs/check_scan_enable.log | grep -E "^(FAIL|PASS|NOTE)|Error"
