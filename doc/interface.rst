Allier-BPF interface specification
==================================

``bpf_core`` has four interfaces: packet ingress and verdicts on the west
edge, map refill on the north edge and the AXI4-Lite configuration port on the
south edge. Every port is registered next to its pin, and ``pkt_tready``,
``verdict_valid``, ``map_req_valid`` and ``map_rsp_ready``, as the five
configuration handshakes do, then pass a gate with the synchronized reset.

This document describes release 1.3. Release 1.2 added the FAULT_VERDICT
register and a new ID value to release 1.1, and release 1.3 mends two of
its faults: those four outputs stayed high for one edge too many at a core
reset, and a map load that crossed into the last line of the map space
ended as an access fault. Where releases differ, the sections below say
which release a statement is about.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 830.08 MHz
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``clk_cfg``
     - in
     - 1
     -
     - configuration clock, ``clk_core`` divided by two, rising edges aligned
   * - ``rst_cfg_n``
     - in
     - 1
     - asynchronous
     - configuration reset, active low
   * - ``pkt_tdata``
     - in
     - 128
     - clk_core
     - ingress data, byte 0 of the beat in bits 7 to 0
   * - ``pkt_tkeep``
     - in
     - 16
     - clk_core
     - byte enables; all ones except on the last beat, where they are
       contiguous from bit 0
   * - ``pkt_tlast``
     - in
     - 1
     - clk_core
     - last beat of a packet
   * - ``pkt_tvalid``
     - in
     - 1
     - clk_core
     - beat valid
   * - ``pkt_tready``
     - out
     - 1
     - clk_core
     - beat accepted
   * - ``verdict_data``
     - out
     - 64
     - clk_core
     - r0 at EXIT, or the verdict of a fault (see Verdicts)
   * - ``verdict_valid``
     - out
     - 1
     - clk_core
     - verdict valid
   * - ``verdict_ready``
     - in
     - 1
     - clk_core
     - verdict taken
   * - ``map_req_addr``
     - out
     - 64
     - clk_core
     - address of the first byte of a 32-byte map line
   * - ``map_req_valid``
     - out
     - 1
     - clk_core
     - refill request valid
   * - ``map_req_ready``
     - in
     - 1
     - clk_core
     - refill request taken
   * - ``map_rsp_data``
     - in
     - 256
     - clk_core
     - the line, byte 0 in bits 7 to 0
   * - ``map_rsp_valid``
     - in
     - 1
     - clk_core
     - response valid
   * - ``map_rsp_ready``
     - out
     - 1
     - clk_core
     - response taken
   * - ``cfg_awaddr``, ``cfg_awvalid``, ``cfg_awready``
     - in, in, out
     - 16, 1, 1
     - clk_cfg
     - AXI4-Lite write address
   * - ``cfg_wdata``, ``cfg_wstrb``, ``cfg_wvalid``, ``cfg_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - clk_cfg
     - AXI4-Lite write data
   * - ``cfg_bresp``, ``cfg_bvalid``, ``cfg_bready``
     - out, out, in
     - 2, 1, 1
     - clk_cfg
     - AXI4-Lite write response
   * - ``cfg_araddr``, ``cfg_arvalid``, ``cfg_arready``
     - in, in, out
     - 16, 1, 1
     - clk_cfg
     - AXI4-Lite read address
   * - ``cfg_rdata``, ``cfg_rresp``, ``cfg_rvalid``, ``cfg_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - clk_cfg
     - AXI4-Lite read data
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - both
     - chain inputs; chains 0 to 6 on ``clk_core``, 7 on ``clk_cfg``
   * - ``scan_out``
     - out
     - 8
     - both
     - chain outputs

Packet ingress
--------------

Packets arrive as AXI4-Stream frames. A beat is taken on a rising edge of
``clk_core`` with ``pkt_tvalid`` and ``pkt_tready`` both high. The core
captures the first 2,048 bytes of a packet into a free slot. Bytes beyond
2,048 are taken and discarded, and the captured length is 2,048. A frame
whose last beat has ``pkt_tkeep`` all zero has the length of the beats before
it. ``pkt_tready`` is high while a slot is free or a frame is being taken,
and low during core reset. Slots are used in turn, 0 to 3, from slot 0 after a
core reset, and programs read them in the same order.

Verdicts
--------

``verdict_valid`` rises one cycle after EXIT (or a fault) commits, with
``verdict_data``, and both hold until ``verdict_ready`` is high at a rising
edge. The verdict frees its slot when it is taken. A program cannot commit
EXIT while the previous verdict is still held, so verdicts are never lost
and come in packet order.

The verdict of EXIT is r0, and a window fault gives verdict 0, the drop
verdict, in every release. In release 1.1 every other fault gives verdict 0
as well. From release 1.2 on, an access fault, the instruction limit or a jump
outside the program gives the value of FAULT_VERDICT, zero-extended to 64
bits. These are the faults that OTHER_FAULTS counts. At its reset value
FAULT_VERDICT leaves the verdicts as they are in release 1.1. A program that
exits with r0 equal to FAULT_VERDICT gives the same verdict as such a fault,
and only the counters tell the two apart.

Map refill
----------

``map_req_valid`` rises with ``map_req_addr`` and both hold until
``map_req_ready``. The core then holds ``map_rsp_ready`` high until a beat
with ``map_rsp_valid`` arrives, and writes the line into the cache in that
cycle. At most one request is outstanding. A core reset clears the channel
at both ends, and the responder must drop any response it owes.

Configuration port
------------------

The AXI4-Lite slave accepts one write and one read at a time; address and
data of a write may come in either order. Responses are OKAY (0) or SLVERR
(2). ``cfg_wstrb`` must be all ones, and a write with any other strobe gets
SLVERR and changes nothing, at an unmapped address too. Unmapped addresses
read 0 and ignore writes, with OKAY. A write to a read-only register is
ignored with OKAY. Releases 1.2 and 1.3 place FAULT_VERDICT at 0x0018, which is
unmapped in release 1.1, so there a write to it gets OKAY and has no effect.
A driver therefore reads the revision in the low byte of ID before it uses
FAULT_VERDICT.

Registers in the configuration domain answer while the core is in reset.
Registers marked *core* live in the core domain. While the core is in reset,
accesses to them complete with SLVERR: reads return 0 and writes change
nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - reset
     - function
   * - 0x0000
     - ID
     - cfg
     - RO
     - 0x4250_4602 in releases 1.2 and 1.3, 0x4250_4601 in release 1.1
     - block identifier, with the revision in the low byte
   * - 0x0004
     - CTRL
     - core
     - WO
     - 
     - bit 0 RUN, bit 1 HALT, bit 2 CLEAR (counters), bit 3 INVALIDATE
       (map cache); write 1 to act; reads 0
   * - 0x0008
     - STATUS
     - core
     - RO
     - 0x2
     - bit 0 running, bit 1 halted, bit 2 refill outstanding, bit 3 a slot
       is ready, bit 4 + n set while slot n holds a packet, from its last
       beat until its verdict is taken
   * - 0x000C
     - LOAD_STATUS
     - cfg
     - RO
     - 0
     - bits 3 to 0 last rejection code, bits 26 to 16 its instruction number;
       cleared by a read
   * - 0x0010
     - MAX_OFFSET
     - core
     - RW
     - 0x800
     - verifier's maximum packet offset in bytes, bits 11 to 0 (values
       above 0x800 act as 0x800)
   * - 0x0014
     - INSN_LIMIT
     - core
     - RW
     - 0x1000
     - committed instructions allowed per packet, bits 15 to 0
   * - 0x0018
     - FAULT_VERDICT
     - core
     - RW, written while halted
     - 0
     - releases 1.2 and 1.3 only. Verdict of the faults that OTHER_FAULTS counts,
       bits 31 to 0 (see Verdicts)
   * - 0x0020, 0x0024
     - PACKETS
     - core
     - RO
     - 0
     - packets taken at ingress, low then high word
   * - 0x0028, 0x002C
     - VERDICTS
     - core
     - RO
     - 0
     - verdicts returned
   * - 0x0030, 0x0034
     - WINDOW_FAULTS
     - core
     - RO
     - 0
     - programs ended by a window fault
   * - 0x0038, 0x003C
     - OTHER_FAULTS
     - core
     - RO
     - 0
     - programs ended by an access fault, the instruction limit or a jump
       outside the program
   * - 0x0040, 0x0044
     - MAP_MISSES
     - core
     - RO
     - 0
     - map refills completed
   * - 0x0048, 0x004C
     - INSNS
     - core
     - RO
     - 0
     - instructions committed
   * - 0x4000 to 0x7FFF
     - PROGRAM
     - core
     - RW while halted
     - 
     - instruction n at 0x4000 + 8n: lower half (opcode, registers, offset)
       at +0, upper half (immediate) at +4

Counters
~~~~~~~~

Each counter is 64 bits. A read of the low word takes a snapshot of the whole
counter, and a read of the high word returns the snapshot's high word. Each
counter has its own snapshot. A counter that increments in the cycle its low
word is read returns the value before the increment. CLEAR sets every counter
to 0; an increment in the same cycle is lost.

Program load
~~~~~~~~~~~~

Each instruction is written as two 32-bit halves, lower first. The loader
checks the opcode in the lower half on arrival. A rejected lower half gets
SLVERR, changes nothing and records its code in LOAD_STATUS. A helper call
(CALL with source 0) can only be told from a tail call by its immediate, so
its lower half is held, and its upper half is then refused with code 4 or 1.
The upper half is also checked where the immediate selects the operation (the
atomic operation and the byte-swap width); a bad one gets code 5. An upper
half refused with code 1, 4 or 5 keeps the held lower half, so a corrected
upper half can still commit it. Byte and half-word atomics load, and fault
when they run. An accepted
lower half is held with its instruction number. The next write to the upper
half of the same instruction commits both halves to the program store with
OKAY. An upper half with no held lower half of the same instruction gets
SLVERR (code 7) and changes nothing (review finding R4). A second lower half
replaces the held one.

.. list-table::
   :header-rows: 1

   * - code
     - rejected
   * - 1
     - helper call (CALL with source 0), other than a tail call
   * - 2
     - BPF-to-BPF call (CALL with source 1)
   * - 3
     - kfunc call (CALL with source 2) or any other CALL of class JMP (0x8d)
   * - 4
     - tail call (CALL of helper 12)
   * - 5
     - an opcode that the core does not implement, the JMP32 forms of CALL
       (0x86, 0x8e) included
   * - 6
     - ``LD_IMM64`` with a source register other than 0
   * - 7
     - upper half with no matching lower half

The program store has no write mask. The core writes an instruction as a
read, modify and write of its 128-bit row, so its neighbour in the row is
kept (review finding R5). A read of the window returns the stored half.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - program write or read while running
     - SLVERR, store unchanged
   * - RUN and HALT in one write
     - HALT wins
   * - FAULT_VERDICT write while running (releases 1.2 and 1.3)
     - SLVERR, register unchanged
   * - INVALIDATE while running
     - SLVERR, cache unchanged
   * - INVALIDATE after HALT, before STATUS reports halted
     - SLVERR, cache unchanged
   * - counter read and increment in one cycle
     - the read returns the value before the increment
   * - CLEAR and increment in one cycle
     - the counter becomes 0
   * - verdict held and the next EXIT
     - EXIT waits; the slot of the held verdict stays in use
   * - ingress and the program on one slot
     - cannot meet: a slot is read only after its last beat, and freed
       only when its verdict is taken
   * - core reset during a configuration access
     - the access completes with SLVERR; a write may or may not have taken
       effect, and a repeated write is harmless
   * - configuration reset during a configuration access
     - the access is dropped with the AXI4-Lite port; a transfer that the
       core has accepted completes
   * - lower halves of two instructions
     - the second replaces the first
   * - program half rejected and LOAD_STATUS read
     - decoded one at a time, in either order; each rejection is returned by
       exactly one read, unless a later rejection replaces it
