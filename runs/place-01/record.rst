Placement run 01: first trial placement
=======================================

The first whole RTL went through synthesis, scan swap, floorplan, power grid and
global and detailed placement with ``PHYS_REGS`` at 24 and the flow constraints
at the slow corner. The run decided two things: the adder mapping and the size
parameter.

Setup missed by almost a whole period. The worst path runs from the ALU1 shift
amount register through a carry chain of about 40 MAJ, OA211 and OA31 cells
into the register file::

    Startpoint: pipe.u_alu1.amount[0]$_SDFF_PN0_
    Endpoint: pipe.u_regfile.g_row[22].row_q[62]$_SDFF_PN0_
      37.57  186.36 v _070592_/Y (MAJx2_ASAP7_75t_L)
      ...
      36.36 2089.96 ^ _103823_/Y (OAI22x1_ASAP7_75t_R)
            -957.04   slack (VIOLATED)

Yosys's default adder is a ripple carry, and ABC did not restructure it. The
next run maps adders to Kogge-Stone prefix trees. The second group of misses
was ``scan_en`` into about 7,700 SE pins at the functional period (-484 ps).
That enable only changes in test, at 10 ns, so the flow constraints now give it
the shift mode's time through a multicycle path.

The cell count by unit put the block at about 57,000 cells before hold repair,
against the planned 50,000. A bench run with ``PHYS_REGS`` at 20 gave the same
figures as at 24 (``filter_cycles`` 49, load-use 3, mispredict 6, ALU-use 1),
because the 12-entry commit buffer bounds the instructions in flight before the
free list does. The next run uses 20, the value nearest the planned size.

.. list-table::
   :header-rows: 1

   * - figure
     - run 01
   * - cells after synthesis (flat, incl. 6,178 buffers)
     - 56,679
   * - flops
     - 7,668
   * - setup WNS at SS (flow constraints)
     - -957 ps
   * - setup TNS
     - -3,178 ns
   * - utilization (core 184.5 x 184.7 um)
     - 57.8%
   * - SLVT cells
     - 0

Hold, the fast corner, routing and IR drop were not checked in this run.
