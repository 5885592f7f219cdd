# Fault-verdict change, release 1.2: an ECO on the signed-off database of release 1.1
#
# Everything lies under build/fault_verdict, so that no file of the base build is written: the patched copy of the
# design (design/, with its own build folder for synthesis), the layout ECO (eco/) and its final views (final/).
# The base stages stay as they are, and make rebuilds release 1.1's database with the same stamps.
FV = build/fault_verdict
# The layout ECO runs alone at the end of make signoff, so its detailed route takes 14 of the 15 cores. The count is
# part of its stamp, and its result repeats only at the same count.
FV_ECO_THREADS ?= 14
FV_PATCH = eco/fault_verdict/fault_verdict.patch
FV_SOURCES = $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py tests/gen_cases.py tests/cases/* sim/macros/*)) design.json

.PHONY: fv-design fv-synth fv-function

fv-design: $(FV)/design.json
fv-synth: $(FV)/design/build/synth/bpf_core.synth.v

# the function checks of the patched copy, as CI runs them
fv-function: $(FV)/design.json
	$(SIGNOFF) run signoff/bpf_core_fault_verdict.toml --only lock,design,bench --out build/signoff/fv_function

# patched copy and its cases
$(FV)/design.sha: FORCE
	$(STAMP) $@ eco/fault_verdict/copy_design.py $(FV_PATCH) $(FV_SOURCES)

$(FV)/design.json: $(FV)/design.sha
	$(PYTHON) eco/fault_verdict/copy_design.py $(FV_PATCH) --out $(FV)

# The copy's synthesis runs the base script in the copy's own folder, with the flow files and the platform linked
# in by absolute path, and writes only under $(FV)/design/build.
$(FV)/synth.sha: FORCE $(FV)/design.json build/platform/platform.tcl
	$(STAMP) $@ flow/synth.tcl flow/abc.script flow/cells/clock_gate.v flow/cells/clock_gate_map.v scripts/cell_count.py \
	  build/platform/platform.tcl $(FV)/design.sha --var PHYS_REGS=$(PHYS_REGS)

# synthesis of a patched copy in folder $(1)
define copy_synth
	mkdir -p $(1)/design/build/synth
	ln -sfn $(CURDIR)/flow $(1)/design/flow
	ln -sfn $(CURDIR)/build/platform $(1)/design/build/platform
	@$(call keep_log,$(1)/design/build/synth/synth.log)
	cd $(1)/design && RTL_FILES="$$($(PYTHON) $(CURDIR)/scripts/rtl_files.py)" $(YOSYS) -c flow/synth.tcl \
	  > build/synth/synth.log 2>&1 || (tail -20 build/synth/synth.log; exit 1)
	$(PYTHON) scripts/cell_count.py $(1)/design/build/synth/stat_units.txt --flat $(1)/design/build/synth/stat.txt \
	  --out $(1)/design/build/synth/cells_by_unit.txt
	$(PYTHON) scripts/vt_mix.py $(1)/design/build/synth/bpf_core.synth.v > $(1)/design/build/synth/vt_mix.txt
endef

$(FV)/design/build/synth/bpf_core.synth.v: $(FV)/synth.sha
	$(call copy_synth,$(FV))

# The layout ECO. Its logic is mapped on its own and spliced into a copy of release 1.1's final database; the
# spliced cells are placed on free sites and the whole design routed again, then the base Vt swap and final
# stages run on the ECO's databases with their outputs under $(FV).
FV_ECO = $(FV)/eco
FV_FINAL = $(FV)/design/build/final

.PHONY: fv-eco fv-final

fv-eco: $(FV_ECO)/bpf_core.eco.odb
fv-final: $(FV_FINAL)/bpf_core.odb

$(FV_ECO)/patch.sha: FORCE build/platform/platform.tcl
	$(STAMP) $@ eco/fault_verdict/patch.v eco/fault_verdict/patch_synth.tcl flow/abc.script build/platform/platform.tcl

$(FV_ECO)/patch.json: $(FV_ECO)/patch.sha
	$(YOSYS) -c eco/fault_verdict/patch_synth.tcl > $(FV_ECO)/patch_synth.log 2>&1 || (tail -20 $(FV_ECO)/patch_synth.log; exit 1)

$(FV_ECO)/splice.sha: FORCE $(FV_ECO)/patch.json build/final/bpf_core.odb
	$(STAMP) $@ eco/fault_verdict/splice.py $(FV_ECO)/patch.json build/final/bpf_core.odb

$(FV_ECO)/bpf_core.spliced.odb: $(FV_ECO)/splice.sha
	$(PYTHON) eco/fault_verdict/base_stamps.py list $(FV_ECO)/base_stamps_before.txt
	FV_DB=build/final/bpf_core.odb FV_PATCH_JSON=$(FV_ECO)/patch.json FV_OUT=$(FV_ECO) \
	  openroad -no_splash -exit -python eco/fault_verdict/splice.py > $(FV_ECO)/splice.log 2>&1 \
	  || (tail -20 $(FV_ECO)/splice.log; exit 1)

$(FV_ECO)/inputs.sha: FORCE $(FV_ECO)/bpf_core.spliced.odb
	$(STAMP) $@ flow/corners.tcl eco/fault_verdict/eco.tcl flow/extract.tcl constraints/bpf_core.flow.sdc \
	  $(FV_ECO)/bpf_core.spliced.odb --var FV_ECO_THREADS=$(FV_ECO_THREADS)

$(FV_ECO)/bpf_core.eco_routed.odb: $(FV_ECO)/inputs.sha
	@$(call keep_log,$(FV_ECO)/eco.log)
	NUM_THREADS=$(FV_ECO_THREADS) $(OPENROAD) eco/fault_verdict/eco.tcl > $(FV_ECO)/eco.log 2>&1 \
	  || (tail -20 $(FV_ECO)/eco.log; exit 1)
	@$(call keep_log,$(FV_ECO)/extract.log)
	EXTRACT_DB=$(FV_ECO)/bpf_core.eco_routed.odb EXTRACT_SPEF=$(FV_ECO)/bpf_core.eco_routed.spef $(OPENROAD) \
	  flow/extract.tcl > $(FV_ECO)/extract.log 2>&1 || (tail -20 $(FV_ECO)/extract.log; exit 1)

$(FV_ECO)/vt.sha: FORCE $(FV_ECO)/bpf_core.eco_routed.odb
	$(STAMP) $@ flow/corners.tcl flow/eco_vt.tcl flow/eco_vt_apply.tcl constraints/bpf_core.func.sdc \
	  constraints/bpf_core.flow.sdc eco/fault_verdict/frozen_swaps.py $(FV_ECO)/bpf_core.eco_routed.odb \
	  $(FV_ECO)/bpf_core.eco_routed.spef

# The base Vt swap stage chooses its swaps in $(FV_ECO)/vt; its useful-skew swaps of leaf clock buffers are left
# out, since the clock tree is frozen, and the rest are applied.
$(FV_ECO)/bpf_core.eco.odb: $(FV_ECO)/vt.sha
	mkdir -p $(FV_ECO)/vt
	@$(call keep_log,$(FV_ECO)/eco_vt.log)
	ECO_VT_DB=$(FV_ECO)/bpf_core.eco_routed.odb ECO_VT_SPEF=$(FV_ECO)/bpf_core.eco_routed.spef ECO_VT_OUT=$(FV_ECO)/vt \
	  $(OPENROAD) flow/eco_vt.tcl > $(FV_ECO)/eco_vt.log 2>&1 || (tail -20 $(FV_ECO)/eco_vt.log; exit 1)
	$(PYTHON) eco/fault_verdict/frozen_swaps.py $(FV_ECO)/vt/vt_swaps.txt --out $(FV_ECO)/vt_swaps.txt \
	  > $(FV_ECO)/frozen_swaps.txt
	@$(call keep_log,$(FV_ECO)/eco_vt_apply.log)
	ECO_VT_DB=$(FV_ECO)/bpf_core.eco_routed.odb ECO_VT_OUT=$(FV_ECO) \
	  $(OPENROAD) flow/eco_vt_apply.tcl > $(FV_ECO)/eco_vt_apply.log 2>&1 || (tail -20 $(FV_ECO)/eco_vt_apply.log; exit 1)

# The base final script, run in the copy's folder, writes the ECO's views under $(FV_FINAL).
$(FV)/final.sha: FORCE $(FV_ECO)/bpf_core.eco.odb
	$(STAMP) $@ flow/corners.tcl flow/final.tcl flow/stream.py constraints/bpf_core.func.sdc \
	  constraints/bpf_core.shift.sdc $(FV_ECO)/bpf_core.eco.odb

# final stage of an ECO in copy folder $(1) on database $(2), with a layout picture that marks cells matching $(3)
define copy_final
	mkdir -p $(1)/design/build/final
	ln -sfn $(CURDIR)/flow $(1)/design/flow
	ln -sfn $(CURDIR)/constraints $(1)/design/constraints
	ln -sfn $(CURDIR)/build/platform $(1)/design/build/platform
	@$(call keep_log,$(1)/design/build/final/final.log)
	cd $(1)/design && FINAL_DB=$(CURDIR)/$(2) $(OPENROAD) flow/final.tcl \
	  > build/final/final.log 2>&1 || (tail -20 build/final/final.log; exit 1)
	openroad -no_splash -exit -python scripts/layout_image.py $(1)/design/build/final/bpf_core.odb \
	  $(1)/design/build/final/bpf_core.png $(3)
endef

$(FV_FINAL)/bpf_core.odb: $(FV)/final.sha
	$(call copy_final,$(FV),$(FV_ECO)/bpf_core.eco.odb,'^(fault_verdict_eco_|ctrl.fault_verdict|clkbuf_leaf_fault_verdict)')

$(FV_FINAL)/bpf_core.v $(FV_FINAL)/bpf_core.pwr.v $(FV_FINAL)/bpf_core.gds $(FV_FINAL)/bpf_core.spef: $(FV_FINAL)/bpf_core.odb

# hand-off views and own checks of release 1.2, from the ECO's final database
FV_VIEWS_ARGS = VIEWS_DB=$(FV_FINAL)/bpf_core.odb VIEWS_SPEF=$(FV_FINAL)/bpf_core.spef VIEWS_GDS=$(FV_FINAL)/bpf_core.gds \
  VIEWS_NETLIST=$(FV_FINAL)/bpf_core.v VIEWS_PWR_NETLIST=$(FV_FINAL)/bpf_core.pwr.v VIEWS_OUT=$(FV)/views \
  VIEWS_WORK=$(FV)/views-work

.PHONY: fv-views fv-own-checks fv-base-stamps-bad

fv-views: fv-final
	$(MAKE) views $(FV_VIEWS_ARGS)

# every part runs, and the target fails if any fails
fv-own-checks: fv-final
	mkdir -p $(FV)/layout_checks
	status=0; \
	$(PYTHON) eco/fault_verdict/base_stamps.py check $(FV_ECO)/base_stamps_before.txt \
	  --out $(FV)/layout_checks/base_stamps.txt || status=1; \
	$(MAKE) xcheck XCHECK_NETLIST=$(FV_FINAL)/bpf_core.v XCHECK_OUT=$(FV)/xcheck \
	  XCHECK_BENCH=$(FV)/design/tb/xcheck_tb.sv || status=1; \
	$(MAKE) scan-sim SCAN_NETLIST=$(FV_FINAL)/bpf_core.v SCAN_SIM_OUT=$(FV)/scan_sim || status=1; \
	$(MAKE) -k check-layout LAYOUT_DB=$(FV_FINAL)/bpf_core.odb LAYOUT_SPEF=$(FV_FINAL)/bpf_core.spef \
	  LAYOUT_GDS=$(FV_FINAL)/bpf_core.gds LAYOUT_OUT=$(FV)/layout_checks VT_MIX_OUT=$(FV)/layout_checks/vt_mix.txt \
	  VT_MIX_VIEWS="$(FV)/design/build/synth/bpf_core.synth.v $(FV_ECO)/bpf_core.spliced.odb \
	  $(FV_ECO)/bpf_core.eco_routed.odb $(FV_ECO)/bpf_core.eco.odb $(FV_FINAL)/bpf_core.odb $(FV_FINAL)/bpf_core.gds" \
	  || status=1; \
	exit $$status

# the stamp check on a listing with one stamp changed, which must fail
fv-base-stamps-bad: $(FV_ECO)/bpf_core.spliced.odb
	mkdir -p $(FV)/bad
	sed '1s/ .*/ 0000000000000000/' $(FV_ECO)/base_stamps_before.txt > $(FV)/bad/base_stamps_before.txt
	$(PYTHON) eco/fault_verdict/base_stamps.py check $(FV)/bad/base_stamps_before.txt
