# Allier-BPF build
NUM_THREADS ?= 4
PHYS_REGS ?= 20
PYTHON ?= python3
SIGNOFF ?= signoff

export NUM_THREADS PHYS_REGS

.PHONY: all model-test cases bench-signoff ci-function ci-flow ci early signoff clean

all: place

# reference model and test inputs
model-test:
	$(PYTHON) -m unittest discover -s model

cases:
	$(PYTHON) tests/gen_cases.py

# function checks on the sources
ci-function:
	$(SIGNOFF) run signoff/bpf_core.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

include flow/flow.mk

# flow through global placement and the early sign-off run on the placed database
early: place
	$(SIGNOFF) run signoff/bpf_core.toml --early build/place/bpf_core.place.odb --out build/signoff/early

ci: model-test ci-function early check-floorplan

clean:
	rm -rf build/*
