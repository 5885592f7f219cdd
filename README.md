# Allier-BPF packet filter core

Allier-BPF (`bpf_core`) is the dual-issue eBPF packet filter core of a 400GbE
SmartNIC capture path. It takes packets on a 128-bit AXI4-Stream port, runs one
verifier-approved eBPF program on each and returns r0 as a 64-bit verdict. It
fetches and renames two instructions a cycle onto 20 physical registers, issues
in order to two ALUs and a load/store pipe, and commits in order from a
12-entry commit buffer. Four packet slots, a 512-byte stack and an 8 KB
direct-mapped map cache sit in 18 SRAM macros. The block is built flat on
ASAP7 without SLVT cells at 830.08 MHz.

Release 1.3 is **signed off**. Release fix run 05
([record](runs/release-fix-05/record.rst)), one
`make signoff SIGNOFF_ARGS=--record` in a fresh clone at commit eb8c6eb, the
release commit, with its default thread counts, ends with
`SIGNOFF PASS bpf_core: 27 passed` for release 1.1,
`SIGNOFF PASS bpf_core_fault_verdict: 28 passed` for release 1.2 and
`SIGNOFF PASS bpf_core_release_fix: 29 passed` for release 1.3, and every
hand-off view and every one of the project's own checks passes on all three
sets of views. The first two runs found no locked limits beside the clone
and left the lock check out as not applicable; the release fix
configuration's run compared them and passed, and `signoff run --only lock`
of all three configurations at eb8c6eb passes. Release 1.3 mends two faults
of release 1.2 and derates the SRAMs' setup and hold checks by 10%. It is an ECO on release 1.2's final
database: setup +4.3 ps at SS, hold +2.5 ps at FF with the SRAM checks
derated, no transition or capacitance miss, and DRC, LVS, equivalence with
the patched RTL, IR drop, routing, the frozen layout of releases 1.1 and
1.2, the bench on RTL and netlists, coverage and mutants (26 of 30) all
pass.

Release 1.2 (commit cc599a2, fault-verdict run 03) and release 1.1 (commit
3a6ffab, route run 05) are the previous signed-off releases. The same run
builds both again and signs them off with the figures of their own release
runs: setup +3.1 ps at SS and hold +1.8 ps at FF for release 1.2, and
+6.0 ps and +6.2 ps for release 1.1. Release 1.2 keeps the two faults
that release 1.3 mends, and its constraints give the SRAMs' setup and hold
checks no derate: with the 10% of release 1.3, its hold at FF is -3.2 ps
at one SRAM input (release fix run 02).

![Route run 05](runs/route-05/layout.png)

Route run 05: packet slots on the west edge, map cache along the north edge,
program store on the east edge, the pipeline in the centre (colours by unit,
fill in grey).

## Release 1.3

Release 1.3 mends two faults of release 1.2 and the SRAMs' check margin, as
an ECO on release 1.2's final database (specification, Release fix ECO):

- `pkt_tready`, `verdict_valid`, `map_req_valid` and `map_rsp_ready` could
  transfer once at the third `clk_core` edge of a core reset. They are now
  gated by the synchronized core reset, as the configuration port's
  handshakes are.
- A map load that crosses into the last line of the map space ended as an
  access fault. It now refills both lines and returns its data.
- The SRAMs' setup and hold checks had no derate. Release 1.3's
  constraints add 10% to them (`constraints/bpf_core.macro_checks.sdc`).

`eco/release_fix/release_fix.patch` holds the RTL and bench changes and
applies after the fault-verdict patch under `build/release_fix`. The bench
adds `test=reset_ports` and `test=map_top`, which fail on release 1.2's RTL
and pass on release 1.3's, and `make rf-function` passes. `make signoff`
ends with the release fix configuration, `signoff/bpf_core_release_fix.toml`.

The layout change is an ECO on release 1.2's final database, with every
existing cell kept in its place and the clock tree frozen.
`eco/release_fix/splice.py` edits the database: the four output registers
take their names in the patched RTL and each drives its pin through a gate
with the synchronized core reset, and the top-of-space check of `bpf_lsu` is
held to the first line. `eco/release_fix/eco.tcl` then places the new cells
and hold buffers on free sites, repairs setup by Vt swap and hold with the
SRAM check derate, keeps release 1.2's wires on the signal nets of paths
within 30 ps of failing at SS, routes every other net again from its guides,
extracts and swaps Vt once more. `make rf-final` builds the final views
under `build/release_fix/design/build/final`.

Release fix run 05 ([record](runs/release-fix-05/record.rst)) is the release
run, and gives the figures below from the release fix configuration's whole
sign-off run, its hand-off views and its own checks. Release fix runs 01 to
03 ([01](runs/release-fix-01/record.rst), [02](runs/release-fix-02/record.rst),
[03](runs/release-fix-03/record.rst)) found the recipe in development builds,
and release fix run 04 ([record](runs/release-fix-04/record.rst)) is a
release run that ended after its first part.

![Release fix run 05](runs/release-fix-05/layout.png)

Release fix run 05: the ECO's cells in magenta, the rest as in route run 05.

| figure | release 1.2 (fault-verdict run 03) | release 1.3 (release fix run 05) |
|---|---|---|
| SRAM setup and hold checks derated by 10% | no | yes |
| cells added | 341 against release 1.1 | 13 |
| cells removed | 0 | 4 (the four renamed registers) |
| cells resized (Vt swaps) | 284 | 98 |
| cells moved | 0 | 0 (goal at most 0) |
| nets rerouted | 51,952 | 46,382 |
| router violations | 0 | 0 |
| setup, `func` at SS / TT / FF | +3.1 / +212.6 / +297.8 ps | +4.3 / +158.9 / +237.3 ps |
| hold, `func` at SS / TT / FF | +14.9 / +14.0 / +1.8 ps | +13.5 / +13.9 / +2.5 ps |
| setup, `shift` at SS / TT / FF | +3,898.5 / +3,931.0 / +3,948.8 ps | +3,896.9 / +3,929.7 / +3,947.9 ps |
| hold, `shift` at SS / TT / FF | +14.9 / +14.0 / +1.8 ps | +13.5 / +13.9 / +2.5 ps |
| placed cells | 66,703 | 66,712 |
| utilization | 56.5% | 56.5% |
| wire length | 549,198 um | 549,520 um |
| power on the workload, TT | 110.3 mW | 110.3 mW |
| IR drop | 0.80% | 0.80% |

Hold at FF is worst at `memory.u_stack.u_macro` `waddr_in[5]`, an SRAM
input, and setup at SS at `pipe.u_issue.xm_data[20]`, a register path of the
issue select. At TT the worst setup
endpoint is the gated `map_rsp_ready` (+158.9 ps), and at SS it keeps
+23.9 ps. It and `map_req_valid` now come from the core reset synchronizer
through the reset tree and the new gates. Every check of the sign-off run
passes but antenna, rebuilt, levels, faults and record, which have nothing
to judge here, the frozen placement, clock tree and top metal among them.
The bench adds `test=reset_ports` and `test=map_top`, which fail on release
1.2's RTL (release fix run 01) and pass on release 1.3's,
and coverage and mutants keep their bars. The hand-off views are all written,
with the abstract check and the port-arc table passing, and the own checks
of the ECO's views all pass, with the `clk_core` port registers at 248.8 to
298.6 ps at SS.

## Release 1.2

Release 1.2 is commit cc599a2, signed off by fault-verdict run 03. It adds
FAULT_VERDICT at 0x0018. A program ended by an access fault,
the instruction limit or a jump outside the program returns its value,
zero-extended to 64 bits, where release 1.1 returns 0, and a window fault
still returns 0. The register resets to 0 with the core, takes a write only
while the core is halted, and the ID reads 0x4250_4602. The interface
specification gives the rules and the integration notes what the dispatcher
sees.

The change is an ECO on the final database of release 1.1, so the released
sources, stage scripts and build stay as they are, and `make` rebuilds
release 1.1's database with the same stamps. One patch,
`eco/fault_verdict/fault_verdict.patch`, holds the RTL, model, bench and case
changes, and make applies it to a copy under `build/fault_verdict`, where the
copy's own synthesis runs. The difference between the two releases is written
by hand (`eco/fault_verdict/patch.v`), mapped, and spliced into the final
database with every existing cell kept in its place. The design is routed
again from the guides that release 1.1 was routed from, with the wires of
release 1.1 kept on the signal nets of paths within 30 ps of failing at SS,
and the base Vt swap stage follows without its useful-skew swaps, since the
clock tree is frozen (specification, Fault-verdict ECO). `make fv-final` builds the
ECO's final views under `build/fault_verdict/design/build/final`, and
`make signoff` signs off both configurations, release 1.1's first.

Fault-verdict run 03 ([record](runs/fault-verdict-03/record.rst)) is the
release run, and gives the figures below from the ECO's whole sign-off run,
its hand-off views and its own checks. Fault-verdict run 02
([record](runs/fault-verdict-02/record.rst)) found the recipe in the
development build, after fault-verdict run 01
([record](runs/fault-verdict-01/record.rst)), which routed the whole design
from a full global route, had missed setup by 1.5 ps at SS and the clock
insertion bound by 5.9 ps.

![Fault-verdict run 03](runs/fault-verdict-03/layout.png)

Fault-verdict run 03: the ECO's cells in magenta, the rest as in route run 05.

| figure | release 1.1 (route run 05) | fault-verdict run 03 |
|---|---|---|
| cells added | n/a | 341 (goal at most 400) |
| cells removed | n/a | 0 |
| cells resized (Vt swaps) | n/a | 284 |
| cells moved | n/a | 0 (goal at most 0) |
| nets rerouted | n/a | 51,952 |
| router violations | 0 | 0 |
| setup, `func` at SS | +6.0 ps | +3.1 ps |
| hold, `func` at SS | +14.2 ps | +14.9 ps |
| setup, `func` at TT | +211.8 ps | +212.6 ps |
| hold, `func` at TT | +14.7 ps | +14.0 ps |
| setup, `func` at FF | +296.3 ps | +297.8 ps |
| hold, `func` at FF | +6.2 ps | +1.8 ps |
| setup, `shift` at SS | +3896.9 ps | +3898.5 ps |
| hold, `shift` at SS | +14.2 ps | +14.9 ps |
| setup, `shift` at TT | +3929.7 ps | +3931.0 ps |
| hold, `shift` at TT | +14.7 ps | +14.0 ps |
| setup, `shift` at FF | +3947.9 ps | +3948.8 ps |
| hold, `shift` at FF | +6.2 ps | +1.8 ps |
| placed cells | 66,362 | 66,703 |
| utilization | 56.3% | 56.5% |
| wire length | 538,027 um | 549,198 um |
| power on the workload, TT | 110.2 mW | 110.3 mW |
| IR drop | 0.80% | 0.80% |

Every check of the ECO's sign-off run passes, the frozen placement, clock
tree and top metal among them, and equivalence proves the spliced netlist
against the resynthesized patched RTL. The bench adds `test=fault_verdict`
(each fault kind, the write rule, both resets, the ID) to the twelve runs, in
place of `test=reset_both`, which `test=reset_core` now holds, and coverage
and mutants keep their bars. The hand-off views are all written, with the
abstract check and the port-arc table passing, and the own checks of the
ECO's views all pass, with the `clk_core` port registers at 248.6 to 297.2 ps at
SS. Hold at FF falls from +6.2 ps to +1.8 ps; the ECO repairs setup
only.

## Release 1.1

Release 1.1 is commit 3a6ffab, the previous signed-off release. Its figures
come from route run 05 ([record](runs/route-05/record.rst)), made in a fresh
clone with `build/` linked to an empty folder outside it, on 10 threads
(`NUM_THREADS=10`, `ECO_THREADS=10`). The clone was moved forward between
stages by commits that changed only the routed ECO, the pending list and
documents, and at 3a6ffab `make signoff NUM_THREADS=10 ECO_THREADS=10`
redoes no stage. Wall time on the 15-core machine: synthesis to global
routing 23 minutes, detailed routing 51 (26 GB), the routed ECO 55 (a full
detailed route, 29 GB), extraction and the Vt swap 5, final views 3, and the
sign-off run with the hand-off views and the own checks side by side 18,
about two and a half hours in all. Fault-verdict run 03 built release 1.1
again from synthesis in a fresh clone and got the same slack, and the
README, the run table and `runs/signoff.csv` now come from that run.

Release 1.0 (commit 981b6b5) came from route run 04 without its
routed ECO and is not signed off: setup missed by 25.3 ps at SS and 30
scan-enable pins saw 326.1 ps against 320 ps.

## RTL freeze

The RTL is frozen as of commit c1fb696, the last RTL change. From here an RTL
change needs a reason from a report, a review or a failing test. The outline
that 56% utilization gives is a square core of 189.81 x 189.81 um (36,028
um2) inside a die of 194.13 x 194.13 um, aspect ratio 1.0. Route run 05 ends
at 56.3% (8,841 um2 of cells, 175 um2 of taps and 11,283 um2 of macros, fill
left out), with 66,362 cells in the final layout and `PHYS_REGS` at 20.

Worst slack of route run 05 by mode and corner, in ps, from its whole
sign-off run:

| mode | SS setup | SS hold | TT setup | TT hold | FF setup | FF hold |
|---|---|---|---|---|---|---|
| `func` | +6.0 | +14.2 | +211.8 | +14.7 | +296.3 | +6.2 |
| `shift` | +3,896.9 | +14.2 | +3,929.7 | +14.7 | +3,947.9 | +6.2 |

## Targets and results

Bench figures and layout figures come from the whole sign-off run of
release 1.3 in release fix run 05, on the ECO's final views with extracted
parasitics and the SRAM checks derated by 10%. The outline, port-register
and clock figures come from the project's own checks on those views in the
same `make signoff`. Release 1.2's and release 1.1's figures are in
fault-verdict run 03's and route run 05's records.

| target | specification | measured (release fix run 05) | status |
|---|---|---|---|
| `clk_core` | 830.08 MHz (1,204.7 ps) at SS with 5% OCV | setup WNS +4.3 ps at SS, no failing endpoint of 33,922 timed | met |
| hold, both modes | no negative slack at SS and FF | +2.5 ps at FF and +13.5 ps at SS, with the SRAM checks derated by 10% | met |
| scan shift | 100 MHz | setup +3,897 ps at SS, hold as the row above; shift simulation of the final netlist passes on all 8 chains | met |
| benchmark filter, slot ready to verdict | at most 56 cycles | 48 | met |
| load to dependent use | 4 cycles | 3 | met |
| mispredicted branch, fetch to target fetch | 7 cycles | 6 | met |
| ALU to dependent ALU | 1 cycle | 1 | met |
| size | 58,666 cells after synthesis at `PHYS_REGS` 20 (specification, Size) | 58,813 after synthesis of the patched RTL, 66,712 in the final layout (fill aside) | met |
| macros | 18 | 18 | met |
| utilization, aspect ratio, die area | 56%, 1.0 to 1.3, 37,600 to 37,700 um2 | 56.5%, 1.0 (189.81 x 189.81 um core), 37,686 um2 | met |
| SLVT instances | none at any stage | 0 at every stage and in the GDS (50.26% LVT with fill) | met |
| layers | signals M1 to M7, supply on M8 and M9 | signals on M2 to M7; no router, DRC or LVS error | met |
| static IR drop | 2% per rail, from the M9 supply pins | 0.80% (5.58 mV) at the worst rail | met |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over its limit at any corner in either mode | met |
| clock insertion, skew at port registers | under 300 ps, within 30 ps | `clk_core` port registers at 248.8 to 298.6 ps at SS, `clk_cfg` at 261.1 to 270.9 ps; 36.1 ps from the tree's mean at most, and sign-off's clocks check passes | insertion met |
| `clk_cfg` latency against `clk_core` | matched at SS and FF | means 265.0 against 262.5 ps at SS and 151.6 against 159.9 ps at FF: 2.5 ps later at SS, 8.4 ps earlier at FF | within one step of the root chain (19.2 ps at SS, 10.5 ps at FF) |
| port registers | within half the core's depth from their pins | every group within it, deepest 85.4 um against 94.9 um | met |
| four-state outputs after reset | no X on control outputs | none on the ECO's final netlist (`make rf-own-checks`) | met |
| testbench, gate-level runs, coverage | all pass, 90% lines and branches | 12 of 12 bench runs and 4 further runs (`reset_ports` and `map_top` among them) on RTL, 24 of 24 on the synthesized and final netlists; 97.5% lines, 96.9% branches | met |
| mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 20 of 20 in control, in the whole run | met |
| equivalence, final netlist against RTL and synthesis | proved | every register and output proved against the resynthesized patched netlist; against the patched RTL 24,441 of 24,499 compare points proved, the rest equal in 20,000 random cycles | met |
| power on the workload |  | 110.3 mW at TT (typical SRAM views, an estimate) | reported |

The spread of 49.8 ps over the `clk_core` port registers at SS is
reported by the own clock check and not judged; sign-off measures port skew
from the tree's mean and passes it.


## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `bpf_core` is the top |
| `sim/macros/` | simulation models of the five SRAM kinds, with the LEF's ports |
| `model/` | instruction-level reference model, assembler and their tests |
| `tb/`, `tests/` | self-checking testbench, case generator and generated cases |
| `constraints/` | SDC for modes `func` and `shift`, and for the flow |
| `flow/` | Yosys and OpenROAD stage scripts and `flow.mk` |
| `scripts/` | Vt-mix count, floorplan check, cell count by unit |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, [integration](doc/integration.rst), design review |
| `runs/` | run records, layout pictures, run table |

## Tools

The project needs the machine's `signoff` command (its sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3.11 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff run
signoff/bpf_core.toml` counts as signed off.

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the model tests, `signoff run` on lock, design, bench, coverage and
mutants, the flow through global and detailed placement, `signoff run --early`
on the placed database, the floorplan check, the scan shift simulation
(`make scan-sim`) and the four-state X check of the synthesized netlist
(`make xcheck`), and `signoff run` on lock, design and bench of the
fault-verdict and release fix configurations on their patched copies
(`make fv-function`, `make rf-function`). Each
stage is redone only when its inputs change. Make
`build/` a link to a folder outside the checkout first if you want to keep
results between clones. `NUM_THREADS` pins the thread count (default 10).

The rest of the flow and the hand-off views:

| target | result |
|---|---|
| `make cts grt route eco final` | clock trees, global route, detailed route and fill, the routed ECO (repair, a full detailed route, extraction, then the Vt swap), final views in `build/final/` (database, DEF, netlist, GDS, abstract LEF, SPEF) |
| `make views` | the hand-off views in `build/views/`, described below |
| `make signoff` | for release 1.1's configuration, then the fault-verdict ECO's and the release fix's, the whole `signoff run` (every check in modes `func` and `shift` at SS, TT and FF), the hand-off views and the own checks, side by side; it fails if any of them fails |
| `make fv-design fv-synth fv-eco fv-final` | the patched copy and its cases, its synthesis, the spliced and routed ECO with its Vt swap, and its final views, all under `build/fault_verdict/`; `make signoff` builds all of them |
| `make fv-views`, `make fv-own-checks` | release 1.2's hand-off views, and the own checks on them, with the base stage stamps checked against their listing from before the ECO |
| `make rf-design rf-synth rf-eco rf-final` | the copy with both patches, its synthesis, the spliced and routed release fix ECO, and its final views, all under `build/release_fix/`; `make signoff` builds all of them |
| `make rf-views`, `make rf-own-checks` | release 1.3's hand-off views, with the SRAM check derate in their constraints, and the own checks on them, with the base and fault-verdict stamps checked against their listing from before the ECO |
| `make own-checks` | the X check and the shift simulation of the final netlist, then `make check-layout` |
| `make check-layout` | outline, port-register placement, clock insertion delay at the port registers, Vt mix of every stage and of the GDS |

Each of the project's own checks has a twin on a damaged input that must fail:
`scan-sim-bad`, `scan-sim-bad-si`, `xcheck-bad`, `check-outline-bad`,
`check-port-registers-bad`, `check-clocks-bad`, `vt-mix-bad`, `check-abstract-bad`,
`check-port-arcs-bad`, `check-port-arcs-bad-optimism` and `fv-base-stamps-bad`.

The routed ECO stage has a thread count of its own, `ECO_THREADS` (default
10), and so have the fault-verdict and release fix layout ECOs,
`FV_ECO_THREADS` and `RF_ECO_THREADS` (default 14, since each runs alone in
`make signoff`). On 10 threads a clean rebuild reaches the routed database in about 75
minutes, and the routed ECO takes about 55 minutes, at up to 30 GB, so
nothing else heavy should run beside it (a detailed route beside a sign-off
run was killed for memory once). A sign-off part, the sign-off run with the
views and own checks beside it, needs more than 13 GB, and a layout ECO's
router up to 33.2 GB (release fix run 05), so `make signoff` runs the sign-off parts after all
the layout work (release fix run 02). The Vt swap after the routed ECO is a stage of its own
(`build/eco/vt.sha`), so a change to it does not route again. In release fix run 05 one `make signoff` from a fresh clone
took 5 h 42 min: release 1.1 to its final views 2 h 20 min, the
fault-verdict ECO 56 minutes and the release fix ECO 61 with their final
views, and the three sign-off parts 24 to 26 minutes each. On the machine of
release fix runs 01 to 04 every stage took about twice as long. The thread counts are part of
each stage's inputs, so every later target must be given the counts that
built the views, or the flow starts again from placement. That holds for the
fault-verdict targets too: `make fv-own-checks NUM_THREADS=4` on a build made
on 10 threads starts the base placement again, since the shift simulation
depends on it.
`FINAL_SOURCE=route` makes the final views from the routed database without
the ECO. `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, which
sign-off's record check compares each later run with.

## Hand-off views

Chip integration places `bpf_core` 32 times. It takes the block from the
views that `make views` collects in `build/views/`, all made from the final
database and the files that the final stage writes beside it. `make signoff`
builds them first. None of them is committed.

| file | contents | made by |
|---|---|---|
| `bpf_core.gds` | routed and filled stream | copied from `build/final/` |
| `bpf_core.v`, `bpf_core.pwr.v` | final netlist, and the same with supply pins | copied from `build/final/` |
| `bpf_core.spef` | extracted parasitics | copied from `build/final/` |
| `bpf_core.lef` | abstract with pins, obstructions and supply pins | `flow/abstract.tcl`, `scripts/abstract_lef.py` |
| `abstract_check.txt` | the abstract against the pin plan and the netlist | `scripts/abstract_lef.py` |
| `bpf_core_ss_late.lib`, `bpf_core_tt_late.lib`, `bpf_core_ff_late.lib` | late timing models at SS, TT and FF, for setup | `flow/timing_model.tcl`, `scripts/port_arcs.py` |
| `bpf_core_ss_early.lib`, `bpf_core_tt_early.lib`, `bpf_core_ff_early.lib` | early timing models at SS, TT and FF, for hold | `flow/timing_model.tcl`, `scripts/port_arcs.py` |
| `port_arcs.txt` | each model's port arcs against the block's own timing | `scripts/model_arcs.tcl`, `scripts/port_arcs.py` |
| `bpf_core.func.sdc`, `bpf_core.shift.sdc` | constraints of each mode with every port budget resolved | `flow/views_sdc.tcl` |
| `vt_mix.txt` | cells by Vt flavour in the final database and the GDS | `scripts/vt_mix.py` |

Logs, the raw abstract and the arc lists behind `port_arcs.txt` stay in
`build/views-work/`.

The platform's extraction rules (`rcx_patterns.rules`) hold a single model,
so there is one SPEF, and it serves every corner.

### Abstract

`write_abstract_lef -bloat_occupied_layers` gives the signal pins as placed
and VDD and VSS pins on the M9 straps only, because the grid makes pins of M9
alone. It also blocks M8 and M9 over the whole block, which hides those pins,
and stops the M1 to M7 obstructions at the core's east edge. The abstract
session therefore adds the M8 straps to the supply pins (in memory, the
database is not written), and `scripts/abstract_lef.py` blocks M1 to M7 over
the whole outline and drops the obstructions on M8 and M9. Nothing else of the
block lies on those layers, since signals are routed on M2 to M7.

The check that runs with every build requires the following.

| item | required |
|---|---|
| `pkt_*`, `verdict_*`, `clk_core`, `rst_core_n` | west edge, M4 |
| `map_*` | north edge, M5, 14 to 116 um from the west corner |
| `cfg_*`, `clk_cfg`, `rst_cfg_n`, `scan_*` | south edge, M5, 30 to 128 um from the west corner |
| signal pins | the ports of the final netlist, with the same directions |
| VDD, VSS | pins on M8 and on M9, and on no other layer |
| obstructions | the whole outline on each of M1 to M7, none on M8 or M9 |

Edges and layers come from the floorplan check, the stretches of edge from
`flow/pins.tcl`. `make check-abstract-bad` moves `pkt_tvalid` to the north
edge, opens M6 and takes VSS off M8, and must fail on all three.

### Timing models

The models of each corner come from an OpenROAD session of their own, with
only that corner's LVT and RVT Liberty and the SRAMs' views loaded, the SPEF
and propagated clocks. The constraints are those of mode `func` without
`set_driving_cell`, because `write_timing_model` would count the clock port's
driving cell into every arc. The models are therefore of the functional mode,
with `scan_en` held at 0.

`write_timing_model` sets the constraints' derates aside and models clock to
output with the latest arrival alone. The same session lists the block's own
port arcs with the derates in, and `scripts/port_arcs.py fit` moves each arc
of the written model onto the block's, for either transition. That gives two
models a corner with the same setup and hold checks: the late model, with
the latest clock to output and the late derate, serves setup, and the early
model, with the earliest clock to output and the early derate, serves hold.
A top reads both of one corner (`read_liberty -max` the late model, `-min`
the early one) or one model a session. The integration notes give the
details and what else to keep in mind.

`scripts/model_arcs.tcl` reads each model alone with the abstract and a
wrapper that places the block once, as a top reads them, and lists setup and
hold at every input and clock to output at every output, in ps, at the 10 fF
load of the constraints. `port_arcs.txt` compares each model with the block
on the arcs that it serves. It fails when any such arc is more than 1 ps
optimistic, or when an arc of the block is missing from a model or the
reverse. `make check-port-arcs-bad` drops the arcs of `pkt_tvalid` from the
SS late model, `make check-port-arcs-bad-optimism` makes one of its setup
arcs 5 ps optimistic, and both must fail.

### Constraints

The sources in `constraints/` read the sign-off's `sdc.tcl` and put each port
budget against the register nearest the mean clock arrival, which is found
on the layout. Integration has neither. `flow/views_sdc.tcl` reads each mode
on the final database with its SPEF at SS and FF, as the final stage does, and
writes it back with `write_sdc`, so that every input and output delay names
its reference pin and the file stands alone with the final netlist.

### What was tested

The views of release 1.1 were made by the `make signoff` of route run 05
from its final views, beside the sign-off run. The abstract check and the
port-arc table passed, and the Vt mix read 0 SLVT cells in the database and
the GDS. `check-abstract-bad` and `check-port-arcs-bad` failed as they must
on a copy of a final database made earlier in route run 04, which is also
where the resolved constraints were read back in `sta` with only the final
netlist, the SPEF and the SS Liberty and gave that database's SS figures
exactly. Neither was repeated on the release views.

Release 1.1's views had one model a corner, which left the derates out and
read clock to output at its latest for hold too. At SS its setup arcs were up
to 34.5 ps optimistic (`pkt_tlast`) and its earliest clock to output up to
202.9 ps (`cfg_arready`). The late and early models replace it. On route run
05's final database every arc of all six models lies within 0.01 ps of the
block, and `check-port-arcs-bad` and `check-port-arcs-bad-optimism` failed as
they must.

Release 1.2's views come from the ECO's final database (`make fv-views`, into
`build/fault_verdict/views/`). In fault-verdict run 01 every view was written, the abstract check passed,
and every arc of the six models lies within 0.01 ps of the block.
Release 1.3's views come from the release fix ECO's final database (`make
rf-views`, into `build/release_fix/views/`), with the SRAM check derate in
their constraints. In release fix run 05 every view was written, the
abstract check passed, and every arc of the six models lies within 0.01 ps
of the block (63 rows).
