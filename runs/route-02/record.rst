Route run 02: first full pass to GDS and sign-off
=================================================

This run is the first full pass. It took the global-route database of clock
tree run 02 (commit 0d1e985, with the fill fix of dfd579e) through detailed
routing, fill, the final views and the whole sign-off run in modes ``func``
and ``shift`` at SS, TT and FF. The router needed 90 minutes on 8 threads and
25 GB and ended with no violation. Extraction then gave setup of -32.9 ps at
SS, close to the -42.8 ps that global routing estimated.

The routed ECO stage repaired that miss on the extracted parasitics (78 cells
resized, 10 pin swaps, 216 nets to reroute, +0.1 ps estimated), but its
detailed routing passes over the whole die again, and it was stopped after
about 30 minutes so that the sign-off run had the memory. The final views
and the sign-off run are therefore made from the routed database without
the ECO (``build/final`` written by ``flow/final.tcl`` from the route stage's
database).

The sign-off run ended ``SIGNOFF FAIL``, with 22 checks passed
(``signoff_summary.txt``)::

    FAIL  slack   setup/func/SS: -0.032895 ns, pipe.u_issue.queue_head[0] to pipe.lsu_data_x[34];
                  221 of 17002 endpoints miss, by 2.049 ns in all
    FAIL  ir      drop/VDD: 3.1081 % (at most 2), 21.8 mV at memory.u_slots.g_slot[1].u_even.ram
    FAIL  electrical  port_buffers: 8 ports meet logic with no buffer or pad between
    FAIL  structure   24 constant outputs and 4 unread inputs not listed under [[allow]]
    FAIL  rtl     3659 of 7348 registers' next states differ from the RTL
    OPEN  mutants 25 of 30 caught (83%, bar 85%)

.. list-table::
   :header-rows: 1

   * - figure
     - global route (cts-02)
     - routed, extracted
   * - setup WNS at SS, mode func
     - -42.8 ps
     - -32.9 ps (TNS -2.05 ns)
   * - hold WNS at FF, both modes
     - +8.0 ps
     - +5.7 ps
   * - setup WNS at SS, mode shift
     - not timed
     - +3,930 ps
   * - router violations, DRC
     -
     - 0, 0 (31,372 stock markers not judged)
   * - wire length, vias
     - 640 mm
     - 523 mm, 760,402
   * - placed cells, taps and fill aside
     - 64,875
     - 64,857
   * - utilization (cells, taps and macros over the core)
     - 60.4%
     - 58.9%
   * - mean clock arrival at SS, ``clk_core`` and ``clk_cfg``
     - 348.4 and 353.7 ps (estimated)
     - 311.1 and 348.9 ps
   * - power on the workload
     -
     - 110.6 mW (96.9 mW of it in the macros, an estimate)

Structure failed only on ports that are constant or unread by design (the
low response bit, the byte offset of a map line and of a register word, the
fixed upper map address bits). They are now listed under ``[[allow]]`` with
their reasons, and ``signoff run --only structure`` on the same database then
passed (7 of 7 items). The other failures are open in ``signoff/pending``.

Two findings are new. The ``clk_cfg`` root delay, tuned on estimated wires,
arrives 38 ps after ``clk_core`` on the extracted layout at SS (7 ps at FF),
so the tuning must be checked on extracted parasitics. The rtl check lists
2,644 registers without a proved partner and 310 present on one side only
(for example ``pipe.u_alu1.b[4:0]`` in the RTL against ``pipe.u_alu1.amount``
in the netlist), so the register correspondence breaks down where synthesis
merged equal registers. Gate-level simulation of the final netlist passes all
12 runs from random starts and equiv passes, but the rtl failure stays open
until the names are kept through synthesis.

The project's own checks on the same views (``own_checks.txt``,
``vt_mix.txt``): no SLVT cell at any stage or in the GDS; outline aspect 1.0;
14 packet and 3 verdict port registers lie beyond the half of the core next to
the west edge; insertion delay at port registers is up to 329.7 ps for
``clk_core`` and 352.2 ps for ``clk_cfg`` at SS, over the 300 ps that the plan
aims at. The four-state X check and the scan shift simulation of the final
netlist pass (400 cycles with no X on a control output; 8 chains, no
mismatch). The Vt mix of the ECO stage was not taken, as it did not finish.

RTL freeze
----------

This pass freezes the RTL as of commit c1fb696. At 56% utilization its
20,144 um2 of cells, taps and macros give a square core of 189.81 x 189.81 um
(36,028 um2, a whole number of rows and sites) and, with the present 2.16 um
margin, a die of 194.13 x 194.13 um, aspect ratio 1.0. The pass had 58,377
cells after synthesis and 64,857 placed, at ``PHYS_REGS`` 20. Worst slack by
mode and corner, in ps:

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
     - -32.9
     - +10.2
     - +210.2
     - +10.6
     - +300.0
     - +5.7
   * - ``shift``
     - +3,929.7
     - +10.2
     - +3,953.5
     - +10.6
     - +3,964.6
     - +5.7
