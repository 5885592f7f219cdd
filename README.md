# Allier-BPF packet filter core

Allier-BPF (`bpf_core`) is the dual-issue eBPF packet filter core of a 400GbE
SmartNIC capture path. It takes packets on a 128-bit AXI4-Stream port, runs one
verifier-approved eBPF program on each and returns r0 as a 64-bit verdict. It
fetches and renames two instructions a cycle onto 20 physical registers, issues
in order to two ALUs and a load/store pipe, and commits in order from a
12-entry commit buffer. Four packet slots, a 512-byte stack and an 8 KB
direct-mapped map cache sit in 18 SRAM macros. The block is built flat on
ASAP7 without SLVT cells at 830.08 MHz.

The design is **not signed off**. The first full pass (run route-02) took it
through placement, clock trees, global and detailed routing to a GDS, and the
whole sign-off run ended SIGNOFF FAIL, with 22 checks passed. Setup misses by 32.9 ps at SS
on 221 of 17,002 endpoints; hold is met at both corners in both modes. The
routed ECO stage, which repairs that setup miss, did not finish in the same
pass, so sign-off read the routed database without it.

The second pass (run route-03, commit 0090bb1) has the frozen outline, the
denser supply grid, port buffers and synthesis that keeps the RTL's register
names. It routed with no violation; its ECO repaired setup to +0.04 ps
estimated but stopped in detailed routing (DRT-1231), so it has no final
views and no whole sign-off run. Sign-off checks run on its routed database
are in `runs/route-03`.

![Route run 02](runs/route-02/layout.png)

Route run 02: packet slots on the west edge, map cache along the north edge,
program store on the east edge, the pipeline in the centre (colours by unit,
fill in grey).

## RTL freeze

The RTL is frozen as of commit c1fb696, the last RTL change, which route run 02 was built from. From here an RTL change needs a
reason from a report, a review or a failing test. The outline that 56%
utilization gives from route run 02 is a square core of 189.81 x 189.81 um
(36,028 um2, 55.9%) inside a die of 194.13 x 194.13 um, aspect ratio 1.0, for
64,857 placed cells and 20,144 um2 of cells, taps and macros with `PHYS_REGS` at 20 (`runs/route-02`).

Worst slack of route run 02 by mode and corner, in ps:

| mode | SS setup | SS hold | TT setup | TT hold | FF setup | FF hold |
|---|---|---|---|---|---|---|
| `func` | -32.9 | +10.2 | +210.2 | +10.6 | +300.0 | +5.7 |
| `shift` | +3,929.7 | +10.2 | +3,953.5 | +10.6 | +3,964.6 | +5.7 |

## Targets and results

Bench figures come from the sign-off run of route run 02. Layout figures come
from the same run on the routed database, with extracted parasitics.

| target | specification | measured (route run 02) | status |
|---|---|---|---|
| `clk_core` | 830.08 MHz (1,204.7 ps) at SS with 5% OCV | setup WNS -32.9 ps, TNS -2.05 ns, 221 of 17,002 endpoints | missed (ECO stage not finished) |
| `clk_cfg` | 415.04 MHz | included in the figure above | missed with it |
| hold, both modes | no negative slack at SS and FF | +5.7 ps at FF, +10.2 ps at SS | met |
| scan shift | 100 MHz | setup +3,930 ps at SS, hold +5.7 ps at FF; shift simulation of the final netlist passes on all 8 chains | met |
| benchmark filter, slot ready to verdict | 48 cycles | 48 | met |
| load to dependent use | 4 cycles | 3 | met |
| mispredicted branch, fetch to target fetch | 7 cycles | 6 | met |
| ALU to dependent ALU | 1 cycle | 1 | met |
| size | about 50,000 cells | 58,377 after synthesis, 64,857 placed (taps and fill aside), `PHYS_REGS` 20 | 17% over after synthesis |
| macros | 18 | 18 | met |
| utilization, aspect ratio | 56%, 1.0 to 1.3 | 58.9%, 1.0 (184.9 x 185.0 um core) | outline for 56% fixed at freeze |
| SLVT instances | none at any stage | 0 at every stage and in the GDS (48% LVT with fill, 33% before routing) | met |
| layers | signals M1 to M7, supply on M8 and M9 | signals on M2 to M7; no router or DRC violation | met |
| static IR drop | 2% per rail | 3.11% VDD, 2.92% VSS at the packet slot macros | missed |
| clock insertion, skew at port registers | under 300 ps, under 30 ps | up to 329.7 ps (`clk_core`) and 352.2 ps (`clk_cfg`) at SS; skew 27.7 ps | insertion missed |
| `clk_cfg` latency against `clk_core` | matched at SS and FF | +37.8 ps at SS, +6.8 ps at FF on the extracted layout | off after routing |
| four-state outputs after reset | no X on control outputs | none on the synthesized and the final netlist (`make xcheck`) | met |
| testbench, gate-level runs, coverage | all pass, 90% lines and branches | 12 of 12 runs on RTL, synthesized and final netlist; 97.4% lines, 96.8% branches | met |
| mutants | 85% of 30, 70% of 20 in control | 83% (25 of 30), 95% (19 of 20) | missed |
| equivalence, final netlist against RTL | proved | equiv with synthesis passes; rtl fails on register correspondence | open |
| power on the workload | | 110.6 mW, 96.9 mW in the macros (typical SRAM views, an estimate) | reported |

Route run 03's routed database, before the ECO, with extracted parasitics:
setup -26.2 ps at SS (238 endpoints, TNS -1.65 ns), hold -0.34 ps at FF on one
scan input; `signoff run --only` passes rtl (7 of 7, which failed on 3,659 registers in
route run 02) and electrical (13 of 13, every switching port buffered); mean `clk_core` latency 290.3 ps at SS.

Open items and their figures are listed in `signoff/pending`.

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
| `doc/` | specification, interface, design review |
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
(`make xcheck`). Each stage is redone only when its inputs change. Make
`build/` a link to a folder outside the checkout first if you want to keep
results between clones. `NUM_THREADS` pins the thread count (default 4).

The rest of the flow and the hand-off views:

| target | result |
|---|---|
| `make cts grt route eco final` | clock trees, global route, detailed route and fill, the routed ECO, final views in `build/final/` (database, DEF, netlist, GDS, abstract LEF, SPEF) |
| `make signoff` | the whole `signoff run`, every check in modes `func` and `shift` at SS and FF |
| `make own-checks` | the X check and the shift simulation of the final netlist, then `make check-layout` |
| `make check-layout` | outline, port-register placement, clock insertion delay at the port registers, Vt mix of every stage and of the GDS |

Each of the project's own checks has a twin on a damaged input that must fail:
`scan-sim-bad`, `scan-sim-bad-si`, `xcheck-bad`, `check-outline-bad`,
`check-port-registers-bad`, `check-clocks-bad` and `vt-mix-bad`.

On 8 threads synthesis takes about 3 minutes, placement 16, the clock trees
14, global routing 8 and detailed routing 45 to 90 minutes at 25 GB; on 6
threads detailed routing took about two hours. The routed ECO stage has a
thread count of its own, `ECO_THREADS` (default `NUM_THREADS`), since its
detailed route runs alone. Route run 03 was made with
`make final NUM_THREADS=6 ECO_THREADS=14`, which stopped in the ECO stage.
`make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, which
sign-off's record check compares each later run with.
