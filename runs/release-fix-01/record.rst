Release fix run 01: the bench runs, a release run that was stopped, and the layout ECO on a stand-in database
=============================================================================================================

This run covers release 1.3's first work on the machine. The RTL and bench
changes were checked on the patched copies. A release run of commit 15bcec6
was started and then stopped in release 1.1's routed ECO, because it would
not have finished in time. The layout ECO was then tried on that build's
routed database of release 1.1, which stands in for release 1.2's final
database. Release 1.3 is not signed off, and no sign-off run of its
configuration was made.

Bench runs
----------

Two copies were built with Verilator from the same bench and cases
(``tests.patch``, the bench part of ``eco/release_fix/release_fix.patch``).
The first applied the fault-verdict patch and then only the bench part, which
is release 1.2's RTL. The second applied both patches whole, which is release
1.3's RTL. Each run was given ``+seed=1``.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.2 RTL
     - release 1.3 RTL
   * - ``test=reset_ports``
     - BENCH FAIL, 10 errors
     - BENCH PASS (15 frames, 10 verdicts, 6 map requests)
   * - ``test=map_top``
     - BENCH FAIL, 10 errors
     - BENCH PASS (75 frames, 75 verdicts, 74 map requests)

The first errors on release 1.2::

    error at cycle 215: pkt_tready still high after the second clk_core edge of a core reset
    error at cycle 215: verdict_valid still high after the second clk_core edge of a core reset
    error at cycle 872: map_req_valid still high after the second clk_core edge of a core reset
    error at cycle 368: verdict 000000000badf00d, expected 0000000000005626 (packet at beat 0, length 60)
    error at cycle 5334: 0 packets still queued, 0 waiting for a verdict, 1 map requests missing

The bench-wide monitor also fails ``map``, ``reset_core``, ``reset_sweep``,
``fault_verdict`` and ``survivors`` on release 1.2, all with ``pkt_tready``
high during a core reset. On release 1.3, ``make rf-function`` passes with 16
of 16 bench runs (the twelve of design.json, ``scan_clock``, ``survivors`` and
the two new runs) in 18 s.

Both new runs stop at the bench's limit of 10 errors on release 1.2.
``reset_ports`` therefore never reaches its last case there, and ``map_top``
stops in its second. The pin falls at one point in the cycle, and the port
levels are sampled at clock edges, not continuously.

Release run, stopped
--------------------

A fresh clone of 15bcec6 ran ``make signoff SIGNOFF_ARGS=--record`` with the
default thread counts from 07:23 UTC. Each stage took 1.4 to 1.8 times as
long as in fault-verdict run 03, on a machine that replaced the one of that
run.

.. list-table::
   :header-rows: 1

   * - stage
     - fault-verdict run 03
     - this run
   * - synthesis and scan
     - 2 min
     - 4 min
   * - placement
     - 12 min
     - 17 min
   * - clock trees
     - 6 min
     - 10 min
   * - global route
     - 5 min
     - 9 min
   * - detailed route
     - 53 min
     - 97 min
   * - routed ECO
     - 55 min (its detailed route 48)
     - its detailed route still in the 3rd iteration, with 1,236 violations,
       after 89 min

At that rate the whole target could not end in the time available, so the
run was stopped at 11:21. Its routed database of release 1.1 timed at SS as
route run 04's did, -25.3 ps in ``func`` before the routed ECO.

SRAM check derate
-----------------

The routed database and its extraction were timed in one session a corner
with the ``func`` constraints, first as they stand and then with
``constraints/bpf_core.macro_checks.sdc`` read after them. These figures are
the worst slack at an SRAM input:

.. list-table::
   :header-rows: 1

   * - check
     - without the check derate
     - with it
   * - setup at SS (``pipe.u_fetch.g_bank[3]``, ``ce_in``)
     - +85.6 ps
     - +80.6 ps
   * - hold at FF (``memory.u_slots.g_slot[1].u_odd``, ``wdata_in[18]``)
     - +5.8 ps
     - +0.8 ps

So the derate costs 5 ps at each SRAM input, which is 10% of the 50 ps setup
and hold times. Setup at the SRAMs keeps over 80 ps. Hold at FF becomes the
block's worst hold endpoint, at +0.8 ps, where release 1.2 signs off +1.8 ps
without the derate. The shift rows of that STA run are not given, since the
derates of the ``func`` constraints stayed loaded when the shift
constraints were read.

Layout ECO on the routed database
---------------------------------

``eco/release_fix/splice.py`` and ``eco/release_fix/eco.tcl`` ran on the
routed database (``build/route/bpf_core.route.odb``, release 1.1 before its
routed ECO) and its extraction, in place of release 1.2's final views. The
splice added 6 cells and renamed the four registers. It moved 1 to 3
functional loads off each register's QN net and gated them with the same
reset-tree net. It found the top check as ``_018833_``, an OR3 that gives its
complement, which is the same net as in the synthesized netlist. 64 of the 512
patterns set the check, and the net matched on all 512.

.. list-table::
   :header-rows: 1

   * - step
     - SS setup
     - FF hold
   * - placed (flow constraints with the SRAM check derate)
     - -94.8 ps
     - +0.8 ps
   * - after Vt swap and hold repair
     - -0.5 ps
     - +3.4 ps

The design repair added 6 slew buffers and the hold repair 2 hold buffers,
so 14 cells in all, and no cell of the start moved. The Vt swap changed 870
cells toward the 25 ps margin. It starts from -94.8 ps because this database
precedes the routed ECO that closes release 1.1. After the repair, the worst
SRAM input keeps +3.4 ps of hold at FF and +80.6 ps of setup at SS.

Only 12 nets met a new cell and lost their wires, and 4 nets had no guides
after the incremental global route. The detailed router still assigned
tracks to every net and worked over the whole die, at up to 32.8 GB. Its
iterations ended with 5,160 violations (21 minutes) and then 700. In the
third it stopped::

    [ERROR DRT-1231] Pin pipe.u_regfile.g_row\[6\].row_q\[25\]$_SDFF_PN0_/SI does not have access point

This is the flop on which the base ECO stopped in route runs 03 and 04, and
which the base ECO's route guard clears by routing its neighbours' nets
again. The release fix ECO has no such guard. Its fallback took over and
stripped 64,273 nets, keeping 1,451 nets on 327 paths within 30 ps at SS,
and started the full route again. That route was at 30% of its first
iteration, with 5,230 violations, when it was stopped.

So the ECO needs the base ECO's DRT-1231 guard before the fallback, and
routing only the changed nets saves no router time on this design. The
router redoes the whole die either way, about 40 minutes on 14 threads here
before the stop.

Not done
--------

- The release run of release 1.3, and so every figure of the README's
  targets table for it. Release 1.2 stays the signed-off release.
- The splice and the layout ECO on release 1.2's final database, the final
  stage, the hand-off views and the own checks of release 1.3, and any
  sign-off run of ``signoff/bpf_core_release_fix.toml`` past lock, design and
  bench.
