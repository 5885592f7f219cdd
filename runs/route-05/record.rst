Route run 05: a full-route ECO and a Vt swap on the routed database
=================================================================

Route run 05 was built from a fresh clone of the repository with ``build/``
linked to an empty folder outside the checkout, on 10 threads
(``NUM_THREADS=10``, ``ECO_THREADS=10``). The clone was moved forward while
the run went on, by commits that changed only the routed ECO, the pending
list and documents: synthesis to global routing ran at commit 71c0abd,
detailed routing at dd03c6a, a first routed ECO at 2e69566 (its final views
failed LVS, below), the routed ECO again at 2c8e607, and the Vt swap, the
final views and a first ``make signoff SIGNOFF_ARGS=--record`` at b2b9329.
That sign-off run found nothing under the three rows of the pending list and
failed on them alone, so they were removed (commit 3a6ffab) and
``make signoff SIGNOFF_ARGS=--record`` ran again at 3a6ffab on the same
final views. Every stage's inputs at the earlier commits equal those at
3a6ffab, so ``make signoff`` at 3a6ffab redoes none of them. Wall time:
synthesis to global routing 23 minutes, detailed routing 51 (26 GB), the
routed ECO 55 (its detailed route 48, 29 GB), extraction and the Vt swap 5,
final views 3, and sign-off with the hand-off views and the own checks side
by side 18.

The stages to detailed routing are those of route run 04 and give the same
database: the placement is identical byte for byte, the timing reports of the
tree and global route are identical, and the routed SPEF differs from route
run 04's only in its date line. The routed database reads -25.3 ps setup at
SS and +4.6 ps hold at FF on its extracted parasitics, as in route run 04.

Before and after, by class
--------------------------

Route run 03's figures are from its record; route run 04's and 05's from
their whole sign-off runs and own checks.

.. list-table::
   :header-rows: 1

   * - class
     - route run 03
     - route run 04
     - route run 05
   * - setup, ``func`` at SS
     - -6.6 ps, 22 endpoints
     - -25.3 ps, 120 endpoints (no ECO in the views)
     - +6.0 ps
   * - hold, worst at FF
     - +5.3 ps
     - +4.6 ps
     - +6.2 ps
   * - transition
     - passes
     - 30 scan-enable pins at 326.1 ps against 320 ps
     - passes
   * - routed ECO
     - routed; retry after DRT-1231
     - 664 and 658 router violations, left out
     - full route, no violation; 84 Vt swaps
   * - port registers, deepest (bound 94.9 um)
     - 107.4 um
     - 85.4 um
     - 85.4 um
   * - ``clk_core`` at the port registers, SS (plan 300 ps)
     - 280.0 to 310.2 ps
     - 248.5 to 299.4 ps
     - 248.2 to 298.6 ps
   * - ``clk_cfg`` mean against ``clk_core``, SS
     - not recorded
     - 20.6 ps later
     - 3.3 ps later
   * - mutants (bar 85% of 30)
     - 25 of 30
     - 26 of 30 alone; tool error in the whole run
     - 26 of 30 (86.7%), control 19 of 20
   * - whole sign-off run
     - SIGNOFF FAIL
     - SIGNOFF FAIL
     - SIGNOFF PASS
   * - own checks
     - port registers and clocks fail
     - all pass
     - all pass

Routed ECO: a full detailed route
---------------------------------

Both incremental ECO attempts of route run 04 ended with 658 and 664 router
violations. Read from the second attempt's report, 340 of them were spacing
between the rails and the root nets of gated clocks (for example
``clknet_0_pipe.u_regfile.g_row[10].row_clk`` against VSS on M1 and M2),
which carry the tree's double-spacing rule and whose wires the ECO had not
touched (only seven clock nets had lost their wires, six leaf nets of resized
flops and the ``clk_cfg`` root), and most of the rest were end-of-line and
short violations of signal nets beside them on M2 and M3. The full route of
the same database had ended clean. The ECO now keeps the unchanged cells
locked in legalisation as before, lets global routing redo the guides of
the changed nets, removes every wire and routes the whole design again from
the guides. On route run 04's database with a margin of 10 ps (commit
71c0abd) that took 40 minutes and ended with no violation, and setup read
-6.6 ps at SS against +10.2 ps estimated. ``DRT-1231`` did not come back:
the full route analyses the pins of every cell. What blocked the scan input
of ``pipe.u_regfile.g_row[6].row_q[25]`` in the incremental route was not
found.

Route run 05's ECO aims 25 ps above zero. Setup repair resized 277 cells,
cloned 3 and swapped pins on 50, to +25.1 ps estimated, and hold repair
found nothing to do. The full detailed route ended with no violation, and
the routed ECO read -17.6 ps at SS with the flow constraints: the new wires
cost 42.7 ps, against 16.8 ps in the 10 ps trial, so the margin does not buy
the last picoseconds.

Vt swap on the routed database
------------------------------

An LVT and an RVT cell of one function have the same size, pins and metal
in the kit's LEF and differ only in the Vt marker layers, so a swap keeps
every wire. The Vt swap stage runs setup repair with Vt swaps as its only
move on the routed ECO's own extraction, then mends transition and skew the
same way::

    routed ECO        slow  setup WNS   -17.6 ps  TNS    -122.2 ps  hold WNS    17.2 ps
    routed ECO        fast  setup WNS   295.9 ps  TNS       0.0 ps  hold WNS     6.2 ps
    after setup swaps slow  setup WNS     0.0 ps  TNS       0.0 ps  hold WNS    17.2 ps
    pins over their transition limit after the swaps: 0
    Vt swaps: 84
    after Vt swaps    slow  setup WNS     6.0 ps  TNS       0.0 ps  hold WNS    17.2 ps
    after Vt swaps    fast  setup WNS   295.9 ps  TNS       0.0 ps  hold WNS     6.2 ps

    eco_vt: pipe.u_regfile.g_row[21].u_gate.cell/SE over its transition limit: driver fanout1323 BUFx2_ASAP7_75t_R to LVT
    eco_vt: leaf clkbuf_4_3__f_pipe.u_issue.lsu_clk BUFx16f_ASAP7_75t_L to RVT: setup WNS 0.01 to 1.77 ps, hold WNS 6.15 to 6.15 ps
    eco_vt: leaf clkbuf_4_1__f_pipe.u_issue.lsu_clk BUFx16f_ASAP7_75t_L to RVT: setup WNS 1.77 to 6.00 ps, hold WNS 6.15 to 6.15 ps
    eco_vt_apply: 84 swaps; nets without wires: 0 before, 0 after

These figures use the flow constraints, in which ``scan_en`` is free and
every shift path is timed at the functional period. The setup repair made 81
RVT cells LVT, the transition repair one, and the skew step two leaf clock
buffers RVT; the LVT share of the final layout is 49.9% (fill included).

The first version of the stage (commit 2e69566) let the resizer
write the database. The resizer reports each swap to the global router,
which then removed the wires of every net on the 81 swapped cells, and the
sign-off run of those final views failed LVS and parasitics on 282 open
nets while the final report read +10.4 ps on the missing wires. The stage
now chooses the swaps in one session and applies them in another without
the global router, which fails if any net has lost its wires; that check
fails on the first version's database (282 nets) and passes on this run's
(0 before and after).

The last setup path is the issue select, ``pipe.u_issue.queue_head[1]`` to
``pipe.u_issue.xm_data[20]``, 38 cells, every one LVT after the swap. Its
capture register sits on the gated ``lsu_clk`` branch, whose leaf arrived
about 30 ps before the launching leaf; two of that branch's leaf buffers
became RVT, which took the path from +0.01 to +6.0 ps, with hold unchanged.
The trial of the stage on this run's routed ECO, in a second clone, gave the
same swaps and the same figures as the run.

Whole sign-off run
------------------

``make signoff SIGNOFF_ARGS=--record`` at 3a6ffab, 18 minutes with the views
and own checks beside it::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 14 s
    PASS  mutants      2 of 2 items passed, 161 s
    PASS  gatesim      24 of 24 items passed, 279 s
    PASS  lvs          7 of 7 items passed, 291 s
    PASS  parasitics   3 of 3 items passed, 354 s
    PASS  electrical   13 of 13 items passed, 355 s
    PASS  slack        36 of 36 items passed, 356 s
    PASS  ir           2 of 2 items passed, 567 s
    PASS  drc          3 of 3 items passed, 572 s
    PASS  routing      6 of 6 items passed, 673 s
    PASS  rtl          7 of 7 items passed, 894 s
    PASS  clocks       16 of 16 items passed, 1068 s
    SIGNOFF PASS bpf_core: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack by mode and corner, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - ``func``
     - +6.0
     - +14.2
     - +211.8
     - +14.7
     - +296.3
     - +6.2
   * - ``shift``
     - +3,896.9
     - +14.2
     - +3,929.7
     - +14.7
     - +3,947.9
     - +6.2

Other figures of the run: 66,362 placed cells (58,666 after synthesis),
utilization 56.3%, 538,027 um of wire and 774,431 vias, static drop 0.80%
(5.58 mV) at the worst rail, 110.2 mW on the workload at TT, ``clk_core``
port skew 37.3 ps from the mean, benchmark filter 48 cycles. The mutant draw
caught 26 of 30 (the same four survivors as before, each listed with its
reason in the specification) and 19 of 20 in control. The RTL check proves
24,345 of 24,403 compare points and rests the other 58
(``pipe.u_muldiv.accumulator`` and others) on 20,000 random cycles.

The first sign-off run at b2b9329, on the same views, passed every item but
the three pending rows (``nothing fails under the pending row ... remove the
row``), and ended SIGNOFF FAIL on slack and electrical for that reason only.

Own checks in the same ``make signoff``: the X check, the shift simulation
of all 8 chains on the final netlist, the outline (56.3%), the port
registers (deepest 85.4 um against 94.9 um, packet and verdict), the clocks
(``clk_core`` port registers 248.2 to 298.6 ps at SS, ``clk_cfg`` 260.8 to
269.9 ps) and the Vt mix (no SLVT at any stage or in the GDS) all pass.
``make views`` passed its abstract check and port-arc table.

What was not done
-----------------

- The run was made in one clone that was moved forward between stages, not
  in one clone at one commit from start to end. The stamps show that no
  stage's inputs changed, and the routed SPEF equals route run 04's, but a
  single uninterrupted ``make signoff`` at 3a6ffab was not run.
- What blocked the scan input in the incremental ECO route was not found;
  the full route took its place.
- The skew step may lower hold slack on the registers behind a swapped leaf
  as long as the design's worst hold slack does not fall; hold on those
  registers was not listed separately.
