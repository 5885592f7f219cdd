Release fix run 02: release 1.2 rebuilt in a development build, and the release fix ECO started on it
=====================================================================================================

This run is not a release run. A development build continued the stopped
release run of release fix run 01 (a fresh clone of 15bcec6, stopped in
release 1.1's routed ECO): its build folder, made from committed files up to
the routed database and its extraction, was copied beside a clone of
7f0d1d3, and ``make fv-final`` and then ``make rf-final`` ran in it with the
default thread counts. The stamps of every stage up to the extraction
matched, so those stages were not run again. Commit f9d7591's change to
``eco/release_fix/eco.mk`` was applied to the clone before ``make rf-final``.

Release 1.3 is not signed off. The release fix ECO's detailed route was
still running when the session ended, so no routed database, final view or
sign-off run of release 1.3 came out of this run.

Releases 1.1 and 1.2 came out as signed off
--------------------------------------------

Every figure that the stages print matched fault-verdict run 03 and route
run 05. These figures come from the stages' own reports
(``timing_vt.txt`` of each Vt swap stage), with the flow constraints.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (routed ECO)
     - release 1.2 (fault-verdict ECO)
   * - setup at SS after the detailed route
     - -17.6 ps
     - -133.5 ps
   * - setup at SS after the Vt swap
     - +6.0 ps (84 swaps)
     - +4.9 ps (28 swaps)
   * - hold at FF
     - +6.2 ps
     - +1.8 ps
   * - router violations
     - 0
     - 0

Release 1.2's final views were then timed in mode ``func`` with
``openroad``, one corner a session, first with the ``func`` constraints and
then with ``constraints/bpf_core.macro_checks.sdc`` read after them:

.. list-table::
   :header-rows: 1

   * - check
     - without the check derate
     - with it
   * - worst setup at SS (any endpoint)
     - +3.10 ps
     - +3.10 ps
   * - worst setup at an SRAM input at SS (``pipe.u_fetch.g_bank[3]``, ``ce_in``)
     - +80.93 ps
     - +75.93 ps
   * - worst hold at FF (``memory.u_slots.g_slot[1].u_odd``, ``wdata_in[18]``)
     - +1.81 ps
     - **-3.19 ps**

So release 1.2, judged with the 10% margin on the SRAMs' checks, misses hold
at FF by 3.2 ps at one SRAM input. The next worst SRAM input keeps +1.29 ps.
The SS figure of the sign-off run (+3.1 ps) sits on a register path, and the
check derate does not move it.

Release fix ECO on release 1.2's final database
-----------------------------------------------

The splice added 6 cells and renamed the four registers. It moved 4, 4, 1
and 2 loads off the QN nets of ``req_valid_q``, ``rsp_ready_q``,
``tready_q`` and ``valid_q`` onto the gated nets, and gated the top check
(``_018833_``, matched on all 512 patterns, 64 of which set it) with
``m1_phase2``, as on release 1.1's routed database in release fix run 01.

.. list-table::
   :header-rows: 1

   * - step (estimated parasitics for new nets)
     - setup at SS
     - hold at FF
   * - placed
     - -63.8 ps (TNS -640.3 ps)
     - -3.2 ps
   * - after 80 Vt swaps and 3 hold buffers
     - +3.0 ps
     - +3.6 ps

The placed setup misses start at ``core_reset_sync.reset_n``, run through
two buffers of the reset tree and the new gate of ``req_valid_q``, and then
through the map cache's logic, which reads the gated ``map_req_valid`` as
the patched RTL does, to ``ctrl.xfer_rdata[*]``. The worst, at
``ctrl.xfer_rdata[11]``, arrives at 1,450.8 ps. In release 1.2 the same
logic started at the register's own output. The Vt swap did not reach its
25 ps margin (RSZ-0062). The hold
repair added 3 buffers, so 9 cells were added in all, and no cell of the
start moved.

The route step kept the wires of 1,086 signal nets on 194 paths within 30 ps
of failing at SS. It removed the wires of 66,999 nets to route them again.
After the incremental global route, 4 nets had no guides and took the full
global route's. The detailed route started at about 17:13 UTC and had not
finished when the session ended.

Wall time and memory on this machine
------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - fault-verdict run 03
     - this run
   * - release 1.1's routed ECO, whole
     - 55 min
     - 118 min
   * - its detailed route (10 threads)
     - 48 min, 29.7 GB
     - 106 min, 29.7 GB
   * - extraction, Vt swap and final views of release 1.1
     - 5 min
     - 12 min
   * - fault-verdict layout ECO, whole
     - 42 min
     - 107 min
   * - its detailed route (14 threads)
     - 38 min, 32.8 GB
     - 96 min, 32.3 GB

The router used 9 to 10 cores throughout, so this machine's cores run at
about half the speed of those of fault-verdict run 03. At that speed one
``make signoff`` from a fresh clone needs about 8 hours: release 1.1 about 4,
each ECO about 2, and the sign-off runs after them.

A sign-off part was tried beside the fault-verdict ECO, to learn whether the
three configurations' sign-off runs could overlap the next layout ECO:
release 1.1's ``signoff run``, ``make views`` and ``make own-checks``, side
by side in a memory group capped at 13 GB. The group reached the cap within
10 minutes. The cap killed the sign-off run, and the part was then stopped.
The layout ECO's router took 32.3 GB at its peak. So on this 48 GB machine a
sign-off part cannot run beside a layout ECO, and ``make signoff`` keeps the
configurations' sign-off parts after all the layout work.

Not done
--------

- The release fix ECO's detailed route, its Vt swap and final views, the
  hand-off views and own checks of release 1.3, and any sign-off run of
  ``signoff/bpf_core_release_fix.toml`` past lock, design and bench.
- The release run.
- Sign-off runs of releases 1.1 and 1.2 in this build. Their stage figures
  match fault-verdict run 03, where both signed off.
