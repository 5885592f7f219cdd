Clock tree run 01: trees, clk_cfg root delay, hold repair and global route
==========================================================================

This run built the clock trees on placement run 04 (commit ba32941) and took
the design through timing repair at both corners and global routing. It
decided the ``clk_cfg`` root delay and showed where the size goes next.

Both trees are built with wires estimated on M5, and the 27 SRAM clock pins
hang on the register tree. The ``clk_cfg`` tree alone is 229 ps earlier than
the core tree at SS. Thirteen BUFx2 cells at its root bring the mean latencies
within 5.3 ps at SS and 10.2 ps at FF (review finding R10), from
``build/cts/latency.txt``::

    stage                      clock     corner     mean      min      max   spread
    tree                       clk_core  slow      348.4    311.1    364.8     53.6
    tree                       clk_cfg   slow      119.1    116.4    124.7      8.3
    root delay, 13 buffers     clk_cfg   slow      353.7    351.0    359.2      8.3
    root delay, 13 buffers     clk_core  fast      209.0    187.2    219.7     32.5
    root delay, 13 buffers     clk_cfg   fast      198.8    196.2    203.4      7.2

Hold repair at the fast corner found 6,248 endpoints with hold violations and
inserted 10,346 buffers, most of them on SRAM inputs and on paths into flops
whose clock arrives late. A trial of the same script on placement run 02 put the
SRAM clock pins about 140 ps after the flops that launch into them. This run
did not measure that again.
The block now holds 72,917 cells, against the planned 50,000, so the next
step is the SRAM clock arrival and the hold margin, not more repair.

Global routing on M2 to M7 ended with no overflow. M3 is the busiest layer at
45.6% and the total wire length is 684 mm.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - after global route
   * - setup WNS at SS (before repair)
     - -126.4 ps
     - -70.1 ps
   * - setup WNS at SS
     - -29.9 ps
     - -37.0 ps
   * - hold WNS at FF
     - 4.5 ps
     - 17.2 ps
   * - hold WNS at SS
     - 29.3 ps
     - 33.9 ps
   * - hold buffers
     - 10,346
     -
   * - cells
     -
     - 72,917
   * - global route overflow
     -
     - 0

Detailed routing, fill, the GDS, extraction and sign-off were not run. The
slack figures come from estimated parasitics, not extraction.
