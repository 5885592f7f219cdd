Route run 03: second pass with the frozen outline, the denser grid and kept names
=================================================================================

Commit 0090bb1, made with ``NUM_THREADS=6`` and ``ECO_THREADS=14``. The run
took the synthesis of synthesis run 01 (register names kept) through scan,
the fixed outline (core 189.81 x 189.81 um, die 194.13 x 194.13 um), the grid
with M5 straps on a 1.08 um pitch over the macros and M7 to M9 on 10.8 um,
buffers at every switching port (485 inputs, 157 outputs), placement, the
clock trees, global and detailed routing, and extraction. Detailed routing
took 2 hours 4 minutes on 6 threads and 23 GB, and ended with no violation.

The first ECO attempt (commit 0090bb1) stopped in its detailed route with
``DRT-1231`` (pin ``pipe.u_regfile.g_row[6].row_q[25]$_SDFF_PN0_/SI`` has no
access point), on a net that the ECO had not touched. Commit e76f94d
reroutes the nets of every cell beside a changed cell as well (one row up
and down, 0.5 um left and right), and after a DRT-1231 it destroys the wires
of the nets at the named cell and its neighbours and runs the router again.
With that the ECO routed clean in its first round. What it did, on the
extracted parasitics:

- ``clk_cfg`` root: ``clk_core`` mean 290.3 ps at SS and 169.6 ps at FF,
  ``clk_cfg`` 303.4 and 170.6 ps; one of the 11 chain buffers taken out.
- setup: 238 endpoints repaired by 103 resized cells and 17 pin swaps, to
  +0.04 ps estimated; hold: 3 cells resized, +5.1 ps.
- 94 changed cells, 1,319 nets of their neighbours added, 1,599 nets rerouted;
  detailed routing ended with no violation, and the whole ECO took about 40
  minutes on 14 threads.

The log of the clean round was overwritten by a stopped restart of the
stage. The clock-root and repair figures above are those of the stopped
attempt, which ran the same commands on the same database ahead of its
router; the counts of changed cells and rerouted nets were read from the
clean round's console output.

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree
     - global route
     - routed, extracted (flow constraints)
     - final views (sign-off)
   * - setup WNS at SS
     - -26.1 ps
     - -46.0 ps
     - -26.2 ps (TNS -1.65 ns)
     - -6.6 ps (TNS -0.04 ns)
   * - hold WNS at FF
     - +3.4 ps
     - +6.4 ps
     - -0.3 ps
     - +5.3 ps
   * - hold buffers
     - 2,210
     -
     -
     -
   * - global-route overflow, router violations
     -
     - 0
     - 0
     - 0
   * - wire length, vias
     -
     -
     - 535 mm, 772,173
     - 535 mm
   * - placed cells, taps and fill aside; taps
     -
     -
     - 66,469; 6,010
     - 66,453; 6,010
   * - mean ``clk_core`` latency at SS (estimated at the tree)
     - 311.5 ps
     -
     - 290.3 ps
     - 290.6 ps
   * - static IR drop, VDD and VSS
     -
     -
     - not judged
     - 0.74%, 0.80%

The routed ECO and the rerouted nets left setup at -6.6 ps: the ECO had
estimated +0.04 ps, and the new wires of the 1,599 nets gave back about 7 ps.

Whole sign-off run
------------------

``make signoff SIGNOFF_ARGS=--record`` on the final views of commit e76f94d
took 30 minutes::

    PASS  equiv        6 of 6 items passed, 214 s
    OPEN  mutants      1 of 2 items passed, 230 s
    PASS  gatesim      24 of 24 items passed, 459 s
    PASS  lvs          7 of 7 items passed, 664 s
    FAIL  electrical   13 of 14 items passed, 707 s
    OPEN  slack        35 of 36 items passed, 715 s
    FAIL  ir           2 of 3 items passed, 1139 s
    PASS  drc          3 of 3 items passed, 1174 s
    PASS  routing      6 of 6 items passed, 1315 s
    FAIL  rtl          ...
    SIGNOFF FAIL bpf_core (not signed off): 23 passed; failed: rtl, ir, electrical;
                 open: mutants, slack

          setup/func/SS: -0.006623 ns, pipe.u_issue.queue_head[1] to
                 pipe.u_issue.xm_data[20]; 22 of 16740 endpoints miss, by 0.0369 ns in all
          drop/VDD: 0.741 % (at most 2), 5.19 mV at memory.u_slots.g_slot[1].u_odd.ram
          drop/VSS: 0.797 % (at most 2), 5.58 mV at memory.u_slots.g_slot[3].u_even.ram
          hold/func/FF: 0.005294 ns; port_skew/func/SS/clk_core: 0.019593 ns

The rtl, ir and electrical checks failed only on their pending rows, whose
misses are gone: every item of each passes (the rtl check proves 7,375 of
7,433 next states and finds no difference from the RTL in 64 random runs of
20,000 cycles). The rows are removed, so the same views would end SIGNOFF
OPEN on setup and mutants.

``make own-checks`` on the same views: the X check and the shift
simulation of all 8 chains pass, and so do the outline (56.2%) and the Vt
mix (no SLVT at any stage or in the GDS). The port-register check fails
(12 packet and 2 verdict registers deeper than 94.9 um, worst
``memory.u_slots.filled[2]`` at 107.4 um), and so does the clock check
(``clk_core`` port registers at 280.0 to 310.2 ps at SS, against 300 ps).

Second ECO round
----------------

Commit 93e8cd1 ran the ECO a second time, on the first round's database and
its own extraction. Rebuffering stopped with ``RSZ-0074`` on routes rebuilt
from the first round's wires, so that round only resizes and swaps pins; it
resized 2 cells and swapped 12 pins, to +0.37 ps estimated. Its detailed
route then met DRT-1231 on the same flop, and the retry destroyed the wires
of the register file's row clock nets beside it. Those nets carry the tree's
wider spacing rule, and routing ended with 168 violations (167 M2 spacing,
one short) and -11.1 ps, so the round was rejected. Commit 7ee8b5e ran it
again with the retry leaving clock nets wired; it met DRT-1231 on the same
flop once more, and its retry was still routing after 55 minutes when the
run was stopped, unfinished. The flow went back to one ECO round (the
scripts of commit e76f94d), which made the final views above.

Sign-off checks on the routed database
--------------------------------------

``signoff run --only rtl,ir,slack,electrical`` ran on the routed database,
with a configuration that differs from ``signoff/bpf_core.toml`` only in that
``[files] odb`` names ``build/route/bpf_core.route.odb`` and no GDS is given::

    PASS  rtl          7 of 7 items passed, 775 s (58 of 24,403 compare points rest
                       on 20,000 random cycles: pipe.u_muldiv.accumulator and others)
    PASS  electrical   13 of 13 items passed, 374 s
    FAIL  slack        33 of 36 items passed, 375 s
            fail setup/func/SS: -0.02621 ns, memory.u_lsu.u_aligner.swap_q to
                 memory.u_stack.entry_data[125]; 238 of 16740 endpoints miss, by 1.649 ns in all
            fail hold/func/FF: -0.00034 ns, memory.u_map_cache.map_req_addr[37] to
                 ctrl.gen_counter[3].value[40]/SI; 1 of 16738 endpoints
            fail hold/shift/FF: the same path

    ERROR ir           the current of clkbuf_regs_0_clk_core, clkbuf_leaf_0_clk_core and
                       4,261 more cannot be counted, since their supply pins are on no supply net

The rtl check, which failed on 3,659 registers in route run 02, passes on
this layout's netlist. The ir check could not run on this database: the
clock tree and repair cells added after the grid stage have their supply
pins joined only by the ECO and final stages' global_connect, so the drop
analysis of the denser grid waits for the final views. The database has no
fill and is the one that the ECO starts from, so these figures are the ECO's
starting point, not a sign-off of the block.
