# Allier-BPF build
NUM_THREADS ?= 4
PHYS_REGS ?= 20
PYTHON ?= python3
SIGNOFF ?= signoff

export NUM_THREADS PHYS_REGS

.PHONY: all model-test cases bench-signoff ci-function ci-flow ci early signoff clean \
  scan-sim scan-sim-bad scan-sim-bad-si xcheck xcheck-bad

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

# scan shift simulation of the placed netlist; the -bad targets run it on broken copies and must fail
SCAN_NETLIST ?= build/place/bpf_core.place.v
SCAN_SIM_OUT ?= build/scan_sim

scan-sim: place
	$(PYTHON) scripts/scan_shift_sim.py $(SCAN_NETLIST) --out $(SCAN_SIM_OUT)

scan-sim-bad: place
	$(PYTHON) scripts/scan_shift_sim.py $(SCAN_NETLIST) --out $(SCAN_SIM_OUT)/swap_domains \
	  --edit tests/cases/scan_swap_domains.json

scan-sim-bad-si: place
	$(PYTHON) scripts/scan_shift_sim.py $(SCAN_NETLIST) --out $(SCAN_SIM_OUT)/si_reconnected \
	  --edit tests/cases/scan_si_reconnected.json

# four-state X check of the RTL outputs after reset; xcheck-bad holds one flop at X and must fail
XCHECK_OUT ?= build/xcheck

xcheck:
	$(PYTHON) scripts/xcheck.py --out $(XCHECK_OUT)

xcheck-bad:
	$(PYTHON) scripts/xcheck.py --out $(XCHECK_OUT)/x_flop --inject tests/cases/xcheck_x_flop.sv

ci: model-test ci-function early check-floorplan scan-sim

clean:
	rm -rf build/*
