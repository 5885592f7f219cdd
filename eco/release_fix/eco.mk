# Release fix, release 1.3: an ECO on the signed-off database of release 1.2
#
# Everything lies under build/release_fix, so that no file of the base or fault-verdict builds is written: the
# copy of the design with both patches (design/, with its own build folder for synthesis), the layout ECO (eco/) and
# its final views (final/).
RF = build/release_fix
# The layout ECO runs alone at the end of make signoff. The count is part of its stamp.
RF_ECO_THREADS ?= 14
RF_PATCH = eco/release_fix/release_fix.patch

.PHONY: rf-design rf-synth rf-function

rf-design: $(RF)/design.json
rf-synth: $(RF)/design/build/synth/bpf_core.synth.v

# the function checks of the patched copy, as CI runs them
rf-function: $(RF)/design.json
	$(SIGNOFF) run signoff/bpf_core_release_fix.toml --only lock,design,bench --out build/signoff/rf_function

# copy with the fault-verdict patch and then the release fix, and its cases
$(RF)/design.sha: FORCE
	$(STAMP) $@ eco/fault_verdict/copy_design.py $(FV_PATCH) $(RF_PATCH) $(FV_SOURCES)

$(RF)/design.json: $(RF)/design.sha
	$(PYTHON) eco/fault_verdict/copy_design.py $(FV_PATCH) $(RF_PATCH) --out $(RF)

$(RF)/synth.sha: FORCE $(RF)/design.json build/platform/platform.tcl
	$(STAMP) $@ flow/synth.tcl flow/abc.script flow/cells/clock_gate.v flow/cells/clock_gate_map.v scripts/cell_count.py \
	  build/platform/platform.tcl $(RF)/design.sha --var PHYS_REGS=$(PHYS_REGS)

$(RF)/design/build/synth/bpf_core.synth.v: $(RF)/synth.sha
	$(call copy_synth,$(RF))

# The layout ECO: the gates spliced into a copy of release 1.2's final database, hold buffers for the SRAM checks,
# and every net but those on critical paths routed again, then a Vt swap on the extracted database. The final stage
# runs on its database with outputs under $(RF).
RF_ECO = $(RF)/eco
RF_FINAL = $(RF)/design/build/final
RF_START = $(FV_FINAL)/bpf_core.odb
RF_START_SPEF = $(FV_FINAL)/bpf_core.spef

.PHONY: rf-eco rf-final

rf-eco: $(RF_ECO)/bpf_core.eco_routed.odb
rf-final: $(RF_FINAL)/bpf_core.odb

# The stamp listing before the splice reads the fault-verdict copy's stamps too, so its synthesis comes first.
$(RF_ECO)/splice.sha: FORCE $(RF_START) build/platform/platform.tcl $(FV)/design/build/synth/bpf_core.synth.v
	$(STAMP) $@ eco/release_fix/splice.py $(RF_START) build/platform/platform.tcl

$(RF_ECO)/bpf_core.spliced.odb: $(RF_ECO)/splice.sha
	mkdir -p $(RF_ECO)
	$(PYTHON) eco/fault_verdict/base_stamps.py list $(RF_ECO)/stamps_before.txt --with-fault-verdict
	RF_DB=$(RF_START) RF_OUT=$(RF_ECO) \
	  RF_LIBS="$$(sed -n 's/^set platform(lib,slow) {\(.*\)}/\1/p' build/platform/platform.tcl)" \
	  openroad -no_splash -exit -python eco/release_fix/splice.py > $(RF_ECO)/splice.log 2>&1 \
	  || (tail -20 $(RF_ECO)/splice.log; exit 1)

$(RF_ECO)/inputs.sha: FORCE $(RF_ECO)/bpf_core.spliced.odb
	$(STAMP) $@ flow/corners.tcl eco/release_fix/eco.tcl constraints/bpf_core.flow.sdc \
	  constraints/bpf_core.func.sdc constraints/bpf_core.macro_checks.sdc $(RF_ECO)/bpf_core.spliced.odb \
	  $(RF_START_SPEF) --var RF_ECO_THREADS=$(RF_ECO_THREADS)

$(RF_ECO)/bpf_core.eco_routed.odb: $(RF_ECO)/inputs.sha
	@$(call keep_log,$(RF_ECO)/eco.log)
	NUM_THREADS=$(RF_ECO_THREADS) $(OPENROAD) eco/release_fix/eco.tcl > $(RF_ECO)/eco.log 2>&1 \
	  || (tail -20 $(RF_ECO)/eco.log; exit 1)
	@$(call keep_log,$(RF_ECO)/extract.log)
	EXTRACT_DB=$(RF_ECO)/bpf_core.eco_routed.odb EXTRACT_SPEF=$(RF_ECO)/bpf_core.eco_routed.spef $(OPENROAD) \
	  flow/extract.tcl > $(RF_ECO)/extract.log 2>&1 || (tail -20 $(RF_ECO)/extract.log; exit 1)

# Since the ECO routes again all but the critical nets, the routed database gets the fault-verdict ECO's setup
# repair by Vt swap on extracted parasitics, without the useful-skew swaps of clock buffers.
$(RF_ECO)/vt.sha: FORCE $(RF_ECO)/bpf_core.eco_routed.odb
	$(STAMP) $@ flow/corners.tcl flow/eco_vt.tcl flow/eco_vt_apply.tcl constraints/bpf_core.func.sdc \
	  constraints/bpf_core.flow.sdc eco/fault_verdict/frozen_swaps.py $(RF_ECO)/bpf_core.eco_routed.odb \
	  $(RF_ECO)/bpf_core.eco_routed.spef

$(RF_ECO)/bpf_core.eco.odb: $(RF_ECO)/vt.sha
	mkdir -p $(RF_ECO)/vt
	@$(call keep_log,$(RF_ECO)/eco_vt.log)
	ECO_VT_DB=$(RF_ECO)/bpf_core.eco_routed.odb ECO_VT_SPEF=$(RF_ECO)/bpf_core.eco_routed.spef ECO_VT_OUT=$(RF_ECO)/vt \
	  $(OPENROAD) flow/eco_vt.tcl > $(RF_ECO)/eco_vt.log 2>&1 || (tail -20 $(RF_ECO)/eco_vt.log; exit 1)
	$(PYTHON) eco/fault_verdict/frozen_swaps.py $(RF_ECO)/vt/vt_swaps.txt --out $(RF_ECO)/vt_swaps.txt \
	  > $(RF_ECO)/frozen_swaps.txt
	@$(call keep_log,$(RF_ECO)/eco_vt_apply.log)
	ECO_VT_DB=$(RF_ECO)/bpf_core.eco_routed.odb ECO_VT_OUT=$(RF_ECO) \
	  $(OPENROAD) flow/eco_vt_apply.tcl > $(RF_ECO)/eco_vt_apply.log 2>&1 || (tail -20 $(RF_ECO)/eco_vt_apply.log; exit 1)

$(RF)/final.sha: FORCE $(RF_ECO)/bpf_core.eco.odb
	$(STAMP) $@ flow/corners.tcl flow/final.tcl flow/stream.py constraints/bpf_core.func.sdc \
	  constraints/bpf_core.shift.sdc $(RF_ECO)/bpf_core.eco.odb

$(RF_FINAL)/bpf_core.odb: $(RF)/final.sha
	$(call copy_final,$(RF),$(RF_ECO)/bpf_core.eco.odb,'^release_fix_eco_')

$(RF_FINAL)/bpf_core.v $(RF_FINAL)/bpf_core.pwr.v $(RF_FINAL)/bpf_core.gds $(RF_FINAL)/bpf_core.spef: $(RF_FINAL)/bpf_core.odb

# hand-off views and own checks of release 1.3, from the ECO's final database
RF_VIEWS_ARGS = VIEWS_DB=$(RF_FINAL)/bpf_core.odb VIEWS_SPEF=$(RF_FINAL)/bpf_core.spef VIEWS_GDS=$(RF_FINAL)/bpf_core.gds \
  VIEWS_NETLIST=$(RF_FINAL)/bpf_core.v VIEWS_PWR_NETLIST=$(RF_FINAL)/bpf_core.pwr.v VIEWS_OUT=$(RF)/views \
  VIEWS_WORK=$(RF)/views-work VIEWS_EXTRA_SDC=constraints/bpf_core.macro_checks.sdc

.PHONY: rf-views rf-own-checks

rf-views: rf-final
	$(MAKE) views $(RF_VIEWS_ARGS)

# every part runs, and the target fails if any fails
rf-own-checks: rf-final
	mkdir -p $(RF)/layout_checks
	status=0; \
	$(PYTHON) eco/fault_verdict/base_stamps.py check $(RF_ECO)/stamps_before.txt --with-fault-verdict \
	  --out $(RF)/layout_checks/stamps.txt || status=1; \
	$(MAKE) xcheck XCHECK_NETLIST=$(RF_FINAL)/bpf_core.v XCHECK_OUT=$(RF)/xcheck \
	  XCHECK_BENCH=$(RF)/design/tb/xcheck_tb.sv || status=1; \
	$(MAKE) scan-sim SCAN_NETLIST=$(RF_FINAL)/bpf_core.v SCAN_SIM_OUT=$(RF)/scan_sim || status=1; \
	$(MAKE) -k check-layout LAYOUT_DB=$(RF_FINAL)/bpf_core.odb LAYOUT_SPEF=$(RF_FINAL)/bpf_core.spef \
	  LAYOUT_GDS=$(RF_FINAL)/bpf_core.gds LAYOUT_OUT=$(RF)/layout_checks VT_MIX_OUT=$(RF)/layout_checks/vt_mix.txt \
	  VT_MIX_VIEWS="$(RF)/design/build/synth/bpf_core.synth.v $(RF_ECO)/bpf_core.spliced.odb \
	  $(RF_ECO)/bpf_core.eco_routed.odb $(RF_ECO)/bpf_core.eco.odb $(RF_FINAL)/bpf_core.odb $(RF_FINAL)/bpf_core.gds" \
	  || status=1; \
	exit $$status
