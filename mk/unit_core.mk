# Smoke test and lint of the core RTL, outside sign-off

CORE_BUILD ?= build/core
CORE_THREADS ?= 4
CORE_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CORE_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_64x64.sv tests/unit/core_cell_models.sv

.PHONY: unit-core unit-core-lint

unit-core: $(CORE_BUILD)/smoke/core_smoke_tb
	$< > $(CORE_BUILD)/smoke/run.log 2>&1; tail -4 $(CORE_BUILD)/smoke/run.log
	@grep -q "^SMOKE PASS" $(CORE_BUILD)/smoke/run.log

$(CORE_BUILD)/smoke/core_smoke_tb: design.json $(CORE_SOURCES) $(CORE_MODELS) tests/unit/core_smoke_tb.sv
	@mkdir -p $(@D)
	verilator --binary --timing --assert --timescale 1ns/1ps -j $(CORE_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module core_smoke_tb --Mdir $(@D)/obj -o ../core_smoke_tb \
	  $(CORE_MODELS) $(CORE_SOURCES) tests/unit/core_smoke_tb.sv > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; false)

# Lint of the RTL alone; the log keeps every warning for review
unit-core-lint:
	@mkdir -p $(CORE_BUILD)
	verilator --lint-only -Wall -Wno-fatal --top-module bise_eru $(CORE_MODELS) $(CORE_SOURCES) > $(CORE_BUILD)/lint.log 2>&1 || (cat $(CORE_BUILD)/lint.log; false)
	@grep -E "^%(Warning|Error)" $(CORE_BUILD)/lint.log || echo "no warnings"
