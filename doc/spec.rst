Allier-BPF core specification
=============================

Allier-BPF is the packet filter core of a 400GbE SmartNIC capture path. The NIC
carries 32 copies behind a flow-hash dispatcher. Each copy takes whole packets
on a 128-bit AXI4-Stream port, runs one verifier-approved eBPF program on each
packet and returns r0 as a 64-bit verdict. The block ``bpf_core`` is built flat
on ASAP7 without SLVT cells at 830.08 MHz, with 18 SRAM macros and about
59,000 standard cells.

The ports and registers are given in the *Allier-BPF interface
specification*. This document describes how the core works, and gives every
rule that verification needs. It describes release 1.2, which differs from
release 1.1 only in the verdict of some faults and in the block identifier
(section Faults).

Normal operation
----------------

The host halts the core, writes the program through the AXI4-Lite window, sets
the maximum packet offset and the instruction limit, and sets run. The core
fetches instruction 0 and runs the program ahead as far as it can without a
packet. Packets arrive on the ingress port and fill four packet slots in turn.
When the oldest filled slot is ready, the program's memory instructions may
issue. When EXIT commits, the core presents r0 on the verdict port and starts
the program again from instruction 0 for the next slot. The slot is freed
when the verdict is taken.

Exactly one verdict is returned for each packet, in arrival order. A program
never raises a verdict without a ready slot.

Instruction set
---------------

The core executes the instruction set of *BPF Instruction Set Architecture*
with the conformance groups and exceptions below. Section numbers refer to
that document.

.. list-table::
   :header-rows: 1

   * - conformance group (section 2.4)
     - implemented
   * - base32, base64
     - all instructions, except CALL, which the loader rejects
   * - atomic32, atomic64
     - ADD, OR, AND, XOR, each with and without FETCH, XCHG and CMPXCHG,
       on the stack only
   * - divmul32, divmul64
     - all, signed and unsigned
   * - packet (legacy LD_ABS, LD_IND)
     - byte, half word and word
   * - callx, BPF-to-BPF calls, helpers, tail calls
     - rejected by the loader

Arithmetic follows section 4.1 of *BPF Instruction Set Architecture* exactly. Division by zero gives 0.
Modulo by zero leaves the destination unchanged (64-bit) or its low 32 bits
zero-extended (32-bit). Signed division of the most negative value by -1
gives the most negative value, and the signed modulo gives 0. Shift counts are
masked to 6 bits (64-bit) or 5 bits (32-bit). Every 32-bit ALU result is zero
extended. MOVSX and the sign-extending loads (MEMSX) are implemented.

``LD_IMM64`` (opcode 0x18) takes two instruction slots. Only source register
0 (a plain 64-bit constant) is accepted. The driver resolves map references
to constants in the map space before loading. The second slot has opcode 0x00
and is otherwise ignored.

``LD_ABS`` and ``LD_IND`` read the packet at the offset ``imm`` or
``src + imm``, byte-swap from network order, zero-extend into r0 and leave r1
to r5 unchanged. They are the only byte-swapping loads (review finding R2).
``LDX`` is a plain little-endian load in every space.

Address spaces
--------------

Every load and store address is a 64-bit value. The space is decoded from the
high bits after the add of the offset.

.. list-table::
   :header-rows: 1

   * - space
     - addresses
     - access
   * - context
     - 0x0000_0000_0000_1000 to 0x0000_0000_0000_10BF
     - read only, any size, aligned to its size
   * - packet
     - 0x0000_0000_0001_0000 to 0x0000_0000_0001_07FF
     - read only, any size, any alignment, inside the window
   * - stack
     - 0x0000_0000_0002_0000 to 0x0000_0000_0002_01FF
     - read, write and atomics, aligned to the size
   * - map
     - 0x0000_8000_0000_0000 to 0x0000_FFFF_FFFF_FFFF
     - read only, any size, any alignment, cached

Any other address, a store or atomic outside the stack, a misaligned context
or stack access, or an atomic of size other than 4 or 8 is a fault.

At program start r1 holds the context base 0x1000 and r10 the stack top
0x2_0200. Every other register reads 0 until written. The verifier forbids
reading them, so the value is given only to make runs repeatable.

Context
~~~~~~~

The context follows the layout of ``struct __sk_buff`` that a TC classifier
sees, for the fields that this core offers. Loads of any size are allowed at
offsets aligned to the size, and every other byte of the 192-byte context
reads 0.

.. list-table::
   :header-rows: 1

   * - offset
     - field
     - value
   * - 0
     - len
     - captured length of the packet in bytes
   * - 16
     - protocol
     - bytes 12 and 13 of the packet as stored (network order),
       zero-extended, where a byte past the captured length reads 0
   * - 12
     - queue_mapping
     - slot number, 0 to 3
   * - 76
     - data
     - packet space base, 0x1_0000
   * - 80
     - data_end
     - 0x1_0000 plus the captured length

Since data and data_end fit in 32 bits, the verifier's 32-bit context loads
give usable pointers, and direct packet access works as it does in the kernel
(review finding R1).

Packet window
~~~~~~~~~~~~~

A packet load of size s at packet offset o is inside the window when
``o + s <= min(len, max_offset)``, where len is the captured length and
max_offset the control register of that name taken at packet start. Packet
start is the first cycle in which the running program has a ready slot. Until
then a waiting head is held to INSN_LIMIT as it stands. A load outside the
window is a window fault. This rule covers ``LD_ABS``, ``LD_IND`` and ``LDX``
into the packet space alike.

Faults
~~~~~~

A fault ends the program at the commit of the faulting instruction, and
nothing younger commits. The fault counters record it. A fault is one of
these:

* a window fault;
* an access fault (an address outside every space, a store or atomic outside
  the stack, a misaligned context or stack access);
* the instruction limit: the committed instruction count of this packet
  would exceed the limit register, taken at packet start (``LD_IMM64``
  counts once, EXIT counts, and exactly the limit commits);
* a taken jump outside the program store (to an instruction number below 0
  or of 2,048 or more), at the jump itself, or running on past instruction
  2,047, after it commits.

The faulting instruction is not committed, whatever the fault, so INSNS does
not count it. An instruction that would pass the limit ends the program with
the limit fault, whatever else it would fault with.

A load with ``LD_IND`` forms its offset as the full 64-bit sum of the source
and the sign-extended immediate, so a negative offset is a window fault. A map
load that runs past the top of the map space is an access fault.

A fault commits only while a slot is ready, like EXIT, so a fault before the
first packet access waits for a packet and gives that packet the fault's
verdict.

In release 1.1 every fault gives verdict 0. Release 1.2 adds the
FAULT_VERDICT register. A window fault still gives verdict 0, the drop
verdict, while an access fault, the instruction limit or a jump outside the
program gives FAULT_VERDICT zero-extended to 64 bits. These are the faults
that the OTHER_FAULTS counter counts. EXIT still returns r0, so a program
that exits with r0 equal to FAULT_VERDICT gives the same verdict as such a
fault, and only the counters tell them apart. FAULT_VERDICT is a core-side
control register, so ``rst_core_n`` resets it and ``rst_cfg_n`` alone keeps
it. At its reset value the core behaves exactly as release 1.1 apart from the
ID register, whose revision byte tells a driver whether FAULT_VERDICT exists
(*Allier-BPF interface specification*, section Configuration port).

Map space and map cache
~~~~~~~~~~~~~~~~~~~~~~~

The map space is 47 bits wide: bits 46 to 13 are the tag, 12 to 5 the line
index and 4 to 0 the byte in a 32-byte line. A map address ``a`` names map
memory byte ``a[46:0]``, which the host writes outside the core.

The cache is direct-mapped with 256 lines of 32 bytes. Word w (8 bytes) of
line l is in data bank w at row l. The tag macro holds the 34 tag bits of each
line, and a valid flop per line guards it. Reset and invalidate clear all 256
valid flops in one cycle (review finding R6).

A hit returns data with the load latency. A miss does not stall the pipeline.
The load is marked in the commit buffer, and when it becomes the oldest
instruction the core flushes everything younger, restores the rename map from
the committed map, requests the line on the map request channel, writes the
256-bit response into the four data banks, the tag and the valid flop in one
cycle, and executes the load again. Only the oldest instruction requests a
refill, so a squashed load never reaches the map port (review finding R7).

A map load that crosses a 32-byte line boundary (for example 8 bytes at line
offset 28) needs two lines. It is checked against both tags, and a line that
misses is refilled in turn before the load completes. The aligner joins the
bytes from the two lines.

The map request carries the line address: ``map_req_addr`` is the 64-bit
address of the line's first byte (bits 4 to 0 zero). Requests and responses
follow the valid/ready rule: the request is held until ``map_req_ready``, and
``map_rsp_ready`` is high only while a refill waits for its response. At most
one refill is outstanding.

Stack
~~~~~

The stack is 512 bytes in one masked 64x64 macro, byte-written through the
bit mask. Stores are held in a store buffer until they commit and are then
written to the macro, so nothing speculative reaches it. A load reads the
macro and takes any younger bytes from the store buffer (store forwarding).

Atomics execute when they are the oldest instruction, as a read, modify and
write of one stack word. With FETCH, XCHG and CMPXCHG the old value goes to
the source register (CMPXCHG: to r0), as section 5.3 of *BPF Instruction Set Architecture* gives.

Pipeline
--------

The core runs one packet at a time in program order. It fetches and renames
two instructions a cycle, issues in order to three pipes (ALU0 with the
iterative multiply and divide, ALU1, and the load/store pipe, at most one
memory instruction a cycle), completes out of order and commits in order.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - F0
     - next PC (sequential, predicted target from D, redirect from X or
       commit), program store addresses for two banks
   * - F1
     - program store read, selection of the two instruction slots, fetch
       buffer
   * - D
     - predecode and decode, joining of the two halves of LD_IMM64, static
       prediction (backward conditional and JA taken, forward conditional
       not taken)
   * - R
     - rename through the map table, allocation of physical registers and
       commit-buffer entries, checkpoint of the map on each conditional
       branch
   * - I
     - in-order issue against ready bits and write-port reservations,
       register-file read, bypass into the operand registers
   * - X
     - ALU operation and branch resolution; the load/store pipe forms the
       address and checks the window
   * - M1, M2
     - load/store: macro read, then align, byte-swap and extend
   * - C
     - commit of up to two instructions a cycle, committed map update, free
       of the old mappings, verdict at EXIT

Program store organisation
~~~~~~~~~~~~~~~~~~~~~~~~~~

The program store is four 256x128 macros. Row r of bank b holds instruction
8r+2b in bits 63 to 0 and instruction 8r+2b+1 in bits 127 to 64. Any two
consecutive instructions lie in one bank or in two neighbouring banks, so
fetch reads them in one cycle whatever the alignment.

Rename and commit
~~~~~~~~~~~~~~~~~

The eleven architectural registers map onto ``PHYS_REGS`` physical registers
(24). The physical register file has four read ports and two write ports.
The commit buffer holds 12 instructions in program order and commits up to
two a cycle. At program start the map table points every register at
constant registers that hold 0, the context base and the stack top, and the
free list holds every physical register.

Issue and write ports
~~~~~~~~~~~~~~~~~~~~~

Issue is in order, up to two instructions a cycle, one per pipe, at most one
memory instruction. An instruction issues when its sources are ready or are
being produced in this cycle by a result bus, and when its result can take a
write port in the cycle its result appears. Write port 0 belongs to ALU0
(including the multiplier and divider, which keep ALU0 busy until their
result is written). Write port 1 is shared by ALU1 and the load/store pipe,
and issue reserves it three cycles ahead for each load. An ALU operation
goes to whichever ALU is free, so a pair split by a write-port conflict
costs at most one cycle.

Every memory instruction waits at issue until a slot is ready. ALU
instructions, ``LD_IMM64`` and branches run ahead of the packet.

Bypass
~~~~~~

Both ALU result buses and the load aligner bus feed the four operand muxes
and both register-file write ports. The result is written at the same edge
that captures a bypassed operand, so dependent ALU instructions issue back to
back.

.. list-table::
   :header-rows: 1

   * - figure
     - cycles
     - limit
   * - ALU result to dependent ALU issue (``alu_use_cycles``)
     - 1
     - 1
   * - load issue to dependent issue (``load_use_cycles``)
     - 3
     - 4
   * - branch fetch to target fetch on a mispredict (``mispredict_cycles``)
     - 6
     - 7

The mispredict figure is counted for a branch whose operands are ready when
it reaches issue.

Branches
~~~~~~~~

Branches resolve in X. A mispredicted branch squashes every younger
instruction, restores the map table from its checkpoint and redirects fetch.
EXIT and faults end the program at commit.

Halt, run and program load
--------------------------

Writing run starts the program from instruction 0, with offset and limit
taken afresh at each packet start. RUN while running has no effect. Writing
halt stops the core. A program that holds a ready slot runs to its end and
returns its verdict first. A program that has no slot yet is discarded at
once, with everything it has fetched and renamed, and an outstanding refill
is completed first. Status then reports halted. A later run refetches from
instruction 0. RUN and HALT act in the order written, so a RUN after HALT
leaves the core running.

The program store, the map invalidate and the program window are written
only while the core is halted, that is, while status reports halted and no
run has been written since the last halt or core reset. Status reports a run
write only a few cycles later. Each such access while running is refused
with SLVERR and changes nothing but LOAD_STATUS, where a half that the
loader's own check rejects records its code whether the core runs or not. In
release 1.2 a write of FAULT_VERDICT follows the same rule, while a read of it
is answered whether the core runs or not. The register therefore holds one
value for every fault of a run.

Reset
-----

Each reset pin is asserted asynchronously by the chip and passes a two-flop
synchronizer in its own domain. From there every flop resets synchronously,
and every clock gate's enable includes its domain's reset so that the gated
flops see a clock edge. Macros are not reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - core, slots, verdict and map ports, core-side control registers and
       counters; ingress, verdict and map ports idle; AXI4-Lite accesses that
       need the core complete with SLVERR
   * - ``rst_cfg_n``
     - 8 ``clk_cfg`` cycles
     - AXI4-Lite slave and loader only; filtering goes on
   * - both
     - the longer of the two
     - everything

A domain is in reset from the second ``clk_core`` (or ``clk_cfg``) edge after
its pin falls until the first edge after its synchronizer releases, that is,
two edges after the pin rises. While a domain is in reset its ports accept
nothing and offer nothing.

Clocks and the clock crossing
-----------------------------

``clk_cfg`` is ``clk_core`` divided by two, with rising edges aligned. All
paths between them are timed as synchronous. Each transfer between the two
domains is a four-phase request and acknowledge with the request's address
and data held stable. The receiving side copies them into its own registers
in the cycle it accepts the request, so a reset of the sending side cannot
change a transfer half done. Writes that cross are idempotent and crossing
reads have no side effects, so a request repeated after a reset of one side
is harmless.

Scan and clock gating
---------------------

Full scan uses SDFH flops with QN only, so chains invert. Chains 0 to 6 hold
``clk_core`` flops and chain 7 holds ``clk_cfg`` flops. No chain ends on a
synchronizer's first stage. Clock gates are ICG cells behind a wrapper, with
SE tied to ``scan_en``. The register file, the pipeline operand registers,
the counters and the map refill buffer are gated.

While ``scan_en`` is high every clock gate passes the clock, so a gated
register takes its next value at every edge even when its enable is low. In
the RTL and the synthesized netlist, which have no scan flops yet, this can be
seen at the ports. Every register-file row takes the data on write port 1
(port 0 for a row that port 0 writes), so the registers that a program
waiting for its packet has written all read one value afterwards. Each
counter other than INSNS counts one at every such edge. In the netlist with
scan flops the same edges shift the chains instead.

Instruction counter
~~~~~~~~~~~~~~~~~~~

The INSNS counter counts every committed instruction. That includes the head
of a program that commits while it waits for its packet, so INSNS can move
while no packet is present, and a program halted while it waits leaves its
committed head counted.

Benchmark filter
----------------

The throughput goal is counted on a 64-instruction header filter with eight
packet loads (``tests/cases/workload.program.hex``, written with loads ahead
of their uses). It reads data and data_end from the context, checks that 38
bytes are present, loads the EtherType, IP version and flags, protocol,
addresses and ports, and folds them into a 64-bit verdict. Its long path
executes 58 instructions. The figure counts from the cycle in which the
packet's last beat is accepted to the cycle in which ``verdict_valid`` rises.
The schedule below is counted from the stage table and the fixed latencies.
Only its end is measured: 48 cycles in the bench run ``test=workload`` against
the goal of 48.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - last beat accepted, slot marked ready
     - 0 to 1
   * - context loads of data, data_end and len issue back to back
     - 1 to 3
   * - data ready, the eight dependent packet loads issue one a cycle
     - 4 to 11
   * - last packet field on the aligner bus
     - 14
   * - commit buffer drains the 46 instructions behind the loads, renamed
       at up to two a cycle as entries free
     - 14 to 45
   * - EXIT commits with a ready slot
     - 47
   * - ``verdict_valid``
     - 48

The dataflow alone would finish near cycle 27. The rest is the 12-entry commit
buffer, which holds the instructions behind the waiting loads, so rename stalls
until the loads commit. With 20 or 24 physical registers the figure is the same
(48 on the bench), because the commit buffer binds before the free list.

Size
----

The planned size is 58,666 standard cells after synthesis, with ``PHYS_REGS``
at 20, the lowest value allowed. It is the count of the current netlist
(synthesis run 01) as the sign-off size check takes it. Yosys's statistic of
the same netlist gives 58,684 cells, because it counts the 18 SRAM macros as
well. The figure is the design as this document describes it. It holds no
margin or spare cells, and no function was removed to reach it. Cells that
layout adds (clock trees, hold repair, taps) are not part of it.

The split by unit comes from ``make size-report``, which runs the same
generic synthesis and mapping as the count of synthesis run 01 but keeps the
boundaries of the units under the top and of the sub-units inside the pipe
and the memory. Because the mapper shares no logic across a boundary and
buffers every port that feeds through, the units add up to 66,577 cells,
about 13% above the flat netlist. The shares are a fair guide, while the flat netlist
gives the size.

.. list-table::
   :header-rows: 1

   * - unit
     - part
     - cells
     - flops
   * - ``bpf_pipe``
     - whole unit
     - 48,212
     - 4,524
   * -
     - issue stage (``u_issue``)
     - 11,115
     - 1,298
   * -
     - register file (``u_regfile``)
     - 8,640
     - 1,280
   * -
     - multiplier and divider (``u_muldiv``)
     - 5,867
     - 281
   * -
     - rename (``u_rename``)
     - 4,551
     - 436
   * -
     - commit buffer (``u_commit``)
     - 4,250
     - 437
   * -
     - decode (``u_decode``)
     - 3,372
     - 511
   * -
     - ALU0 and ALU1 (``u_alu0``, ``u_alu1``)
     - 6,590
     - 0
   * -
     - fetch (``u_fetch``)
     - 2,583
     - 168
   * -
     - branch unit and the pipe's own logic
     - 1,244
     - 113
   * - ``bpf_memory``
     - whole unit
     - 12,698
     - 1,715
   * -
     - load/store pipe (``u_lsu``)
     - 5,767
     - 366
   * -
     - stack (``u_stack``)
     - 2,471
     - 412
   * -
     - map cache (``u_map_cache``)
     - 2,211
     - 560
   * -
     - packet slots (``u_slots``)
     - 1,961
     - 311
   * -
     - verdict and the memory's own logic
     - 288
     - 66
   * - ``bpf_ctrl``
     - core registers and counters
     - 3,199
     - 643
   * - ``bpf_cfg``, ``bpf_xfer_cfg``, ``bpf_xfer_core``
     - with the reset synchronizers and the top
     - 2,468
     - 414
   * - sum of the units
     -
     - 66,577
     - 7,296
   * - flat netlist
     - standard cells
     - 58,666
     - 7,259

The first estimate was 50,000 cells with 6,000 scan flops, and it took the
register file for the largest unit at about 8,000 cells for 24 rows. The
netlist is 17% larger, and the difference lies mostly in the issue stage and
in the register file's ports.

.. list-table::
   :header-rows: 1

   * - item
     - first estimate
     - measured
   * - standard cells
     - 50,000
     - 58,666
   * - flops
     - 6,000
     - 7,259
   * - register file, 24 rows
     - about 8,000
     - 10,718
   * - register file, 20 rows
     - not estimated
     - 8,640
   * - issue stage
     - below the register file
     - 11,115

The issue stage is the largest unit. Its queue holds four renamed
instructions of 175 bits each (the 64-bit immediate, four register tags, the
PC, the branch target and the ALU control), so the entries alone take 700
flops, and the two issue slots read them through 4-to-1 selects before they
are steered to three pipes. Each of the six 64-bit operand registers (384
flops) sits behind a bypass that chooses among the three result buses, a
register-file read port and the immediate.

The estimate for the register file counted the flops and the four read muxes
of each bit. The second write port puts a 2-to-1 select ahead of every one of
the 1,280 flops, and the write data and read selects must reach 20 rows and
64 bits, which takes 1,253 buffers. With 24 rows (``make size-report
PHYS_REGS=24``) the file has 10,718 cells, about 520 for each physical
register.

The commit buffer (437 flops) holds 12 entries of 32 bits with their status,
marks entries done from four completion buses by index, and retires two a
cycle through 12-to-1 selects. Rename keeps the map table, four checkpoints
of it and the committed map (about 400 flops of tags) and renames two
instructions a cycle. Together they hold 8,801 cells and 873 flops.

We keep ``PHYS_REGS`` at 20, since fewer registers cost no cycle on the
benchmark filter. At 24 the units grow by 2,466 cells, 2,078 of them in the
register file.

Synthesis keeps the RTL's register names, so that the final netlist can be
matched with the RTL register by register. Memories become flops word by word
without widened ports, state machines keep their encoding, and each flop is
named after its register before the netlist is purged of aliases. The stock
passes had widened the commit buffer from 12 words to 16 (124 flops with no
RTL register). With these settings the flat netlist has 58,684 cells and
7,259 flops (synthesis run 01).

Floorplan
---------

The macros take 11,284 um2. With the logic of the first synthesis (about
7,060 um2 of cells, plus scan) the core at 56% utilization is about 184 um on
a side. Until RTL freeze the floorplan script sized a square core from the
netlist, and that core ended at 58.9% once the trees and repair had added
their cells. At freeze the outline is fixed at a core of 189.81 x 189.81 um,
56% of the cells and macros that the first routed pass placed, inside a die
of 194.13 x 194.13 um.

The macros are placed from the data flow. The packet slots stand in two
columns on the west edge beside the ingress and verdict pins, even words with
their pins facing the ingress channel and odd words facing the load/store
pipe. The stack sits beside the odd words. The four map data banks and the tag
macro form a row along the north edge under the map pins, in pairs whose pin
edges face each other across a channel. The four program banks stand in two
columns on the east edge with their pins facing the fetch channel between
them. The register file, bypass and ALUs fill the centre. Every pin edge faces
a channel of at least 10 um, with soft blockages at the channel mouths to keep
room for hold buffers. Macros have a 2 um keep-out for rows.

Power grid
----------

The cells take their supply from M1 and M2 rails on every row. M5 and M6
straps on a 5.4 um pitch cross the core. Over each macro, M5 straps on a
1.08 um pitch join its M4 supply bars: at 5.4 um an 8.4 um wide packet slot
macro met a single strap of each net, which carried the macro's whole current
and gave the worst drop of the first routed pass (3.1%). An M7, M8 and M9
mesh on a 10.8 um pitch carries the block's supply pins on M9, with M7 under
M8 because the grid generator joins only neighbouring strap layers. Global
routing uses 3% of M7, so the M7 straps cost little routing. At the
specification's figures the 18 macros alone draw 34.2 mW, about 0.95 W/mm2
over the core. The mesh is sized for the 2% static drop per rail measured
from the M9 pins, and the sign-off drop analysis, which adds those figures to
the macros, finds 0.80% at the worst rail (fault-verdict run 03).

Clock trees
-----------

``clk_core`` and ``clk_cfg`` get separate trees. The ``clk_core`` pin sits at
the middle of the west edge, level with the middle of the core, so the wire
to the tree's root needs no repeater. The macro clock pins hang on
the register tree, and tree wires are estimated on M5. After the tree a delay
at the ``clk_cfg`` root brings its mean latency to that of ``clk_core``, at
the slow and the fast corner, so the crossings see no systematic skew. The
chain is tuned on estimated wires, and on route run 02's extracted layout
``clk_cfg`` arrived 37.8 ps after ``clk_core`` at SS, so the routed ECO
measures both means again on the extracted parasitics and takes buffers out
of the chain's middle, or adds them at the root, by the count that leaves the
least gap at the worse corner.

Every register sits seven buffers below the ``clk_core`` pin, six of them on
the trunk of the H-tree and one at the leaf, and a gated register has its
clock gate among them. With BUFx12 as the largest tree buffer the port
registers of route run 03 reached 310.2 ps at SS against the planned 300 ps.
The tree now has BUFx16f at the root and on the trunk as well. On one
placement that took the estimated mean from 311.4 to 278.8 ps and the latest
register from 333.6 to 299.3 ps, with the same seven levels. Larger leaf
clusters (20 sinks over 60 um) cut two trunk levels but loaded each leaf more
and came out later (315.0 ps).

Placement
---------

Each port register must lie in the half of the core next to its pins. The
placer weighs a port register's pin against the logic behind it, and in route
run 03 it left 14 of them deeper, up to 107.4 um from the west edge. After
timing-driven placement the registers are found from the ports through
combinational cells, and any deeper than 45% of the core moves to that depth.
The rest of the bound is room for legalisation and the later repairs.

A register whose loads lie far away and whose input has time to spare is
moved to the centre of its loads (over 400 ps of slack at its input, under
20 ps at its output, loads over 20 um away). The rule was written for the
aligner's swap and sign flags, which sat beside their drivers in the
load/store pipe, 89 and 53 um from the byte lanes that they select. The swap
flag's wire took 88 ps of a path into the stack entry data that missed by
6.3 ps.

Timing repair and routing
-------------------------

Setup is repaired at SS after placement, after the tree and after global
routing, and hold at FF after the tree and after global routing. Setup repair
after the tree and after global routing aims 10 ps above zero, and the routed
ECO aims 10 ps above zero too. The margin comes from route run 03. There the
ECO estimated +0.04 ps on the extracted parasitics, and the nets that it
rerouted gave back 6.6 ps at sign-off, so a margin of 10 ps covers that loss.
The worst path there came out 20 ps better once routed than at global route,
but the routed misses were of another family (the aligner into the stack), so
no credit is taken for that. Setup repair at the tree and at global route
takes the worst endpoints for at most 50 passes: over every failing endpoint,
with both corners loaded, it had not finished its first pass after 30
minutes. Hold repair
may use the HB delay cells, which setup repair may not, and keeps 10 ps over
the 8 ps hold uncertainty. Most hold repairs sit in front of scan inputs,
where the neighbouring flop's QN drives SI directly. Signals are routed on M2
to M7 and clocks on M4 to M7. After detailed routing the routed database is
extracted, and an ECO stage repairs setup and hold on the extracted
parasitics and legalises with every unchanged cell locked, so that only new
and resized cells move, each keeping a free site on each side. Global routing
then redoes the guides of the changed nets and keeps the others, every wire
is removed, and the detailed router routes the whole design again from those
guides, then the rows are filled again. Route run 04 tried the ECO twice with
an incremental route, which removed only the wires of nets on new, resized or
moved cells and on the cells beside them (2,233 nets). Both attempts ended
with 658 to 664 violations: about half were spacing between the rails and the
root nets of gated clocks, which keep the tree's double-spacing rule and
whose wires the ECO had not touched, and the rest were signal nets beside
them. The full route of the same database had ended clean in 50 minutes on 10
threads, so the ECO pays for one full detailed route. When the router stops
on a pin without an access point (``DRT-1231``, met in both incremental
attempts on a register-file scan input whose neighbours were all unchanged),
the wires of the signal nets at the named cell and beside it are removed and
the router runs again, and a route that ends with any violation stops the
stage.

The ECO's setup repair aims 25 ps above zero, 15 ps more than the repairs
before routing. On route run 04's routed database an ECO that aimed at 10 ps
reached +10.2 ps on the extracted parasitics of the unchanged nets and the
estimates of the new ones, and read -6.6 ps once the whole design was routed
again and extracted (16.8 ps lost). The same ECO aiming at 25 ps reached
+25.1 ps and read -17.6 ps routed (42.7 ps lost): a full detailed route moves
the worst path by more than the margin can buy, so the margin is kept at 25
ps and the last picoseconds come from the Vt swap below, which keeps every
wire.

The routed ECO ends with a Vt swap on its own extracted parasitics. An LVT
and an RVT cell of one function have the same size, pins and metal in the
kit's LEF, and differ only in the Vt marker layers of their obstructions, so
the swap keeps every wire. Setup repair runs with Vt swaps as its only move
and a margin of 10 ps, and any other change stops the stage. The repair
reports each swap to the global router, which then removes the wires of
every net on the swapped cell (282 nets in a first version of the stage), so
one session chooses the swaps and writes them as a list, and a second
session without the global router applies them to the routed database,
fails if any net has lost its wires, and places the fill again so that it
follows the new implants. On route run 04's database the swap changed 81
RVT cells to LVT after either ECO: after the 10 ps ECO it took the worst
setup slack at SS from -6.6 to -4.0 ps with the flow constraints (the last
path, in the issue select, had no RVT cell left), and after the 25 ps ECO
from -17.6 to 0.0 ps.

The same session makes the driver of any pin over its transition limit LVT,
which drives harder with the same pins: after the 25 ps ECO one scan-enable
pin of a register-file row gate read 321.4 ps against 320 ps behind an RVT
BUFx2, and its LVT twin brought it under the limit. Last, the leaf clock
buffer of each register whose input path is still within 10 ps of zero
becomes RVT, which delays that register's clock by a few ps with the same
pins (useful skew). A swap stays only if the worst setup slack at SS rises
and the worst hold slack at either corner does not fall. After the 25 ps ECO
two leaf buffers of the gated ``lsu_clk`` branch, which captures the issue
select's operand registers, took the worst setup slack from +0.01 to +6.0 ps
with the flow constraints, hold unchanged at +6.2 ps at FF.

Every input and output port that switches, clocks aside, gets a buffer right
after placement, so that no port meets logic directly.

Mutants that survive
--------------------

The sign-off draw of release 1.1 leaves four of its 30 mutants alive (2, 17,
24 and 29) and one of its 20 control mutants (109). The sign-off proofs decided
none of the five. We read each one against the RTL, and we counted how
often each bench run of release 1.1 reaches the mutated logic, with a monitor
kept outside the bench. Mutants 2 and 17 are equivalent. Mutant 24 changes only bytes that
no load may read while ``pkt_tkeep`` keeps to the interface. Mutant 29 needs a
counter past 2\ :sup:`32`. Mutant 109 is equivalent while ``scan_en`` is low.

The run ``test=survivors`` of release 1.2's bench aims a short stimulus at each of them. It raises
``scan_en`` in functional mode, so it runs on the RTL alone, as an extra bench
run beside ``test=scan_clock``. ``design.json`` already holds the twelve runs
that the bench may have. The run kills 109 and none of the others.

.. list-table::
   :header-rows: 1

   * - mutant
     - module
     - change
     - runs that reach it
     - why no port or register read shows it
     - ``test=survivors``
   * - 2
     - ``bpf_rename``
     - The reset of ``ckpt_map[3]`` is lost, so checkpoint 3 keeps its map
       through a core reset.
     - Checkpoint 3 is restored in ``workload`` (43 times), ``reset_core``
       (21), ``reset_cfg`` (20), ``reset_both`` (13), ``isa_stress`` (8),
       ``isa`` (2) and ``loader`` (1). Core resets find it holding a map 10
       times in ``reset_core`` and 9 times in ``reset_both``.
     - Equivalent. ``ckpt_map`` is read only in the cycle after a mispredict,
       at the checkpoint of the branch that was in X. Only a conditional jump
       goes to the branch unit, and rename writes ``ckpt_map[k]`` on the edge
       that gives checkpoint k to that jump. The issue queue, ``x1_valid`` and
       ``mispredict`` are reset, so after any reset a branch reaches X only if
       it was renamed after that reset. Checkpoint 3 is therefore always
       written before it is read, and its reset value is never used.
     - Not caught. Checkpoint 3 is restored 12 times, around two core resets
       that find it holding a map.
   * - 17
     - ``bpf_lsu``
     - ``m2_size[1]`` is stuck at 1 in the width test of ``atomic_match``, so
       a 2-byte CMPXCHG would compare 64 bits.
     - CMPXCHG of 4 and 8 bytes runs in ``review`` (21 and 18, six of each
       matching), ``isa`` (12 and 14), ``isa_stress`` (9 and 5) and
       ``faults`` (5 and 0). Atomics of 1 and 2 bytes run in the same four
       runs.
     - Equivalent. ``atomic_match`` feeds only the value that an atomic writes
       to the store buffer, which is used only when ``atomic_insert`` is high.
       That needs an atomic with status OK in M2. M2 loads its kind, status
       and size from M1 together on every edge, and M1 gives an atomic status
       OK only for 4 or 8 bytes, so ``m2_size[1]`` is already 1.
     - Not caught. CMPXCHG of 1, 2, 4 and 8 bytes, with r0 matching the
       memory in its low half only.
   * - 24
     - ``bpf_slots``, ``sram_pkt``
     - ``beat_keep[11]`` is stuck at 1 on the write mask of the odd half of
       slot 3, so byte 11 of every beat into slot 3 is written.
     - Slot 3 takes a beat with ``pkt_tkeep[11]`` low in every run but
       ``scan_clock`` (75 of them in ``workload``). Packet loads read slot 3 in
       all runs but ``map`` and ``reset_sweep``.
     - The interface keeps ``pkt_tkeep`` all ones except on the last beat,
       where it is contiguous from bit 0. A beat with bit 11 low is therefore
       a last beat, and its byte 11 lies at or past the packet length. Loads
       are checked against the window, so the packet that wrote the byte
       faults before reading it. A later packet in slot 3 that is long enough
       to read it writes it first. We saw the mutant only with a hole at byte
       11 of a first beat, which the interface forbids: that load returned
       0x55 where the RTL returns the slot's old 0xa3. We did not keep that
       stimulus.
     - Not caught. Slot 3 takes last beats of all 16 lengths, and every byte
       in the window is read.
   * - 29
     - ``bpf_ctrl``
     - Bit 2 of the counter select is inverted for the high word. PACKETS and
       MAP_MISSES swap, VERDICTS and INSNS swap, and the two fault counters
       read 0.
     - High words are read in ``isa`` (96), ``isa_stress`` (96), ``faults``
       (84), ``reset_core`` (60), ``scan_clock`` (54), ``reset_both`` (36),
       ``map`` (30), ``review`` (25), ``reset_cfg`` (24) and ``workload`` (6).
       None of them is ever non-zero.
     - A high word is a snapshot of bits 63 to 32 of its counter. Counters
       start at 0 and either count up, by at most two a cycle, or clear, so
       every high word stays 0 until a counter passes 2\ :sup:`32`. That
       takes at least 2\ :sup:`31` cycles (2.6 s at 830 MHz), which is hours
       of simulation against the bench's 40 s.
     - Not caught. All twelve halves are read.
   * - 109 (control)
     - ``bpf_lsu``
     - ``x_accept`` is stuck at 1 as the enable of ``m1_carry``, so M1's carry
       out of address bit 46 reloads from X on every edge.
     - A serial map load waits in M1 for its refill in ``map`` (1,850 cycles),
       ``isa_stress`` (224), ``isa`` (187) and ``faults`` (174). ``scan_en``
       is never high during such a wait.
     - Equivalent while ``scan_en`` is low. ``m1_carry`` counts only while M1
       is valid, and M1 holds a load without taking a new one only while a
       serial map load waits. A serial instruction issues alone as the oldest
       and stops all issue until it completes, so the gated X registers keep
       its own operands and give the carry that M1 already holds. With
       ``scan_en`` high the gate passes the clock and X takes a younger
       instruction. The sign-off tool sets aside mutants that show only
       through a gate's test pin, but its analysis did not finish on this one.
     - Caught. The waiting map load faults: ``verdict 0000000000000000,
       expected c4343f141dcd807e``, then OTHER_FAULTS, MAP_MISSES and INSNS
       read wrong, ``BENCH FAIL: 4 errors``.

Fault-verdict ECO
-----------------

Release 1.2 adds FAULT_VERDICT and the new ID as an ECO on release 1.1's
final database, because the block was closed and its neighbours had been
timed against it. The released sources and stage scripts stay as they are,
and ``make`` still rebuilds release 1.1's database with the same stamps. The
change is one patch, ``eco/fault_verdict/fault_verdict.patch``, for RTL,
model, testbench and cases, and make applies it to a copy under
``build/fault_verdict/design``. Everything of the ECO is built under
``build/fault_verdict``: the copy's own synthesis runs the base synthesis
script in the copy's folder, so the base netlist is never written.

No tool computes a functional patch, and copying the changed registers' fan-in
cones would cost more than the 400 cells that the ECO may add (the
configuration read data alone reads about 516 inputs). We write the
difference by hand instead, in ``eco/fault_verdict/patch.v``. Each changed
register keeps its D logic, and the patch puts a correction behind it that is
zero wherever the two releases agree:

.. list-table::
   :header-rows: 1

   * - registers
     - correction
   * - ``ctrl.fault_verdict[31:0]`` (new)
     - written from ``xfer_wdata`` by a FAULT_VERDICT write while the store
       is open, cleared by the core reset
   * - ``ctrl.xfer_rdata[31:0]``, ``ctrl.xfer_slverr``
     - FAULT_VERDICT's read data, and SLVERR for a write while running
   * - ``memory.u_verdict.verdict_data[31:0]``
     - FAULT_VERDICT when a program ends with an access fault, the
       instruction limit or a jump outside the program
   * - ``cfg.r_valid``, ``cfg.b_valid``, ``cfg.read_busy``,
       ``cfg.write_busy``, ``cfg.access_start``, ``cfg.cfg_rresp[1]``,
       ``cfg.cfg_bresp[1]``, ``cfg.cfg_rdata[31:0]``
     - 0x0018 goes across to the core (or gets SLVERR while the core is in
       reset) in place of the unmapped answer, and the ID's low byte reads 02

The patch reads the registers' QN pins, since the scan flops have no Q, and
rebuilds the few decodes that it needs (the access being started, halted,
the core's request) from register outputs. Yosys maps it onto the same cells
as the base synthesis, and ``eco/fault_verdict/splice.py`` splices it into a
copy of the final database. The 32 new registers hang on a new leaf buffer of
their own, a twin of the leaf that clocks ``ctrl.xfer_rdata[16]`` on the same
parent, so that no existing leaf carries more load. They join the
``clk_core`` chain of the register nearest to them as one run ordered by
place. The reset comes from the first two levels of the reset tree, since its
leaves arrive about 1.3 ns after the clock at SS, too late for the patch's
logic behind them. Sign-off's equivalence check proves the spliced netlist
against the resynthesized patched RTL.

The layout stage, ``eco/fault_verdict/eco.tcl``, follows the base ECO. The
fill is removed, every cell of the start is locked, and the new cells are
placed on free sites with a site of padding on each side. Design repair
follows, and setup repair by Vt swap only, since the kit's LVT and RVT twins
share footprint and metal. A first run that also sized cells up moved 60
cells of the start to wider masters, which their neighbours could not make
room for, so the stage fails if any cell of the start moves.

The design is then routed in detail again from the guides of an incremental
global route, as in the base ECO: the untouched nets keep the guides that
release 1.1 was routed from, and the nets that the repair changed get new
ones. Incremental global routing takes up only the nets that change inside
its session, so it leaves the nets of spliced cells that legalisation did
not move without guides (24 nets), and the detailed router leaves a net
without guides unrouted without a word. Those 24 nets take their guides
from a full global route, every other net's guides are set back to the
incremental route's, and the stage fails on any net of two or more pins
without guides. The signal nets of the start on paths within 30 ps of
failing at SS (1,195 nets on 210 endpoints) keep their wires from release
1.1, unless they reach a cell that the splice or the repair added; every
other wire, the clock nets' among them, is destroyed and routed again. The
base Vt swap stage follows on the ECO's extracted parasitics, without the
swaps from LVT to RVT of its useful-skew step, which would change the
frozen clock tree (``eco/fault_verdict/frozen_swaps.py``), and the base
final stage writes the ECO's views. Both run with their outputs under
``build/fault_verdict``.

Each of those choices follows from a run that missed. Fault-verdict run 01
routed the whole design from a full global route: the issue select
(``queue_head`` to ``xm_data``, all LVT) fell to -108.8 ps at SS before the
Vt swaps and -1.5 ps after them, and a ``clk_core`` port register's clock
insertion rose to 305.9 ps against the 300 ps bound at SS. Routed from the
kept guides, the clock insertion came back to 297.5 ps, but the same path
was still -1.9 ps after the swaps: stage by stage it was release 1.1's path,
each cell 0.5 to 1 ps slower on new wires. With the wires of the paths near
failing kept, setup at SS reached +3.1 ps after the setup swaps (fault-verdict
run 02). A useful-skew step that made ``lsu_clk`` leaf buffers RVT reached
+4.9 ps in run 02 and +8.2 ps in run 01, but it changes the clock tree,
which the ECO keeps frozen.

The sign-off configuration ``signoff/bpf_core_fault_verdict.toml`` includes
the same locked limits, and its ``[frozen]`` table holds ports, pins, outline, placement, the clock tree
apart from the new leaf and its registers, and M8, M9 and their vias against
release 1.1's final database.

Release fix ECO
---------------

Release 1.3 mends two faults of release 1.2 and the SRAMs' check margin as an
ECO on release 1.2's final database, for the reasons of the fault-verdict
ECO. Its patch, ``eco/release_fix/release_fix.patch``, applies to the copy
under ``build/release_fix/design`` after the fault-verdict patch and holds the
RTL and testbench changes:

.. list-table::
   :header-rows: 1

   * - fault
     - change
   * - ``pkt_tready``, ``verdict_valid``, ``map_req_valid`` and
       ``map_rsp_ready`` clear only at the edge after the core's synchronizer
       output falls, so each can transfer once at the third ``clk_core`` edge
       of a core reset
     - each is its register ANDed with the synchronized core reset, as the
       configuration port's handshakes are, and every load in the design reads
       the gated value (registers renamed ``tready_q``, ``valid_q``,
       ``req_valid_q``, ``rsp_ready_q``)
   * - a map load that starts in the second-to-last line and crosses into the
       last one ends with an access fault in its phase 2, where the line
       register already holds the last line
     - the top-of-space check holds in phase 1 only
   * - the SRAMs' setup and hold checks get no derate, since ``-cell_delay``
       reaches their clock-to-output arcs alone
     - ``constraints/bpf_core.macro_checks.sdc`` adds
       ``-cell_check 1.10`` late and early, read after each mode's
       constraints by the ECO, its sign-off and its hand-off views

``eco/release_fix/splice.py`` renames the four registers and puts an OR gate
on each one's QN net with the nearest net of the reset tree's first two
levels, then moves every load of the QN net to the gate except scan inputs,
which keep the chain as it is. For the top check it looks for the nets whose
support is exactly the 42 bits of ``m1_line`` and ``m1_cross``, keeps those
that match the check or its complement on 512 patterns (every input alone at
0 among them), and gates each first one with ``m1_phase2``. Sign-off's
equivalence check then proves the result against the resynthesized patched
RTL.

``eco/release_fix/eco.tcl`` places the new cells with every cell of the
start locked, repairs setup by Vt swap and hold with the base ECO's margin
of 3 ps, both with the SRAM checks derated, and fails if any cell of the
start moves. As in the fault-verdict ECO, the signal nets on paths within
30 ps of failing at SS keep release 1.2's wires, and every other net is
routed again from its guides. Where the router stops because a pin has no
access point (DRT-1231), the nets of the cells around that pin lose their
wires too and the route runs again, at most three times. The routed
database is extracted and gets the fault-verdict ECO's Vt swap, without
swaps of clock buffers. The base final stage writes the views under
``build/release_fix``.

``signoff/bpf_core_release_fix.toml`` includes the same locked limits. Its
``[frozen]`` table holds ports, pins, outline, placement, the clock tree and
M8, M9 and their vias against release 1.2's final database, with the four
renamed registers listed, and its goals are no cell moved and at most 400
added. The bench runs ``test=reset_ports`` and ``test=map_top`` beside
``test=scan_clock`` and ``test=survivors``, and the bench-wide monitor judges
the four core handshakes from the first edge of a core reset.
