# Own gate-level simulations: scan shift through every chain, four-state reset

GATE_NETLIST ?= build/flow/final.v
GATESIM_BUILD ?= build/gatesim
GATESIM_SEED ?= 1
GATESIM_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATESIM_KIT_FILES := $(wildcard $(GATESIM_KIT)/asap7sc7p5t_*_RVT_TT_*.v)
GATESIM_MACROS := $(sort $(wildcard tb/models/*.sv))
GATESIM_IVERILOG := iverilog -g2012 -Wno-timescale
GATESIM_CELLS := $(GATESIM_BUILD)/cells/stamp

.PHONY: gatesim-scan gatesim-reset gatesim-cells FORCE

gatesim-cells: $(GATESIM_CELLS)

# Cell models in three Vt flavours
# The kit ships RVT models only, so the LVT and SLVT copies are the same
# models under the other suffixes. Flop and latch outputs get 10 ps, so that a
# flop behind a deeper clock tree or a clock gate never takes its neighbour's
# new value in a zero-delay run. The kit has no model of the two physical
# cells written last, so they get empty modules.
$(GATESIM_CELLS): $(GATESIM_KIT_FILES) mk/gatesim.mk
	@test -n "$(GATESIM_KIT_FILES)" || { echo "FAIL gatesim: no kit cell models in $(GATESIM_KIT)"; exit 1; }
	@rm -rf $(@D) && mkdir -p $(@D)
	@for vt in R L SL; do \
	  for file in $(GATESIM_KIT_FILES) $(GATESIM_KIT)/empty.v; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	        -e 's/^\(\s*\)buf (Q\(N\?\), int_fwire_IQ\(N\?\));/\1buf #(0.01) (Q\2, int_fwire_IQ\3);/' \
	        $$file > $(@D)/$${vt}_$$(basename $$file); \
	  done; \
	  printf '// Written by mk/gatesim.mk\nmodule TAPCELL_WITH_FILLER_ASAP7_75t_%s;\nendmodule\nmodule DECAPx2b_ASAP7_75t_%s;\nendmodule\n' \
	    $$vt $$vt > $(@D)/$${vt}_physical.v; \
	done
	@test $$(grep -l "buf #(0.01)" $(@D)/*SEQ*.v | wc -l) -eq 3 || { echo "FAIL gatesim: flop output delay not applied"; exit 1; }
	@touch $@

$(GATESIM_BUILD)/netlist.stamp: FORCE
	@test -f $(GATE_NETLIST) || { echo "FAIL gatesim: netlist $(GATE_NETLIST) is missing"; exit 1; }
	@mkdir -p $(@D)
	@{ realpath $(GATE_NETLIST); sha256sum < $(GATE_NETLIST); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Scan shift in Icarus, on the chain table traced from the netlist
$(GATESIM_BUILD)/scan/scan_chains.txt: $(GATESIM_BUILD)/netlist.stamp scripts/scan_chains.py
	@mkdir -p $(@D)
	@rm -f $@
	set -o pipefail; python3 scripts/scan_chains.py $(GATE_NETLIST) --out $@ | tee $(@D)/trace.log

$(GATESIM_BUILD)/scan/scan_shift.vvp: tb/gate/scan_shift_tb.sv $(GATESIM_MACROS) $(GATESIM_CELLS) $(GATESIM_BUILD)/netlist.stamp
	@mkdir -p $(@D)
	@rm -f $@
	@start=$$(date +%s); \
	$(GATESIM_IVERILOG) -s scan_shift_tb -o $@ tb/gate/scan_shift_tb.sv $(GATE_NETLIST) \
	  $(GATESIM_MACROS) $(GATESIM_BUILD)/cells/*.v > $(@D)/build.log 2>&1 || \
	  { grep -v "^.*sorry: ifnone" $(@D)/build.log | tail -20; echo "FAIL gatesim-scan: build failed"; exit 1; }; \
	echo "scan_shift_tb built in $$(( $$(date +%s) - start )) s"

gatesim-scan: $(GATESIM_BUILD)/scan/scan_chains.txt $(GATESIM_BUILD)/scan/scan_shift.vvp
	@start=$$(date +%s); \
	vvp -n $(GATESIM_BUILD)/scan/scan_shift.vvp +chains=$(GATESIM_BUILD)/scan/scan_chains.txt \
	  +seed=$(GATESIM_SEED) > $(GATESIM_BUILD)/scan/run.log 2>&1; \
	status=$$?; \
	grep -E "^(ERROR|chain|FAIL|PASS| +[0-9])" $(GATESIM_BUILD)/scan/run.log; \
	echo "scan_shift_tb ran in $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || ! grep -q "^PASS scan_shift_tb" $(GATESIM_BUILD)/scan/run.log; then \
	  echo "FAIL gatesim-scan: see $(GATESIM_BUILD)/scan/run.log"; exit 1; \
	fi

# Four-state reset in Icarus
$(GATESIM_BUILD)/reset/reset_x.vvp: tb/gate/reset_x_tb.sv $(GATESIM_MACROS) $(GATESIM_CELLS) $(GATESIM_BUILD)/netlist.stamp
	@mkdir -p $(@D)
	@rm -f $@
	@start=$$(date +%s); \
	$(GATESIM_IVERILOG) -s reset_x_tb -o $@ tb/gate/reset_x_tb.sv $(GATE_NETLIST) \
	  $(GATESIM_MACROS) $(GATESIM_BUILD)/cells/*.v > $(@D)/build.log 2>&1 || \
	  { grep -v "^.*sorry: ifnone" $(@D)/build.log | tail -20; echo "FAIL gatesim-reset: build failed"; exit 1; }; \
	echo "reset_x_tb built in $$(( $$(date +%s) - start )) s"

gatesim-reset: $(GATESIM_BUILD)/reset/reset_x.vvp
	@start=$$(date +%s); \
	vvp -n $(GATESIM_BUILD)/reset/reset_x.vvp +seed=$(GATESIM_SEED) > $(GATESIM_BUILD)/reset/run.log 2>&1; \
	status=$$?; \
	grep -E "^(ERROR|reset|FAIL|PASS)" $(GATESIM_BUILD)/reset/run.log | head -40; \
	echo "reset_x_tb ran in $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || ! grep -q "^PASS reset_x_tb" $(GATESIM_BUILD)/reset/run.log; then \
	  echo "FAIL gatesim-reset: see $(GATESIM_BUILD)/reset/run.log"; exit 1; \
	fi
