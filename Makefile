# Bise-ERU build and checks
SHELL := /bin/bash
export TMPDIR ?= /tmp

MATCH_WINDOW_DEPTH ?= 16
SIGNOFF_CONFIG := signoff/bise_eru.toml

.PHONY: all test mutants ci-function early clean

all: signoff

# Sign-off groups run while working, on release 1.2's patched sources
test: sources-1.2
	signoff run $(INJECT_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/test

mutants: sources-1.2
	signoff run $(INJECT_SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

# Landing checks
# The function groups take release 1.2, and early sign-off takes release 1.0's
# flow through global placement, which the ECOs leave as it is.
ci-function: sources-1.2
	signoff run $(INJECT_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j 8

early:
	@test -f build/flow/ci_legalized.odb || { echo "early: build/flow/ci_legalized.odb is missing, run make flow-ci first"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early build/flow/ci_legalized.odb --out build/signoff/early -j 8

include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf build/*
