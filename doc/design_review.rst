Design review
=============

The plan was reviewed before design work by reading it against the
requirements, and a second time later. Each finding below gives the failing
case, its severity, the fix or the reason for none, and the test or run that
covers it. Bench runs are named by their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - ID
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A program reads the packet length, or data and data_end, from the
       context (``*(u32 *)(r1 + 0)``). With only packet, stack and map
       spaces, every such packet got verdict 0 and direct packet access
       could not run.
     - Read-only context space. r1 holds its base at start, and the fields
       come from flops on the aligner bus.
     - ``test=review``: context reads and loads between data and data_end,
       checked against the model
   * - R2
     - high
     - ``r2 = *(u16 *)(r2 + 12); if r2 != 8 goto drop`` on an IPv4 frame.
       With every packet load byte-swapped, LDX read 0x0800 and every IPv4
       packet was dropped.
     - Only LD_ABS and LD_IND byte-swap. LDX is little-endian.
     - ``test=review``: one field read by LD_ABS and by LDX, both sizes
   * - R3
     - high
     - The 48-cycle filter. With no stall the verdict comes about 41 cycles
       after slot ready, and one mispredicted forward branch, a JA, a split
       pair and a load-use wait give 49.
     - The program head is fetched, decoded and renamed before the slot is
       ready. Only memory instructions wait for the slot.
     - ``test=workload``: ``FIGURE filter_cycles`` against the goal of 48;
       the counted schedule in the specification
   * - R4
     - high
     - The host writes the upper half of an instruction, which passes the
       check against the old lower half, then writes CALL into the lower
       half, which nothing checks.
     - The loader checks the lower half on arrival, holds it with its
       address and commits on the matching upper half. An unmatched upper
       half gets SLVERR.
     - ``test=loader``: halves in both orders, CALL in the lower half, an
       upper half alone, each response and the store read back
   * - R5
     - medium
     - The program macro has no write mask, so writing instruction 1 of row
       0 rewrote instruction 0.
     - Row write as read-modify-write while halted.
     - ``test=loader``: instructions loaded one at a time in random order,
       whole program read back
   * - R6
     - medium
     - Valid bits in the tag macro are not reset. After a core reset alone a
       load hits a line from before the reset, and at power-up the hit is X.
     - 256 valid flops cleared by reset and by invalidate in one cycle. The
       macro holds the 34 tag bits.
     - ``test=map``: line changed in memory, core reset alone, load returns
       the new value. The four-state simulation of the gate-level netlist
       (``make xcheck``) finds no X on a control output after reset.
   * - R7
     - medium
     - A map load just behind a faulting packet load misses, the request
       rises as the program ends, the host invalidates and the stale refill
       lands afterwards.
     - A refill is requested only for the oldest instruction. Invalidate
       completes only with no refill outstanding.
     - ``test=map``: window fault followed by a map miss, then invalidate
       with a delayed response; no request for the squashed load
   * - R8
     - medium
     - ``rst_cfg_n`` alone during traffic cleared run, offset and limit, so
       the core halted and later packets got verdict 0.
     - Run, offset and limit are core registers, reset only by
       ``rst_core_n``.
     - ``test=reset_cfg``: ``rst_cfg_n`` alone in mid-traffic
   * - R9
     - medium
     - With ICG SE tied to ``scan_en`` held at 1, OpenSTA passes no edge,
       so the gated flops get no shift-path hold repair in the flow.
     - The flow SDC leaves ``scan_en`` free, so shift-path hold is
       repaired with the gated flops clocked.
     - ``signoff run`` in mode ``shift``, hold at FF, after the first routed
       pass
   * - R10
     - medium
     - Two separate trees give about 170 ps of skew between ``clk_core``
       and ``clk_cfg`` on every crossing and about 1,000 hold buffers.
     - A delay at the ``clk_cfg`` root after the tree brings its mean
       latency to the core tree's, at both corners.
     - Clock latency report after the tree, both corners (clock tree run
       01: within 5.3 ps at SS and 10.2 ps at FF)
   * - R11
     - low
     - 2,186 macro input pins each need about 50 ps of hold, which adds
       4,000 to 10,000 hold cells to the size and the channels.
     - Counted in the size estimate. Pin-edge channels are at least 10 um.
     - Cell count by stage in the run table; the floorplan check
   * - R12
     - medium
     - The loader rejects BPF-to-BPF calls and atomics, which the verifier
       accepts.
     - Stack atomics run as read-modify-write in the load/store pipe.
       BPF-to-BPF calls stay rejected, since the callee's frame size is not
       in the bytecode.
     - ``test=review``: each stack atomic against the model; a pseudo call
       rejected with code 2

The runs that cover R9 and the hold part of R11 need routing and extraction,
which have not been run yet. Clock tree run 01 covers R10 before routing and
inserted 10,346 hold buffers, more than the 4,000 to 10,000 that R11 expected. The floorplan check covers the channel
widths of R11.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - ID
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - A program that exits without a packet access raises a verdict with
       no packet, then another, without end.
     - EXIT and faults commit only while a slot is ready.
     - ``test=review``: a program with no packet access, verdicts counted
       against packets
   * - S2
     - medium
     - The ``shift`` sign-off SDC held ``scan_en`` at 1, so the scan paths
       of clock-gated flops had no clock and no check.
     - None. Sign-off times the registers behind an ICG whose SE is held at
       1, so the ``shift`` SDC keeps ``scan_en`` at 1, as the mode is
       defined. The early sign-off run on placement run 02 finds no
       unconstrained endpoint in mode ``shift``.
     - ``signoff run --early`` on the placed database (CI); hold with
       parasitics waits for the first routed pass
   * - S3
     - medium
     - Halting a core whose program waits for a packet either left its head
       in the pipeline or never completed.
     - A program without a slot is discarded at halt. Run refetches from
       instruction 0.
     - ``test=review``: halt while waiting, load another program, run
   * - S4
     - medium
     - An unaligned map load across a 32-byte line was checked against one
       tag only.
     - A crossing load checks both tags and refills each missing line.
     - ``test=map``: 8 bytes at line offset 28 with the second line
       invalid and with a foreign tag
   * - S5
     - medium
     - After a reset of one domain, the control registers and the core's
       working copies disagree.
     - Run, offset and limit live in the core. Reads return the core's
       values, and accesses during core reset get SLVERR.
     - ``test=reset_core``: accesses during core reset get SLVERR, registers read the core's values after it

Review of the fault-verdict change
----------------------------------

The plan for release 1.2's fault-verdict ECO was reviewed before it was
built. One point was raised and not taken: the lock rule was read as needing
a limits file named after the ECO configuration, but a configuration of that
name that includes ``bpf_core.limits.toml`` passes the lock check, and the
change's own targets stay in its own file.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - ID
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - The ECO runs the base synthesis script on the patched copy and writes
       the base netlist, so the base equivalence compares release 1.1's
       layout with the patched netlist and the next ``make`` rebuilds the
       base from the patched RTL.
     - Everything of the ECO lies under ``build/fault_verdict``. The copy's
       synthesis runs the base script in the copy's own folder.
     - Base stage stamps before and after the ECO, listed in the record of
       fault-verdict run 03
   * - E2
     - high
     - Routing only the changed nets met 658 and 664 router violations and a
       DRT-1231 stop in route run 04, and a full route moves setup by 17 to
       43 ps against +6.0 ps of margin.
     - The base ECO's recipe: fill removed, new cells padded, a full detailed
       route, extraction, then setup repair by Vt swap on the extracted
       parasitics. The detailed route follows the guides of an incremental
       global route; only the 24 new nets that it leaves without guides take
       theirs from a full global route. The signal nets of paths within
       30 ps of failing at SS keep release 1.1's wires, and the Vt swap
       leaves the clock tree alone.
     - The record of fault-verdict run 03: router violations, setup and
       hold in both modes at SS, TT and FF
   * - E3
     - medium
     - Copying whole fan-in cones passes the 400-cell goal before mapping.
     - Only the difference is spliced (``eco/fault_verdict/patch.v``), and
       equivalence with the resynthesized patched netlist proves it.
     - ``[frozen]`` figures and ``equiv`` of the ECO's sign-off run in
       fault-verdict run 03
   * - E4
     - medium
     - 32 new flops on existing ``clk_core`` leaves double their load, so
       their registers are clocked later at FF and hold into them falls.
     - A new leaf buffer of their own, on the parent of the leaf that clocks
       ``ctrl.xfer_rdata[16]``. Setup is repaired over the whole design.
     - Hold at FF in both modes and the own clock check of fault-verdict
       run 03
   * - E5
     - medium
     - ``[frozen]`` placement fails on the dead gates that an ECO removes.
     - The patch keeps every existing gate and removes none, so ``except``
       lists only the new leaf and its registers, under ``clock_tree``.
     - ``frozen`` of the ECO's sign-off run in fault-verdict run 03 (cells
       removed: 0)
   * - E6
     - high
     - A programmable verdict for every fault breaks the drop verdict of a
       window violation.
     - FAULT_VERDICT covers access faults, the instruction limit and jumps
       outside the program. A window fault still returns 0.
     - ``test=fault_verdict``: each fault kind with FAULT_VERDICT non-zero
   * - E7
     - low
     - With the ID unchanged a driver can't tell release 1.2 from 1.1, where
       a write to 0x0018 is accepted and ignored.
     - The ID's low byte is the revision: 0x4250_4602.
     - ``test=fault_verdict``, ``test=reset_core``, ``test=reset_cfg``: the
       ID read after each reset
