Fault-verdict run 02: the ECO routed from release 1.1's guides and wires
========================================================================

This run remade the layout ECO of release 1.2 in the development build, on
the base stages of route run 05 (the same twelve stamps), after fault-verdict
run 01 had missed setup by 1.5 ps at SS and the clock insertion bound by
5.9 ps. It ran at commits eb6d1e5 to 0ad3a4d, with the layout ECO on 14
threads (``FV_ECO_THREADS=14``) and the rest on 10. It is a development run,
not the release run: release 1.2 comes from one uninterrupted
``make signoff`` in a fresh clone at its release commit.

Two trials
----------

Run 01 routed the whole design from a full global route. The first trial of
this run routed from the guides of an incremental global route instead, as
the base ECO does. Incremental routing takes up only the nets that change
inside its session, so the 24 spliced nets whose cells legalisation did not
move had no guides. Those 24 took their guides from a full global route, and
every other net got its incremental guides back before the detailed route.
The clock insertion at the ``clk_core`` port registers went back within its
bound (297.5 ps against 300 ps at SS; 305.9 ps in run 01), but setup at SS
was -142.0 ps after the route and -1.9 ps after the Vt swaps, on the
endpoint of run 01 (``queue_head[1]`` to ``xm_data[20]``, flow
constraints). Stage by stage that path was the one of release 1.1, each cell
0.5 to 1 ps slower on its new wires, about 9 ps in all, and all its cells
were LVT already, beyond the Vt swap's reach. The worst paths straight after
the route ran from the core reset through the patch's gates into
``ctrl.xfer_slverr`` and ``ctrl.xfer_rdata``, and the Vt swap took them back.

The second trial (commit cacc629) kept the release 1.1 wires of the 1,195
signal nets on the 210 paths within 30 ps of failing at SS, unless a net
reaches a cell that the splice or the repair added, and routed every other
net from the kept guides, the clock nets and the nets with a non-default
rule among them. The detailed route ended clean in 44 minutes. Setup at SS
was -133.5 ps after the route, +3.1 ps after the setup swaps and +4.9 ps
after the base stage's useful-skew step, which made the ``lsu_clk`` leaf
buffer ``clkbuf_4_0__f_pipe.u_issue.lsu_clk`` RVT. Its sign-off run failed
``frozen`` on that one cell, since the configuration keeps the clock tree
apart from the new leaf. From commit 0ad3a4d the ECO leaves the base stage's
swaps from LVT to RVT out (``eco/fault_verdict/frozen_swaps.py``), and the
Vt swap and final stages ran again on the same routed database.

Result
------

The ECO's whole sign-off run on the views of the second trial
(``signoff run signoff/bpf_core_fault_verdict.toml``, without ``--record``)
ends ``SIGNOFF PASS bpf_core_fault_verdict: 30 passed; not applicable:
antenna, rebuilt, levels, faults``. ``make fv-own-checks`` passes every part:
the base stamp check (0 of 12 stamps changed), the X check with the copy's
bench, the shift simulation of all 8 chains, outline (56.5%), port registers
(deepest 85.4 um against 94.9 um), clocks (``clk_core`` port registers at
248.6 to 297.2 ps at SS) and the Vt mix of six views with no SLVT. The
hand-off views were not made in this run.

Release 1.1's figures are from route run 05's whole sign-off run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (route run 05)
     - fault-verdict run 02
   * - cells added
     - n/a
     - 341 (goal at most 400)
   * - cells removed
     - n/a
     - 0
   * - cells resized (Vt swaps)
     - n/a
     - 284
   * - cells moved
     - n/a
     - 0 (goal at most 0)
   * - nets rerouted
     - n/a
     - 51,952
   * - router violations
     - 0
     - 0
   * - setup, ``func`` at SS
     - +6.0 ps
     - +3.1 ps
   * - hold, ``func`` at SS
     - +14.2 ps
     - +14.9 ps
   * - setup, ``func`` at TT
     - +211.8 ps
     - +212.6 ps
   * - hold, ``func`` at TT
     - +14.7 ps
     - +14.0 ps
   * - setup, ``func`` at FF
     - +296.3 ps
     - +297.8 ps
   * - hold, ``func`` at FF
     - +6.2 ps
     - +1.8 ps
   * - setup, ``shift`` at SS
     - +3896.9 ps
     - +3898.5 ps
   * - hold, ``shift`` at SS
     - +14.2 ps
     - +14.9 ps
   * - setup, ``shift`` at TT
     - +3929.7 ps
     - +3931.0 ps
   * - hold, ``shift`` at TT
     - +14.7 ps
     - +14.0 ps
   * - setup, ``shift`` at FF
     - +3947.9 ps
     - +3948.8 ps
   * - hold, ``shift`` at FF
     - +6.2 ps
     - +1.8 ps
   * - placed cells
     - 66,362
     - 66,703
   * - utilization
     - 56.3%
     - 56.5%
   * - wire length
     - 538,027 um
     - 549,198 um
   * - power on the workload, TT
     - 110.2 mW
     - 110.3 mW
   * - IR drop
     - 0.80%
     - 0.80%

Hold at FF falls from +6.2 ps to +1.8 ps. The ECO repairs setup only, since
hold stays positive at both corners after the route.

Wall time
---------

Second trial: the layout ECO 49 minutes on 14 threads, of which the detailed
route took 44 (32.3 GB at its peak); extraction 1, the Vt swap 3, final
views 3; the ECO's sign-off run 18, with its own checks after it (not
timed). The first trial's detailed route took 40 minutes, with a fresh clone's
base stages running beside it.

Not done
--------

- The hand-off views of these databases were not made.
- ``signoff run --release`` was not run. By the design's own bench alone,
  without the scan clock run that kills mutant 0, the patched design kills
  25 of 30 mutants (83.3%), under the release bar of 85%.
