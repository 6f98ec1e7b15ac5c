# veb: RTL to GDS for the bridge lookup block
SHELL := /bin/bash
BUILD ?= build/veb
THREADS ?= 8
SIGNOFF_CONFIG := signoff/veb.toml
export TMPDIR := /tmp

.PHONY: all bench ci-function model early signoff clean

all: place

# function checks of the RTL and its testbench
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-function

# constraints and taps of the placed design, every mode and corner
early: $(BUILD)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_place.odb --out build/signoff-early

# protocol model, outside CI
model:
	$(MAKE) -C model/murphi

-include flow/flow.mk
-include scripts/checks.mk
-include scripts/figures.mk
