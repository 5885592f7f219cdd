Clock tree run 03: core clock pin at the middle of the west edge
================================================================

Run 02 left the mean ``clk_core`` latency at 348.4 ps at SS, over the 300 ps
that the plan aims at. Its worst path shows why: the ``clk_core`` pin sat at
the top of the west edge, at (0, 186.6) um, and the tree's root buffer at
(82.9, 88.3) um, so global-route repair put a BUFx10 on the 180 um wire
between them::

    44.55   44.55 ^ clk_core (in)
    45.46   90.01 ^ wire17134/Y (BUFx10_ASAP7_75t_L)
    57.65  147.65 ^ clkbuf_regs_0_clk_core/Y (BUFx12_ASAP7_75t_L)

The pin script now places ``clk_core`` level with the middle of the core,
at (0, 94.7) um, before ``place_pins`` places the rest of the west edge. This
run repeated placement, the trees and global routing with that one change
(the pin change alone, commit c30a569, on the flow of commit dfd579e).

.. list-table::
   :header-rows: 1

   * - figure
     - run 02
     - run 03
   * - ``clk_core`` mean latency at SS (min to max)
     - 348.4 ps (311.1 to 364.8)
     - 300.0 ps (281.8 to 316.8)
   * - ``clk_core`` mean latency at FF
     - 209.0 ps
     - 175.8 ps
   * - ``clk_cfg`` root delay, residue at SS and FF
     - 13 BUFx2, +5.3 and -10.2 ps
     - 10 BUFx2, +1.4 and -6.2 ps
   * - setup WNS at SS after placement
     - -9.4 ps
     - -8.5 ps
   * - hold cells at the tree and at global route
     - 2,350 and 245
     - 2,277 and 297
   * - setup WNS at SS after global route
     - -42.8 ps
     - -57.5 ps
   * - hold WNS at FF after global route
     - 8.0 ps
     - 9.3 ps
   * - cells after global route, taps included
     - 70,786
     - 70,714

The worst paths after global route are again the atomic update into the
stack's store buffer (``memory.u_stack.entry_data``) and the map probe line
from the load/store opcode, which the routed ECO stage repairs by sizing.
Detailed routing of this run did not start in the session, because two
detailed routes at once do not fit in memory beside each other.
