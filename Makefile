# Bise-ERU build and checks
SHELL := /bin/bash
export TMPDIR ?= /tmp

MATCH_WINDOW_DEPTH ?= 16
SIGNOFF_CONFIG := signoff/bise_eru_2_0.toml

.PHONY: all test mutants ci-function early clean

all: signoff

# Sign-off groups run while working
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/test

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

# Landing checks
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j 8

early:
	@test -f build/flow/ci_legalized.odb || { echo "early: build/flow/ci_legalized.odb is missing, run make flow-ci first"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early build/flow/ci_legalized.odb --out build/signoff/early -j 8

include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf build/*
