# Bise-ERU build and checks
SHELL := /bin/bash
export TMPDIR ?= /tmp

MATCH_WINDOW_DEPTH ?= 32
SIGNOFF_CONFIG := signoff/bise_eru.toml

.PHONY: all test mutants early signoff clean

all: place

# Sign-off groups run while working
test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/test

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf build/*
