Allier-BPF integration notes
============================

``bpf_core`` is a hard block of 194.13 x 194.13 um, built flat on ASAP7, and
the SmartNIC places 32 copies of it behind the flow-hash dispatcher. A copy
takes packets and returns their verdicts on its west edge, refills its map
cache through the north edge, and is configured and tested through the south
edge. The chip supplies two clocks and two resets to each copy. All figures
below are for one copy.

The block is signed off. Release 1.3 is built from release fix run 05,
which makes the release fix ECO on the final database of release 1.2, itself
an ECO on release 1.1's. Its whole sign-off run ends SIGNOFF PASS with setup
+4.3 ps at SS and hold +2.5 ps at FF, with the SRAMs' setup and hold
checks derated by 10%, and with no transition, DRC, LVS, equivalence or
IR-drop miss. The measured figures in these notes come from the final views
of that run, with extracted parasitics, after its layout ECO and Vt swap,
except where route run 05 is named. Route run 05
built release 1.1, whose clock tree releases 1.2 and 1.3 keep.

Outline and pins
----------------

The outline has been fixed since RTL freeze.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - die
     - 194.13 x 194.13 um (37,686.5 um2)
   * - core
     - 189.81 x 189.81 um (36,027.8 um2), 2.16 um inside each die edge
   * - rows
     - site ``asap7sc7p5t``, 0.27 um high
   * - signal routing
     - M2 to M7
   * - supply mesh and supply pins
     - M8 and M9

The abstract blocks M1 to M7 over the whole outline, and the top routes no
signal across a copy below M8. On M8 and M9 the block holds nothing but its
supply straps.

The signal pins sit on the die edge, 0.024 um wide and 0.084 um deep. The
edges and layers below are checked on the placed block and again on the
abstract.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - layer
     - position along the edge
     - pins
   * - packet ingress
     - ``pkt_*``
     - west
     - M4
     - anywhere
     - 147
   * - verdicts
     - ``verdict_*``
     - west
     - M4
     - anywhere
     - 66
   * - core clock and reset
     - ``clk_core``, ``rst_core_n``
     - west
     - M4
     - ``clk_core`` centred 97.068 um from the south edge
     - 2
   * - map refill
     - ``map_*``
     - north
     - M5
     - 14 to 116 um from the west edge
     - 324
   * - configuration
     - ``cfg_*``
     - south
     - M5
     - 30 to 128 um from the west edge
     - 114
   * - configuration clock and reset
     - ``clk_cfg``, ``rst_cfg_n``
     - south
     - M5
     - as configuration
     - 2
   * - scan
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - M5
     - as configuration
     - 17

That is 672 signal pins. The ``clk_core`` pin is placed level with the middle
of the core, and the wire from it to the root of the tree needs no repeater.
Since no signal crosses a copy below M8, the wires from the dispatcher and
the map memory run in the channels between copies.

A few ports carry no information. The top may tie off the unread inputs and
leave the constant outputs open.

.. list-table::
   :header-rows: 1

   * - port
     - value
     - reason
   * - ``cfg_bresp[0]``, ``cfg_rresp[0]``
     - always 0
     - responses are OKAY or SLVERR
   * - ``map_req_addr[4:0]``
     - always 0
     - a refill asks for a whole 32-byte line
   * - ``map_req_addr[63:47]``
     - 17'h00001
     - map lines lie in the map space
   * - ``cfg_awaddr[1:0]``, ``cfg_araddr[1:0]``
     - not read
     - registers are 32-bit words

Power grid
----------

Inside the block the cells take their supply from M1 and M2 rails, M5 and M6
straps on a 5.4 um pitch, denser M5 straps over the macros and M7 straps
under the mesh. The top sees only the mesh on M8 and M9, whose straps are the
VDD and VSS pins on both layers. Positions are the lower or left edge of each
strap, from the die origin, for an unflipped copy.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - VSS straps
     - VDD straps
     - length
   * - M8
     - horizontal
     - 1.6 um
     - 18, at y = 5.36 + 10.8n um
     - 17, at y = 8.56 + 10.8n um
     - x from 5.36 to 190.56 um (VSS) and from 6.932 to 191.076 um (VDD)
   * - M9
     - vertical
     - 1.6 um
     - 18, at x = 5.36 + 10.8n um
     - 17, at x = 8.56 + 10.8n um
     - y from 2.151 to 191.979 um

Each net has a strap every 10.8 um, and a VDD strap lies 1.6 um beside its
VSS strap. The straps stop short of the die edge, and the top meets them from
above the copy, not at its boundary. We expect the top's M8 and M9 straps
to run across each copy on the same positions, at 10.8 um or a multiple of
it, with each top strap landing on a block strap of the same net. The copy's
origin must then sit on that pattern. Flipping a copy reverses the order of
the nets across the flipped axis (3.2 um from the lower edge of a VSS strap
to that of the next VDD strap becomes 7.6 um). One top pattern therefore
serves either flipped or unflipped copies along that axis, not both.

The mesh is sized for a static drop of 2% per rail, measured from the M9
pins. It is the block's share alone, and the top's grid adds its drop up to
the pins.

.. list-table::
   :header-rows: 1

   * - figure
     - release fix run 05
   * - static IR drop, worst rail
     - 0.80%
   * - power on the benchmark workload at TT
     - 110.3 mW, an estimate, since the SRAM views are typical only

In route run 05 the worst drop lies at the packet slot macros on the west
edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period in ``func``
     - period in ``shift``
     - uncertainty in the block's constraints, setup and hold
   * - ``clk_core``
     - west edge, M4
     - 1,204.703 ps (830.08 MHz)
     - 10 ns
     - 36 ps, 8 ps
   * - ``clk_cfg``
     - south edge, M5
     - 2,409.406 ps (415.04 MHz)
     - 10 ns
     - 36 ps, 8 ps

``clk_cfg`` is ``clk_core`` divided by two outside the block, and both must
reach the pins of a copy with their rising edges aligned. The block times
all paths between the two domains as synchronous, and any skew between the
two pins lands on each crossing path at each corner. The crossings are
four-phase handshakes with their address and data held, as the core
specification describes in its section "Clocks and the clock crossing".

The insertion delay is measured from each clock pin to the clock pins of
the registers, midway between early and late arrival.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean over all registers
     - port registers
   * - ``clk_core``
     - SS
     - 261.3 ps
     - 248.8 to 298.6 ps
   * - ``clk_core``
     - TT
     - 194.6 ps
     - not measured
   * - ``clk_core``
     - FF
     - 158.9 ps
     - 150.6 to 184.1 ps
   * - ``clk_cfg``
     - SS
     - 264.6 ps
     - 261.1 to 270.9 ps
   * - ``clk_cfg``
     - TT
     - 192.6 ps
     - not measured
   * - ``clk_cfg``
     - FF
     - 151.4 ps
     - 146.8 to 156.7 ps

The port registers at SS are figures of release fix run 05, from the
layout's clock check, which measures only SS and FF. The means, from the
sign-off run, and the port registers at FF are figures of route run 05, where
the port registers of ``clk_core`` lie within 37.3 ps of the mean at SS. The
TT model includes the tree's delay at TT in its arcs. The plan was an
insertion delay under 300 ps, and release fix run 05 meets it with 1.4 ps
to spare. The ``clk_core`` tree has BUFx16f at its root and on its trunk,
which lowered the estimated mean at SS by 32.6 ps on one placement.

``clk_cfg`` clocks only 287 flops, and its tree is far shallower than the
seven levels of ``clk_core``. Left alone it would clock its registers about
170 ps ahead of ``clk_core``, which the crossings would see as skew and
which would take about 1,000 hold buffers (*Design review*, finding R10). We
therefore put a chain of ``BUFx2_ASAP7_75t_L`` buffers right behind the
``clk_cfg`` pin and choose its length so that the two means match at SS and
FF. The tree stage sets the length on estimated wires, and the routed ECO
measures both means again on the extracted parasitics and takes buffers out
of the chain, or adds them. In route run 05 the routed database had 10
buffers in the chain and the ECO took one out, and releases 1.2 and 1.3 keep
that chain. In the final views of route run 05 ``clk_cfg`` arrives 3.3 ps after
``clk_core`` at SS (means of 264.6 and 261.3 ps) and 7.5 ps before it at FF
(151.4 and 158.9 ps); one buffer of the chain is worth 19.2 ps at SS and
10.5 ps at FF. The crossing paths see that
difference as skew in the slacks below. The top must not delay or advance
``clk_cfg`` to make up for the short tree, since the block already does.
It only aligns the edges at the two pins.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum length
     - resets
   * - ``rst_core_n``
     - ``clk_core``
     - 16 cycles (19.3 ns)
     - the core, the slots, the verdict and map ports, the core-side
       registers and counters
   * - ``rst_cfg_n``
     - ``clk_cfg``
     - 8 cycles (19.3 ns)
     - the AXI4-Lite slave and the loader

Each pin goes to the first flop of a two-flop synchronizer in its own domain,
and from there all flops reset synchronously. Both clocks must run while a
reset is low, since a reset given with a stopped clock does nothing. The pins
may fall and rise at any time against their clocks. A domain is in reset from
the second edge after its pin falls until two edges after its pin rises. The
wire from each pin to its synchronizer has a budget like a port's, and hold is
not checked on it. Macros are not reset.

The two resets are independent and may be released together or in either
order. While only the core is in reset, the configuration registers answer
and accesses to core registers complete with SLVERR. While only the
configuration side is in reset, filtering goes on. A chip reset that holds
both pins low for 16 ``clk_core`` cycles covers both minimums. The core
leaves reset halted (STATUS reads 0x2) and runs nothing until the host writes
RUN. The program store keeps its program over either reset.

During a core reset the ingress, verdict and map ports accept and offer
nothing, and ``pkt_tready`` is low. ``pkt_tready``, ``verdict_valid``,
``map_req_valid`` and ``map_rsp_ready`` each pass an AND gate with the
synchronized core reset after their register, as the five handshakes of the
configuration port do with the configuration reset, so they are low from the
second ``clk_core`` edge after ``rst_core_n`` falls. That gate puts the reset
tree on their clock to output. In release fix run 05 the block's own clock to
output at SS, from the clock pin with the derates in, is 707 to 716 ps for
``map_req_valid`` and ``map_rsp_ready`` and 775 to 798 ps for
``pkt_tready`` and ``verdict_valid``, and the earliest at FF is 275 to
308 ps over the four. ``map_rsp_ready`` is the block's worst output at SS,
with +23.9 ps of setup against its budget below. A core reset clears the map channel at
both ends, and the map memory must drop any response that it owes.

Port budgets
------------

A port budget counts from the mean clock arrival at the block's registers,
not from the clock pin. The constraints find that arrival with the sign-off
port helper (``at_mean_arrival``), which names as the reference pin of each
input and output delay the register whose clock arrives nearest the mean at
all corners. The hand-off constraints have those reference pins written
out. For the top this means that the flops driving or taking a copy's ports
should be clocked at the block's mean latency given above, and any
difference between the two comes out of the budget.

A maximum input delay is the time the top may take from that edge to the
pin. A maximum output delay is the time the top needs from the pin to its
receiving register, setup included. The handshake signal that flows against
an interface (``pkt_tready``, ``verdict_ready``, ``map_req_ready``,
``map_rsp_ready``) takes that interface's budget. The block's part is the
rest of the period, and its 36 ps of setup uncertainty comes out of that
part.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - top's part, in and out
     - share of the period
     - block's part
   * - packet ingress
     - ``pkt_*``
     - ``clk_core``
     - 540 ps
     - 45%
     - 665 ps
   * - verdicts
     - ``verdict_*``
     - ``clk_core``
     - 480 ps
     - 40%
     - 725 ps
   * - map refill
     - ``map_*``
     - ``clk_core``
     - 660 ps
     - 55%
     - 545 ps
   * - configuration
     - ``cfg_*``
     - ``clk_cfg``
     - 965 ps
     - 40%
     - 1,444 ps
   * - scan chains 0 to 6 in ``func``
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk_core``
     - 600 ps
     - 50%
     - 605 ps
   * - scan chain 7 in ``func``
     - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_cfg``
     - 600 ps
     - 25%
     - 1,809 ps
   * - all ports in ``shift``
     -
     - both, 10 ns
     - 4,000 ps
     - 40%
     - 6,000 ps
   * - resets
     - ``rst_core_n``, ``rst_cfg_n``
     - none
     - pin to synchronizer at most 600 ps in ``func`` and 4,000 ps in
       ``shift``
     -
     -

Minimum input and output delays are 0 on all ports. The inputs are
characterised as driven by ``BUFx4_ASAP7_75t_R`` and the outputs with a load
of 10 fF. The block's timing derates cells and wires by 5% for on-chip
variation, and the SRAM arcs by 10%.

At the dispatcher
~~~~~~~~~~~~~~~~~

The interface specification gives the rules in full. The dispatcher sends
AXI4-Stream frames, and a beat is taken at a rising edge of ``clk_core``
with ``pkt_tvalid`` and ``pkt_tready`` both high. A copy stores up to 2,048
bytes of each packet in one of four slots. It returns exactly one verdict for
each packet, in the order in which the packets arrived. ``verdict_valid``
and ``verdict_data`` hold until ``verdict_ready`` is high at a rising edge,
and only then is the slot freed.
A program cannot end while the previous verdict is still held, so no verdict
is lost or passed by a later one. Order holds within one copy only.

A faulted packet's verdict depends on the release. In release 1.1 every
fault gives verdict 0, the drop verdict. From release 1.2 on, a window fault still
gives 0, and an access fault, the instruction limit or a jump outside the
program gives the value of FAULT_VERDICT, zero-extended to 64 bits. The
register resets to 0, so until the host writes it the dispatcher sees
exactly what release 1.1 gives. A capture path that wants such packets sent
to the host sets FAULT_VERDICT to a verdict that it routes there. The
dispatcher can't tell that verdict from a program that returns the same
value with EXIT, and the counters OTHER_FAULTS and VERDICTS tell them apart
only in total. A driver reads ID first: 0x4250_4602 means release 1.2 or
1.3, and
in release 1.1 (0x4250_4601) a write to 0x0018 is taken with OKAY and
ignored.

For example, if the dispatcher holds ``verdict_ready`` low, the copy finishes
its current program and holds that verdict. It then takes packets into its
three other slots, and ``pkt_tready`` stays low from then until the held
verdict is taken. On the benchmark filter ``verdict_valid`` rises 48 cycles
after the last beat of a packet is accepted (release fix run 05).

The map memory sees at most one refill request at a time. ``map_req_valid``
and ``map_req_addr`` hold until ``map_req_ready``, and the copy then holds
``map_rsp_ready`` high until the response beat arrives.

Margins for flat timing
-----------------------

Hold repair after the tree and after global routing aims at 10 ps over the
8 ps hold uncertainty, because detailed routing moves fast-corner hold by a
few ps. The routed ECO then repairs the last misses with a margin of 3 ps.
In the final views of release fix run 05 the worst hold path keeps 2.5 ps
over the 8 ps uncertainty at FF, in both modes, with the SRAMs' setup and
hold checks derated by 10%.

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
     - +4.3 ps
     - +13.5 ps
     - +158.9 ps
     - +13.9 ps
     - +237.3 ps
     - +2.5 ps
   * - ``shift``
     - +3,896.9 ps
     - +13.5 ps
     - +3,929.7 ps
     - +13.9 ps
     - +3,947.9 ps
     - +2.5 ps

These are the worst slacks of release fix run 05 by mode and corner. A top
that times the copies flat, from the netlist and the SPEF, with 8 ps of hold
uncertainty and the same derates sees the same margins inside each copy.
Anything that the top adds on the block's clock paths beyond that, as more
uncertainty or a larger derate, comes out of the 2.5 ps, and the hold misses
it causes lie inside the block, where the top cannot repair them. At the
ports the inputs must not change before the block's mean clock arrival, and
the outputs change no earlier than 8 ps after it.

Scan
----

Full scan uses SDFH flops with QN only, and the data inverts at each flop.
The chains are stitched by location after placement, with both ends of each
chain near the scan pins on the south edge.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - pins
   * - 0 to 5
     - ``clk_core``
     - 996 each
     - ``scan_in[0]`` to ``scan_in[5]``, ``scan_out[0]`` to ``scan_out[5]``
   * - 6
     - ``clk_core``
     - 1,028
     - ``scan_in[6]``, ``scan_out[6]``
   * - 7
     - ``clk_cfg``
     - 287
     - ``scan_in[7]``, ``scan_out[7]``

The lengths follow from the 7,259 flops of release 1.1's synthesized
netlist, 6,972 of them on ``clk_core``, and the 32 FAULT_VERDICT registers
that the fault-verdict ECO adds to chain 6. No chain mixes clocks, so none
needs a lockup latch. The second stage of each reset synchronizer follows its
first stage in the chain, and no chain ends on a first stage. The shift
simulation of the final netlist (``make scan-sim``, part of ``make
own-checks``) prints the inversions of each chain, which the test patterns
must follow, and in release fix run 05 it passed on all 8 chains.

In shift both clocks run at 100 MHz with rising edges aligned and
``scan_en`` is high, which opens all clock gates. Loading the longest chain
takes 1,028 cycles, 10.28 us. In function ``scan_en`` must be held at 0.
Sign-off takes it as a constant in both modes. The flow times its
distribution over five ``clk_core`` periods, 6.0 ns from the launching edge
with 600 ps of that outside the block, which fits in one shift period.

Hand-off views
--------------

``make final`` writes the routed and filled database, DEF, netlists, GDS and
SPEF into ``build/final/``. ``make views`` collects the hand-off views from
them into ``build/views/``, and each part has a target. Nothing under
``build/`` is committed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - corners or modes
     - target
   * - ``bpf_core.gds``
     - routed and filled stream, with the SRAM cells empty because their
       views have no layout
     -
     - ``views-copies``
   * - ``bpf_core.v``, ``bpf_core.pwr.v``
     - final netlist, and the same with supply pins
     -
     - ``views-copies``
   * - ``bpf_core.spef``
     - extracted parasitics
     - one file for all corners, since the platform's extraction rules
       hold a single model
     - ``views-copies``
   * - ``bpf_core.lef``, ``abstract_check.txt``
     - abstract with signal pins, M8 and M9 supply pins and M1 to M7
       blocked, and its check against the pin plan and the netlist
     -
     - ``views-abstract``
   * - ``bpf_core_ss_late.lib``, ``bpf_core_tt_late.lib``,
       ``bpf_core_ff_late.lib``
     - late timing models, for setup
     - SS, TT, FF, mode ``func``
     - ``views-models``
   * - ``bpf_core_ss_early.lib``, ``bpf_core_tt_early.lib``,
       ``bpf_core_ff_early.lib``
     - early timing models, for hold
     - SS, TT, FF, mode ``func``
     - ``views-models``
   * - ``port_arcs.txt``
     - each model's port arcs against the block's timing
     - SS, TT, FF
     - ``views-models``
   * - ``bpf_core.func.sdc``, ``bpf_core.shift.sdc``
     - constraints with each port budget resolved to its reference pin
     - ``func``, ``shift``
     - ``views-sdc``
   * - ``vt_mix.txt``
     - cells by Vt flavour in the final database and the GDS
     -
     - ``views-vt-mix``

The abstract check requires the pin edges and layers of the table in
"Outline and pins", and supply pins on M8 and M9 alone. ``make
check-abstract-bad``, ``make check-port-arcs-bad`` and ``make
check-port-arcs-bad-optimism`` run the checks of the abstract and of the arcs
on damaged copies and must fail. The last makes one setup arc of the SS late
model 5 ps optimistic.

The models of each corner come from a separate OpenROAD session, with only
that corner's LVT and RVT libraries and the SRAM views loaded, with the SPEF
and propagated clocks. The constraints are those of mode ``func`` without
``set_driving_cell``, because ``write_timing_model`` would count the clock
pin's driving cell into each arc. The models therefore hold ``scan_en`` at
0, and shift timing at the top needs the netlist, the SPEF and the shift
constraints.

``write_timing_model`` sets the on-chip variation derates aside and models
clock to output with the latest arrival alone. The same session therefore
lists the block's own port arcs with the derates in, and each arc of the
written model, for either transition, is moved onto the block's. That gives
two models at each corner, with the same arcs and the same setup and hold
checks, which differ in clock to output.

.. list-table::
   :header-rows: 1

   * - model
     - serves
     - setup and hold at the inputs
     - clock to output
   * - ``bpf_core_<corner>_late.lib``
     - setup
     - the block's, derates in
     - latest arrival, late derate
   * - ``bpf_core_<corner>_early.lib``
     - hold
     - the block's, derates in
     - earliest arrival, early derate

A top times setup with the late model and hold with the early model, either
reading both of one corner into a session (``read_liberty -max`` the late
model and ``-min`` the early one) or one model in each session, where only
that model's check counts. Several corners must not share a session. The
clock-to-output tables are scaled by the derate of their side and meet the
block's arc at the 10 fF load of the constraints.

``port_arcs.txt`` reads each model alone with the abstract, as a top reads
it, and compares it with the block at its corner on the arcs that the model
serves: setup and latest clock to output for the late model, hold and
earliest clock to output for the early one. It fails when any arc of a model
is more than 1 ps optimistic, or when an arc of the block is missing from the
model or the reverse. In the views of route run 05's final database every
arc of every model lies within 0.01 ps of the block, the rounding of the arc
lists.

.. list-table::
   :header-rows: 1

   * - corner
     - late model, largest pessimism
     - late model, largest optimism
     - early model, largest pessimism
     - early model, largest optimism
   * - SS
     - 0.01 ps
     - 0.01 ps
     - 0.00 ps
     - 0.00 ps
   * - TT
     - 0.01 ps
     - 0.01 ps
     - 0.00 ps
     - 0.00 ps
   * - FF
     - 0.01 ps
     - 0.01 ps
     - 0.00 ps
     - 0.00 ps

With a load of 20 fF in place of 10 fF, the SS models stayed within 0.16 ps
of the block. When using the models, note the following.

* The SRAMs have typical views only, and SS and FF figures of a path
  through a macro are estimates. This holds for the block's sign-off too,
  which is why its constraints double the derate on the SRAMs'
  clock-to-output arcs and derate the SRAMs' setup and hold checks by 10%.
  The worst hold path at FF ends at an SRAM input,
  ``memory.u_stack.u_macro`` ``waddr_in[5]``, with +2.5 ps. Release 1.2's constraints
  leave those checks without a derate, and with it its hold at FF is -3.2
  ps at ``memory.u_slots.g_slot[1].u_odd`` ``wdata_in[18]`` (release fix run
  02).
* The derates are in the arcs. A top that derates all cells derates the
  models' clock to output a second time, unless it gives their cell a derate
  of 1.0.
* The clock tree paths of the models are those of ``write_timing_model``,
  without derates. They give the latency for the top's clock tree, and with
  propagated clocks they take no part in its checks.
* Checks at the inputs are scalars, characterised with an ideal input
  transition.
* The top must time the models with propagated clocks. With ideal clocks
  OpenSTA takes the block's clock tree off its clock-to-output arcs but not
  off its setup and hold arcs.

No SLVT cell is used at any stage, and release fix run 05 has none in its
GDS.
