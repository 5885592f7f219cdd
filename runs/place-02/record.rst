Placement run 02: Kogge-Stone adders, PHYS_REGS 20
==================================================

This run took the fixes from run 01: ``PHYS_REGS`` at 20, adders mapped to
Kogge-Stone prefix trees before ABC, and ``scan_en`` given its shift-mode time
in the flow constraints. The ``scan_en`` misses are gone, and setup WNS at SS
improved from -957 ps to -597 ps. The block is still far from the target of
about -60 ps.

The worst path is again the ALU loop, from the ALU1 control register through
the adder into the operands of the load/store pipe and the register file::

    Startpoint: pipe.u_alu1.ctrl[14]$_SDFF_PN0_
    Endpoint: pipe.lsu_cmp_x[62]$_SDFF_PN0_
      60.89  157.38 v _084454_/Y (XOR2x2_ASAP7_75t_R)
      59.80  217.18 v _084455_/Y (OA211x2_ASAP7_75t_R)
      ... 30 more OA211 stages ...
            -597.03   slack (VIOLATED)

The adder is still a carry chain. Synthesizing ``bpf_alu`` alone shows why:
Yosys does build the 65-bit Kogge-Stone tree, but ABC maps it back into a chain
of AO32 cells, and the ALU takes 1.0 to 1.14 ns from operand to result at SS
with no wires, whatever delay target ABC is given (1,205, 500 or 300 ps gave
the same netlist). The next step is to keep the prefix tree out of ABC's
restructuring, for example by mapping the adder cells before ABC runs, and
then to look at the paths behind it (multiplier accumulate, D-stage redirect).

.. list-table::
   :header-rows: 1

   * - figure
     - run 01
     - run 02
   * - PHYS_REGS
     - 24
     - 20
   * - cells after synthesis (flat, incl. buffers)
     - 56,679
     - 55,991
   * - flops
     - 7,668
     - 7,404
   * - setup WNS at SS
     - -957 ps
     - -597 ps
   * - setup TNS
     - -3,178 ns
     - -1,074 ns
   * - utilization (core)
     - 57.8%
     - 57.8% (183.7 x 183.9 um)
   * - SLVT cells
     - 0
     - 0
   * - ``check_floorplan``
     - pass
     - pass

The early sign-off run on this database passed lock, placement (taps),
exceptions, constrained and sdc in both modes. Hold, the fast corner, the
clock trees, routing and IR drop were not run.
