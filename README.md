# Allier-BPF packet filter core

Allier-BPF (`bpf_core`) is the dual-issue eBPF packet filter core of a 400GbE
SmartNIC capture path. It takes packets on a 128-bit AXI4-Stream port, runs one
verifier-approved eBPF program on each and returns r0 as a 64-bit verdict. It
fetches and renames two instructions a cycle onto 20 physical registers, issues
in order to two ALUs and a load/store pipe, and commits in order from a
12-entry commit buffer. Four packet slots, a 512-byte stack and an 8 KB
direct-mapped map cache sit in 18 SRAM macros. The block is built flat on
ASAP7 without SLVT cells at 830.08 MHz.

The design is **not signed off**. It has reached a trial placement, with setup
slack of -9.4 ps at the slow corner against the 1,204.7 ps period, and one run
through clock trees and global routing (-37 ps at SS, +17 ps hold at FF, no
overflow, 72,917 cells with 10,346 hold buffers). Detailed routing, the GDS
and sign-off have not been run.

![Placement run 04](runs/place-04/layout.png)

Placement run 04: packet slots on the west edge, map cache along the north
edge, program store on the east edge, the pipeline in the centre.

## Targets and results

Bench figures come from commit 2233a96 (bench runs `test=workload` and
`test=latency`). Layout figures come from placement run 04 of the same commit
(`runs/`), before clock tree synthesis, with estimated wires.

| target | specification | measured | status |
|---|---|---|---|
| `clk_core` | 830.08 MHz (1,204.7 ps) at SS with OCV | setup WNS -9.4 ps, TNS -0.36 ns after placement | near (placement only) |
| `clk_cfg` | 415.04 MHz | included in the figure above | near (placement only) |
| benchmark filter, slot ready to verdict | 48 cycles | 48 | met |
| load to dependent use | 4 cycles | 3 | met |
| mispredicted branch, fetch to target fetch | 7 cycles | 6 | met |
| ALU to dependent ALU | 1 cycle | 1 | met |
| size | about 50,000 cells | 58,395 after synthesis, 66,309 placed with taps and buffers (`PHYS_REGS` 20) | 17% over after synthesis |
| macros | 18 | 18 | met |
| utilization, aspect ratio | 56%, 1.0 to 1.3 | 57.8%, 1.0 (183.7 x 183.9 um core) | near |
| SLVT instances | none at any stage | 0 after synthesis and placement (28% LVT, 72% RVT placed) | met so far |
| signal layers | M1 to M7, supply on M8 and M9 | set in the flow; supply also on sparse M7 straps | not routed |
| scan chains | 8 chains, 0 to 6 on `clk_core`, 7 on `clk_cfg` | 1,012 to 1,017 flops on chains 0 to 6, 288 on chain 7; shift simulation passes | met |
| clock latency, `clk_cfg` against `clk_core` | matched at SS and FF | within 5.3 ps at SS, 10.2 ps at FF after the tree (cts-01) | met before routing |
| hold at FF | no negative slack | +17.2 ps after global route, estimated wires (cts-01) | not signed off |
| scan shift timing at 100 MHz, static IR drop 2% | | not run | open |
| four-state outputs after reset | no X on control outputs | check does not run (Icarus rejects the RTL) | open |
| testbench, coverage | all runs pass, 90% lines and branches | 12 of 12 runs pass; coverage passes | met |
| mutants | 85% of 30, 70% of 20 in control | 83% (25 of 30), 85% (17 of 20) | missed |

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
`read_slang`, OpenROAD, Verilator, Python 3.11 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff run
signoff/bpf_core.toml` counts as signed off.

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the model tests, `signoff run` on lock, design, bench, coverage and
mutants, the flow through global and detailed placement, `signoff run --early`
on the placed database, the floorplan check and the scan shift simulation
(`make scan-sim`). `make scan-sim-bad` and `make xcheck-bad` run the project's
own checks on broken inputs and must fail. `make place` builds up to
placement; each stage is redone only when its inputs change. Make `build/` a
link to a folder outside the checkout first if you want to keep results
between clones. `NUM_THREADS` pins the thread count (default 4).

`make cts grt route final` continue the flow; only `cts` and `grt` have run
so far (`runs/cts-01`). `make signoff` does not exist yet.
