# Testbench build and runs in Verilator, with the files and runs that design.json lists
BENCH_DIR ?= build/bench
BENCH_JOBS ?= 4
BENCH_PERIOD := 1.25

design_list = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
BENCH_RTL := $(call design_list,d["files"])
BENCH_TB := $(call design_list,d["bench"]["files"])
BENCH_MODELS := $(sort $(wildcard tb/models/*.sv)) tb/bise_eru_cells.sv

.PHONY: bench bench-build

bench-build: $(BENCH_DIR)/obj/bise_eru_tb

$(BENCH_DIR)/obj/bise_eru_tb: $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS) design.json mk/bench.mk
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --assert -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module bise_eru_tb -Mdir $(BENCH_DIR)/obj -o bise_eru_tb \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 || \
	  { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# Every run in parallel, each passing only when its last line of its own is BENCH PASS
bench: bench-build
	@rm -f $(BENCH_DIR)/test_*.log
	@python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' | \
	  xargs -P $(BENCH_JOBS) -I {} sh -c 'name=$$(echo "{}" | tr -d "+" | tr " =" ",_"); \
	    start=$$(date +%s.%N); \
	    $(BENCH_DIR)/obj/bise_eru_tb {} +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	    end=$$(date +%s.%N); \
	    verdict=$$(grep -v "^- " $(BENCH_DIR)/$$name.log | tail -1); \
	    awk -v n="$$name" -v s="$$start" -v e="$$end" -v v="$$verdict" "BEGIN { printf \"%-28s %6.2f s  %s\\n\", n, e - s, v }"'
	@fails=0; for log in $(BENCH_DIR)/test_*.log; do \
	  last=$$(grep -v "^- " $$log | tail -1); \
	  if [ "$$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then fails=$$((fails + 1)); fi; \
	done; \
	grep -h "^FIGURE" $(BENCH_DIR)/test_*.log; \
	if [ $$fails -ne 0 ]; then echo "$$fails bench runs failed"; exit 1; fi
