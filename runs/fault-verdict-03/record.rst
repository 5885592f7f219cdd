Fault-verdict run 03: the release run of release 1.2
====================================================

This run is release 1.2's release run: one uninterrupted
``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit cc599a2,
with ``build/`` inside the clone and the default thread counts
(``NUM_THREADS=10``, ``ECO_THREADS=10``, ``FV_ECO_THREADS=14``), on the
15-core machine. It built release 1.1 from synthesis to its final views,
made the patched copy and its synthesis, made the fault-verdict ECO on
release 1.1's final database, and ran the whole sign-off run, the hand-off
views and the own checks of release 1.1 and then of release 1.2. The
recipe of the ECO is the one that fault-verdict run 02 found in the
development build.

Verdicts
--------

- release 1.1: ``SIGNOFF PASS bpf_core: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
- release 1.2: ``SIGNOFF PASS bpf_core_fault_verdict: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``

Release 1.1 came out as in route run 05: setup +6.0 ps at SS and hold
+6.2 ps at FF, the same routed wire length (537,967 um before the ECO), and
every own check passing on its views. Its stamps from global routing on
differ from route run 05's, since each hashes the database of the stage
before, and the clock tree stage wrote a database of the same size and
slack whose bytes differ. So "the same stamps" holds for synthesis to clock
trees across builds, and for all twelve within one build.

Before and after
----------------

Release 1.1's figures are from route run 05's whole sign-off run, the ECO's
from this run's (``signoff run signoff/bpf_core_fault_verdict.toml
--record``). Setup and hold are the worst slack of each mode and corner.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (route run 05)
     - fault-verdict run 03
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

Every check of the ECO's sign-off run passes. The frozen checks hold ports,
pins, pin order, outline and placement (no cell of the start moved or
removed), the clock tree apart from the new leaf and its 32 registers, and
M8, M9, V7 and V8. Equivalence proves every register and output against the
resynthesized patched netlist. The hand-off views of release 1.2 were all
written (``make fv-views``), with the abstract check and the port-arc table
passing, and the ECO's own checks all pass: the base stamp check (0 of 12 changed), the X check of
the final netlist with the copy's bench, the shift simulation of all 8
chains (chain 6 with the 32 new registers), outline (56.5%), port registers
(deepest 85.4 um against 94.9 um), clocks (``clk_core`` port registers at
248.6 to 297.2 ps at SS, ``clk_cfg`` at 261.1 to 270.8 ps) and the Vt mix of
six views with no SLVT cell.

Base stage stamps
-----------------

The splice stage listed the stamps of the twelve base stages before the
layout ECO, and ``make fv-own-checks`` checked them after the ECO's final
views (``eco/fault_verdict/base_stamps.py``).

.. list-table::
   :header-rows: 1

   * - stamp
     - before
     - after
   * - ``synth/inputs.sha``
     - 80271eb22974ac4a
     - 80271eb22974ac4a
   * - ``scan/inputs.sha``
     - 43544ed096e1708b
     - 43544ed096e1708b
   * - ``floorplan/inputs.sha``
     - 5e1831d9d5844414
     - 5e1831d9d5844414
   * - ``pdn/inputs.sha``
     - ab03da376414af43
     - ab03da376414af43
   * - ``place/inputs.sha``
     - 5cca75b216787e19
     - 5cca75b216787e19
   * - ``cts/inputs.sha``
     - dd7f3d8336dbbba2
     - dd7f3d8336dbbba2
   * - ``grt/inputs.sha``
     - 82bb941f70236928
     - 82bb941f70236928
   * - ``route/inputs.sha``
     - 5c79b8964e3be84b
     - 5c79b8964e3be84b
   * - ``route/extract.sha``
     - 56c60f2f1588abab
     - 56c60f2f1588abab
   * - ``eco/inputs.sha``
     - d50481c3449917fb
     - d50481c3449917fb
   * - ``eco/vt.sha``
     - c773985acfabe87b
     - c773985acfabe87b
   * - ``final/inputs.sha``
     - 9eadba9cbbbc66dc
     - 9eadba9cbbbc66dc

The check reads 0 of 12 stamps changed. ``make fv-base-stamps-bad`` changes
one stamp in a copy of the listing and fails.

Wall time
---------

On the 15-core machine, from 20:36 to 00:21 UTC the next day (3 hours 45 minutes):

- release 1.1: synthesis and scan 2 minutes, placement 12, clock trees 6,
  global route 5, detailed route 53 (26.1 GB at its peak), extraction 1,
  the routed ECO 55 (its detailed route 48, 29.7 GB), extraction and the Vt
  swap 4, final views 1;
- release 1.2: the patched copy and its synthesis 3 minutes, the splice
  under 1, the layout ECO 42 on 14 threads (its detailed route 38,
  32.8 GB), extraction 1, the Vt swap 2, final views 1;
- the sign-off run of release 1.1 with its hand-off views and own checks
  side by side 19 minutes, then release 1.2's 18.

Not done
--------

- ``signoff run --release`` was not run. By the design's own bench alone,
  without the scan clock run that kills mutant 0, the patched design kills
  25 of 30 mutants (83.3%), under the release bar of 85%.
- Hold at FF is +1.8 ps, against +6.2 ps in release 1.1. The ECO
  repairs setup only, since hold stays positive after the route.
