# Unit testbenches of the link FIFO, the PHY ports and the CSR block (own checks, outside sign-off)

UNIT_BUILD ?= build/unit
UNIT_THREADS ?= 4
UNIT_CYCLES ?= 200000
UNIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
UNIT_VERILATOR := verilator --binary --timing -j $(UNIT_THREADS) --timescale 1ns/1ps \
  -Wno-SPECIFYIGN -Wno-INITIALDLY -Wno-ZERODLY mk/verilator_waivers.vlt

LINK_FIFO_SOURCES := rtl/link_fifo.sv rtl/link_fifo_clear.sv rtl/sync_bit.sv rtl/sync_reset.sv \
  rtl/clock_gate.sv rtl/sram_64x64_2clk.sv tb/models/fakeregfile_64x64.sv

# Write and read periods in ps, both orders and far apart
LINK_FIFO_RUNS := 1:1250:1280 2:1280:1250 3:1000:1700 4:1700:1000 5:1250:2500 6:3000:1250

.PHONY: unit unit-link-fifo unit-phy-ports unit-csr-axi

unit: unit-link-fifo unit-phy-ports unit-csr-axi

$(UNIT_BUILD)/link_fifo/Vlink_fifo_tb: tests/unit/link_fifo_tb.sv $(LINK_FIFO_SOURCES) mk/verilator_waivers.vlt
	@test -f $(UNIT_CELLS) || { echo "missing kit cell models $(UNIT_CELLS)"; exit 1; }
	@mkdir -p $(@D)
	$(UNIT_VERILATOR) --top-module link_fifo_tb -Mdir $(@D) tests/unit/link_fifo_tb.sv \
	  $(LINK_FIFO_SOURCES) -v $(UNIT_CELLS) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

unit-link-fifo: $(UNIT_BUILD)/link_fifo/Vlink_fifo_tb
	@set -e; for run in $(LINK_FIFO_RUNS); do \
	  set -- $$(echo $$run | tr ':' ' '); \
	  log=$(UNIT_BUILD)/link_fifo/run_$$1.log; \
	  $< +seed=$$1 +write_period=$$2 +read_period=$$3 +cycles=$(UNIT_CYCLES) > $$log 2>&1 || true; \
	  grep -E "^(ERROR|words|full rate)" $$log | head -8; \
	  grep -q "^PASS link_fifo_tb" $$log || { echo "link_fifo_tb failed, seed $$1, see $$log"; exit 1; }; \
	  echo "PASS link_fifo_tb seed $$1 write $$2 ps read $$3 ps"; \
	done

PHY_PORTS_SOURCES := rtl/phy_tx_port.sv rtl/phy_rx_port.sv $(LINK_FIFO_SOURCES)

$(UNIT_BUILD)/phy_ports/Vphy_ports_tb: tests/unit/phy_ports_tb.sv $(PHY_PORTS_SOURCES) mk/verilator_waivers.vlt
	@test -f $(UNIT_CELLS) || { echo "missing kit cell models $(UNIT_CELLS)"; exit 1; }
	@mkdir -p $(@D)
	$(UNIT_VERILATOR) --top-module phy_ports_tb -Mdir $(@D) tests/unit/phy_ports_tb.sv \
	  $(PHY_PORTS_SOURCES) -v $(UNIT_CELLS) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

unit-phy-ports: $(UNIT_BUILD)/phy_ports/Vphy_ports_tb
	@$< > $(UNIT_BUILD)/phy_ports/run.log 2>&1 || true
	@grep -E "^(ERROR|transmit|receive)" $(UNIT_BUILD)/phy_ports/run.log | head -8 || true
	@grep -q "^PASS phy_ports_tb" $(UNIT_BUILD)/phy_ports/run.log || { echo "phy_ports_tb failed, see $(UNIT_BUILD)/phy_ports/run.log"; exit 1; }
	@echo "PASS phy_ports_tb"

$(UNIT_BUILD)/csr_axi/Vcsr_axi_tb: tests/unit/csr_axi_tb.sv rtl/csr_axi.sv
	@mkdir -p $(@D)
	$(UNIT_VERILATOR) --top-module csr_axi_tb -Mdir $(@D) tests/unit/csr_axi_tb.sv \
	  rtl/csr_axi.sv > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

unit-csr-axi: $(UNIT_BUILD)/csr_axi/Vcsr_axi_tb
	@$< > $(UNIT_BUILD)/csr_axi/run.log 2>&1 || true
	@grep -E "^ERROR" $(UNIT_BUILD)/csr_axi/run.log | head -8 || true
	@grep -q "^PASS csr_axi_tb" $(UNIT_BUILD)/csr_axi/run.log || { echo "csr_axi_tb failed, see $(UNIT_BUILD)/csr_axi/run.log"; exit 1; }
	@echo "PASS csr_axi_tb"
