Release fix run 05: the release run of release 1.3
===================================================

This is the release run of release 1.3: one ``make signoff
SIGNOFF_ARGS=--record`` from a fresh clone at commit eb8c6eb, the release
commit, with the default thread counts and with ``build/`` a link to an
empty folder outside the clone. It could run in parts, each starting the same
command again in the same clone; it ran in one part of 5 hours 42 minutes.

It starts the release run again from the beginning, since the clone of
release fix run 04 was no longer on the machine when its second part was due.

Parts
-----

.. list-table::
   :header-rows: 1

   * - part
     - start (UTC)
     - end (UTC)
     - stages made
     - stage cut off
   * - 1
     - 2026-12-26 14:06
     - 2026-12-26 19:48
     - every stage of ``make signoff``, from synthesis to the release fix
       configuration's sign-off part; make ended with status 0
     - none

Stages
------

Figures at SS with the flow constraints, in the stages' own reports
(``timing.txt`` of each stage folder); times are the first and last file
that each stage wrote.

.. list-table::
   :header-rows: 1

   * - stage
     - start
     - end
     - figures
   * - synthesis, scan, floorplan, power grid
     - 14:06
     - 14:10
     -
   * - placement
     - 14:10
     - 14:22
     -
   * - clock tree
     - 14:22
     - 14:28
     - setup -57.7 ps before repair, -20.5 ps after; hold at FF -15.2 ps
       with 2,641 hold buffers
   * - global route
     - 14:28
     - 14:34
     - setup -63.4 ps before repair, -33.9 ps after; hold at FF +3.5 ps
   * - detailed route and extraction (10 threads)
     - 14:34
     - 15:26
     - 0 violations; the detailed route took 50.9 minutes at a peak of
       26.5 GB
   * - routed ECO (10 threads)
     - 15:26
     - 16:23
     - routed -25.3 ps (TNS -950.0 ps), repaired +25.1 ps estimated; its
       detailed route took 45.4 minutes at a peak of 29.5 GB and ended with
       0 violations; after extraction -17.6 ps, +6.0 ps after 84 Vt swaps
   * - release 1.1's final views
     - 16:23
     - 16:26
     - ``func`` setup +6.0 ps at SS, hold +6.2 ps at FF; ``shift`` setup
       +3,896.9 ps at SS
   * - fault-verdict design copy, patch synthesis, splice
     - 16:26
     - 16:28
     -
   * - fault-verdict layout ECO (14 threads), extraction and Vt swap
     - 16:28
     - 17:24
     - placed +6.0 ps, repaired +5.7 ps estimated; 1,195 signal nets on
       210 endpoints keep their wires; 0 router violations, the detailed
       route in 47.5 minutes at a peak of 33.2 GB; after extraction
       -133.5 ps, +3.1 ps after 27 Vt swaps (one swap of a clock buffer left
       out, since the clock tree is frozen)
   * - release 1.2's final views
     - 17:24
     - 17:28
     - ``func`` setup +3.1 ps at SS, hold +1.8 ps at FF; ``shift`` setup
       +3,898.5 ps at SS
   * - release fix design copy, patch synthesis, splice
     - 17:28
     - 17:30
     -
   * - release fix layout ECO (14 threads), extraction and Vt swap
     - 17:30
     - 18:31
     - placed -63.8 ps, hold at FF -3.2 ps with the SRAM check derate;
       repaired +3.0 ps estimated, hold +3.6 ps; 66,999 nets routed again,
       1,086 nets on 194 endpoints keep their wires, 4 nets without guides
       after the incremental global route; 0 router violations, the
       detailed route in 51.0 minutes at a peak of 32.6 GB; after extraction
       -36.6 ps, +4.3 ps after 18 Vt swaps
   * - release 1.3's final views
     - 18:31
     - 18:34
     - ``func`` setup +4.3 ps at SS, hold +4.9 ps at FF with the flow
       constraints; ``shift`` setup +3,896.9 ps at SS
   * - sign-off part of release 1.1: sign-off run, views and own checks
     - 18:34
     - 18:58
     -
   * - sign-off part of release 1.2
     - 18:58
     - 19:24
     -
   * - sign-off part of release 1.3
     - 19:24
     - 19:48
     -

Release 1.1's and release 1.2's stage figures are those of their release
runs, route run 05 and fault-verdict run 03, and release 1.3's those of the
development build of release fix run 03.

Verdicts
--------

From the log of ``make signoff``::

    SIGNOFF PASS bpf_core: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bpf_core_fault_verdict: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bpf_core_release_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The clone lay in a folder with no locked limits beside it, and the lock
check of the first two runs says "there is no ../shared/lock, so nothing
was compared". A link to the locked limits was put beside the clone, outside
it, while the second run went on, and the release fix configuration's run
compared them and passed. ``signoff run --only lock`` of all three
configurations, in a checkout of eb8c6eb beside the locked limits, passed
(2 of 2, 1 of 1 and 1 of 1 items). A later release run should start from a
clone beside the locked limits, so that each configuration's run compares
them.

The hand-off views of all three passed (``abstract_lef: PASS``,
``port_arcs: PASS (63 rows, 0 errors)``, ``vt_mix: PASS``), and so did every
own check: the base stamps of release 1.2 and release 1.3 against their
listings from before each ECO, the X check, the shift simulation, outline,
port registers, clocks and the Vt mix. The ``--record`` runs wrote
``runs/signoff.csv``: the rows of release 1.1 and release 1.2 equal those of
fault-verdict run 03, and the release fix rows are new.

Release 1.3 against release 1.2
-------------------------------

From the sign-off runs' reports, in ps unless named.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (this run)
     - release 1.3 (this run)
   * - setup, ``func``, SS / TT / FF
     - +3.1 / +212.6 / +297.8
     - +4.3 / +158.9 / +237.3
   * - hold, ``func``, SS / TT / FF
     - +14.9 / +14.0 / +1.8
     - +13.5 / +13.9 / +2.5
   * - setup, ``shift``, SS
     - +3,898.5
     - +3,896.9
   * - SRAM checks derated by 10%
     - no
     - yes
   * - cells added, removed, resized, moved (against release 1.2)
     - n/a
     - 13, 4, 98, 0
   * - nets rerouted
     - n/a
     - 46,382
   * - router violations, DRC
     - 0, pass
     - 0, pass
   * - placed cells, utilization
     - 66,703, 56.5%
     - 66,712, 56.5%
   * - wire length
     - 549,198 um
     - 549,520 um
   * - power on the workload at TT; IR drop
     - 110.3 mW; 0.80%
     - 110.3 mW; 0.80%
   * - cells after synthesis of the patched RTL
     - 58,811
     - 58,813
   * - mutants, all and control
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20

Release 1.3's worst paths: setup at SS ``pipe.u_issue.xm_data[20]`` (+4.3);
hold at FF the SRAM input ``memory.u_stack.u_macro`` ``waddr_in[5]`` (+2.5,
with the check derate); the worst output at SS and TT is the gated
``map_rsp_ready`` (+23.9 and +158.9), from ``core_reset_sync.reset_n``. The
block's own clock to output of the four gated outputs (``block_ss.arcs``,
``block_ff.arcs`` of the views), latest at SS and earliest at FF:

.. list-table::
   :header-rows: 1

   * - output
     - latest at SS, rise / fall
     - earliest at FF, rise / fall
   * - ``map_req_valid``
     - 707.3 / 711.8
     - 275.3 / 276.0
   * - ``map_rsp_ready``
     - 712.1 / 715.6
     - 282.6 / 283.3
   * - ``pkt_tready``
     - 797.9 / 791.2
     - 305.0 / 308.1
   * - ``verdict_valid``
     - 781.8 / 774.7
     - 292.2 / 294.7

Own clock check on release 1.3's final views::

    clk_core  slow    540 port registers, insertion 248.8 to 298.6 ps, skew 49.8 ps, 36.1 ps off the tree's mean
    clk_core  fast    540 port registers, insertion 150.9 to 185.4 ps, skew 34.5 ps, 25.5 ps off the tree's mean
    clk_cfg   slow    109 port registers, insertion 261.1 to 270.9 ps, skew 9.8 ps, 5.9 ps off the tree's mean
    clk_cfg   fast    109 port registers, insertion 146.9 to 157.2 ps, skew 10.3 ps, 5.6 ps off the tree's mean

.. image:: layout.png

The final layout of release 1.3, the release fix ECO's cells in magenta.

