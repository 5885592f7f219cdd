Route run 03: second pass with the frozen outline, the denser grid and kept names
=================================================================================

Commit 0090bb1, made with ``NUM_THREADS=6`` and ``ECO_THREADS=14``. The run
took the synthesis of synthesis run 01 (register names kept) through scan,
the fixed outline (core 189.81 x 189.81 um, die 194.13 x 194.13 um), the grid
with M5 straps on a 1.08 um pitch over the macros and M7 to M9 on 10.8 um,
buffers at every switching port (485 inputs, 157 outputs), placement, the
clock trees, global and detailed routing, and extraction. Detailed routing
took 2 hours 4 minutes on 6 threads and 23 GB, and ended with no violation.

The routed ECO stage then stopped: its detailed route ended after three
minutes with ``DRT-1231`` (pin ``pipe.u_regfile.g_row[6].row_q[25]$_SDFF_PN0_/SI``
has no access point), a net that the ECO had not touched. No ECO database,
final views or whole sign-off run exist for this run. Before the router, the
ECO had done its work on the extracted parasitics:

- ``clk_cfg`` root: ``clk_core`` mean 290.3 ps at SS and 169.6 ps at FF,
  ``clk_cfg`` 303.4 and 170.6 ps; one of the 11 chain buffers taken out,
  which leaves about +5.8 ps at SS and +9.4 ps at FF by the buffer's delay.
- setup: 238 endpoints repaired by 103 resized cells and 17 pin swaps, to
  +0.04 ps estimated; hold: 3 cells resized, +5.1 ps.
- 66,359 unchanged cells locked for legalisation, 280 nets to reroute.

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree
     - global route
     - routed, extracted (flow constraints)
   * - setup WNS at SS
     - -26.1 ps
     - -46.0 ps
     - -26.2 ps (TNS -1.65 ns)
   * - hold WNS at FF
     - +3.4 ps
     - +6.4 ps
     - -0.3 ps
   * - hold buffers
     - 2,210
     -
     -
   * - global-route overflow, router violations
     -
     - 0
     - 0
   * - wire length, vias
     -
     -
     - 535 mm, 772,173
   * - placed cells, taps and fill aside; taps
     -
     -
     - 66,469; 6,010
   * - mean ``clk_core`` latency at SS (estimated at the tree)
     - 311.5 ps
     -
     - 290.3 ps

The hold miss of -0.3 ps at FF is what the ECO's hold repair mends; the
setup miss is the ECO's too. The DRT-1231 stop is a known trap of an ECO's
detailed route on a routed block: the wires of the nets on pins without an
access point must be destroyed as well, and the router run again. That is
the next change to ``flow/eco.tcl``.

Sign-off checks on the routed database
--------------------------------------

``signoff run --only rtl,ir,slack,electrical`` ran on the routed database,
with a configuration that differs from ``signoff/bpf_core.toml`` only in that
``[files] odb`` names ``build/route/bpf_core.route.odb`` and no GDS is given::

    PASS  rtl          7 of 7 items passed, 775 s (58 of 24,403 compare points rest
                       on 20,000 random cycles: pipe.u_muldiv.accumulator and others)
    PASS  electrical   13 of 13 items passed, 374 s
    FAIL  slack        33 of 36 items passed, 375 s
            fail setup/func/SS: -0.02621 ns, memory.u_lsu.u_aligner.swap_q to
                 memory.u_stack.entry_data[125]; 238 of 16740 endpoints miss, by 1.649 ns in all
            fail hold/func/FF: -0.00034 ns, memory.u_map_cache.map_req_addr[37] to
                 ctrl.gen_counter[3].value[40]/SI; 1 of 16738 endpoints
            fail hold/shift/FF: the same path

    ERROR ir           the current of clkbuf_regs_0_clk_core, clkbuf_leaf_0_clk_core and
                       4,261 more cannot be counted, since their supply pins are on no supply net

The rtl check, which failed on 3,659 registers in route run 02, passes on
this layout's netlist. The ir check could not run on this database: the
clock tree and repair cells added after the grid stage have their supply
pins joined only by the ECO and final stages' global_connect, so the drop
analysis of the denser grid waits for the final views. The database has no
fill and is the one that the ECO starts from, so these figures are the ECO's
starting point, not a sign-off of the block.
