Placement run 04: upper address bits in X, setup repair
========================================================

Run 03 took the ABC script without area passes and reached -264 ps. Its worst
paths ran from the load/store pipe's M1 stage, where the upper address bits
were still being added, through the space decode into the aligner's source
select::

    Startpoint: memory.u_lsu.m1_offset_sign$_DFFE_PP_
    Endpoint: memory.u_lsu.u_aligner.data_q[42]$_DFF_P_
     107.54 1017.08 v _070798_/Y (OA211x2_ASAP7_75t_R)
            -263.86   slack (VIOLATED)

Run 04 forms the 17 upper bits in X for both values of the low carry and
registers only four space flags, so M1 selects one by the carry. Placement now
also runs ``repair_timing -setup`` on the worst half of the violating
endpoints after legalization, then legalizes again. Before that repair the
worst slack was -68.9 ps over 1,385 endpoints. The repair resized 180 cells
(140 of them by Vt swap from RVT to LVT) and added no buffers::

    [INFO RSZ-0099] Repairing 692 out of 1385 (50.00%) violating endpoints...
        0* | ... |  -68.927 |    -4867.0 |   -23698.4 |   1385 | pipe.lsu_data_x\[48\]
     final | ... |    0.052 |    -3860.0 |        0.0 |      0 | memory.u_lsu.window\[5\]
    place: setup WNS -9.4 ps, TNS -364.3 ps at the slow corner

The remaining misses (under 10 ps) come back in the second legalization. They
sit on the stack store data and the line-crossing buffer of the load/store
pipe and on ALU1's operand register.

.. list-table::
   :header-rows: 1

   * - figure
     - run 02
     - run 03
     - run 04
   * - cells after synthesis (flat, incl. buffers)
     - 55,991
     - 58,337
     - 58,395
   * - setup WNS at SS
     - -597 ps
     - -264 ps
     - -9.4 ps
   * - setup TNS
     - -1,074 ns
     - -237 ns
     - -0.36 ns
   * - placed cells (incl. taps and repair buffers)
     -
     -
     - 66,309 (28% LVT, 72% RVT, 0 SLVT)
   * - utilization, core 183.7 x 183.9 um
     - 57.8%
     - 57.8%
     - 57.8%

The layout picture shows the fetch logic in the centre rather than in the
channel between the program store columns, which stays almost empty. That
channel will take the hold buffers of the program store inputs. Hold, the fast
corner, the clock trees, routing and IR drop were not run.

The floorplan check gained a test that every supply pin of every instance is on
a net. It failed on this run's database, which the earlier checks had passed::

    FAIL: 16078 supply pins on no net, such as place15882/VDD
    check_floorplan: FAIL (1 errors)

The buffers and resized cells that placement adds were never connected to the
supplies. ``flow/place.tcl`` now ends with ``global_connect``, which applies the
rules that the grid stage stored. The same command on this run's database
makes the check pass.
