Clock tree run 02: hold repair with delay cells
===============================================

This run repeated the clock tree and global route of run 01 on a fresh
placement (identical to placement run 04, WNS -9.4 ps) with one change to hold
repair. It decided the hold cell and the hold margin.

Run 01 inserted 10,346 BUFx2 hold buffers. Counting their loads in its
database showed that they did not sit mainly on the SRAM inputs, as its record
assumed, but in front of scan inputs::

    4424 buf:A          (chains of two or more hold buffers)
    4227 SDFHx1:SI
     536 SDFHx1:D
       4 fakeram_256x64:wd_in[..]   (per pin)

A scan input sits on the QN of the neighbouring flop, so the shift path has
almost no delay, and the 8 ps hold uncertainty plus a 20 ps repair margin took
two BUFx2 at the fast corner. The HB delay cells give about three times the
delay of a BUFx2, but the platform's ``*xp*`` rule bars them. Hold repair now
frees the four HB cells for its own step only (setup repair keeps them barred,
as they are slow at SS), and the repair margin is 10 ps on top of the
constraints' uncertainty. The routed ECO stage takes what routing moves.

.. list-table::
   :header-rows: 1

   * - figure
     - run 01
     - run 02
   * - hold cells after the tree
     - 10,346 BUFx2
     - 2,350 (2,339 HB4xp67)
   * - hold cells added at global route
     - not counted
     - 245
   * - setup WNS at SS after the tree
     - -29.9 ps
     - -29.7 ps
   * - hold WNS at FF after the tree
     - 4.5 ps
     - -9.0 ps
   * - setup WNS at SS after global route
     - -37.0 ps
     - -42.8 ps
   * - hold WNS at FF after global route
     - 17.2 ps
     - 8.0 ps
   * - cells after global route, taps included
     - 72,917
     - 70,786
   * - global route overflow
     - 0
     - 0
   * - wire length (global route)
     - 684 mm
     - 640 mm

The clock trees are unchanged: ``clk_core`` has a mean latency of 348.4 ps at
SS (311 to 365 ps over the register clock pins) and ``clk_cfg`` gets 13 BUFx2
at its root, ending 5.3 ps later at SS and 10.2 ps earlier at FF. That is over
the 300 ps of insertion delay that the plan aims at. The worst path after
global route runs from the aligner's ``swap_q`` through the 64-bit atomic
adder into the stack's store buffer (``memory.u_stack.entry_data[124]``).
Slack figures come from estimated parasitics.
