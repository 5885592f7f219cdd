Release fix run 04: the release run of release 1.3, in parts
============================================================

This is the release run of release 1.3: one ``make signoff
SIGNOFF_ARGS=--record`` from a fresh clone at commit eb8c6eb, the release
commit, with the default thread counts and with ``build/`` a link to an
empty folder outside the clone. It runs in parts. Where a part is stopped,
the next starts the same command again in the same clone at the same commit,
with nothing in the clone changed between the parts. make's stage stamps then
make each stage once, from the same sources, as an uninterrupted run would,
and a stage that was cut off is made again from its start.

The run ended after its first part, with no verdict. At the start of the
next part the clone and its build folder were no longer on the machine, so
no part 2 could continue it, and the release run started again from a fresh
clone at eb8c6eb as release fix run 05 (`record <../release-fix-05/record.rst>`_).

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
     - 2026-12-25 23:44
     - 2026-12-26 04:28
     - release 1.1 from synthesis to its final views; the fault-verdict
       design copy, the patch's synthesis and the splice
     - the fault-verdict layout ECO (``eco/fault_verdict/eco.tcl``), started
       at 04:27 and stopped two minutes in

Part 1 was stopped by a TERM signal to make's process group, since the
machine could not be given to the run for the rest of it, about 5.5 hours
(section Wall time). make removed nothing that a next part would have
needed: the stopped stage had written no database, and its stamp
(``inputs.sha``) was unchanged, so a next part in the same clone would have
made that stage again from its start.

Stages of part 1
----------------

Figures at SS with the flow constraints, in the stages' own reports
(``timing.txt`` of each stage folder).

.. list-table::
   :header-rows: 1

   * - stage
     - start
     - end
     - figures
   * - synthesis, scan, floorplan, power grid
     - 23:44
     - 23:48
     -
   * - placement
     - 23:48
     - 00:03
     -
   * - clock tree
     - 00:03
     - 00:14
     - setup -57.7 ps before repair, -20.5 ps after; hold at FF -15.2 ps
       with 2,641 hold buffers
   * - global route
     - 00:14
     - 00:21
     - setup -63.4 ps before repair, -33.9 ps after; hold at FF +3.5 ps
   * - detailed route and extraction (10 threads)
     - 00:21
     - 01:59
     - 0 violations; the detailed route took 95.5 minutes at a peak of
       26.5 GB
   * - routed ECO (10 threads)
     - 01:59
     - 04:12
     - routed -25.3 ps (TNS -950.0 ps), repaired +25.1 ps estimated; its
       detailed route took 118 minutes at a peak of 29.9 GB and ended with
       0 violations
   * - extraction and Vt swap
     - 04:12
     - 04:18
     - -17.6 ps after the routed ECO, +6.0 ps after 84 Vt swaps
   * - release 1.1's final views
     - 04:18
     - 04:23
     - ``func`` setup +6.0 ps at SS, hold +6.2 ps at FF; ``shift`` setup
       +3,896.9 ps at SS
   * - fault-verdict design copy, patch synthesis, splice
     - 04:23
     - 04:27
     -
   * - fault-verdict layout ECO (14 threads)
     - 04:27
     - cut off
     -

The stage reports of the clock tree, global route, routed ECO and Vt swap
(``timing.txt``, ``timing_vt.txt``, ``vt_swaps.txt``) are byte for byte those
of the development build of release fix runs 02 and 03, and so is release
1.1's final netlist. The final figures equal route run 05's.

Wall time
---------

Part 1 made release 1.1 in 4 hours 39 minutes. The rest of the run, from
the stage that was cut off, takes about 5.5 hours by release fix runs 02
and 03: the fault-verdict layout ECO about 110 minutes, the release fix
layout ECO about 100, their final views about 25, and the three sign-off
parts, each a sign-off run, the hand-off views and the own checks side by
side, about 35 each.
