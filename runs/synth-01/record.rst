Synthesis run 01: register names kept for the rtl check
=======================================================

The rtl check of route run 02 failed on 3,659 of 7,348 registers. Its list of
unproved points showed where the names broke: 114 registers of the RTL and
196 of the netlist had no partner, and every register that reads one of
them within a cycle could then not be proved (the register file rows, the
issue queue, the decode pair and more). The names broke in three places of
``flow/synth.tcl``:

- Flops were renamed after the purge. The purge keeps only the
  alphabetically first alias of a net, so a flop took a name that the
  optimisation had made, such as ``pipe.u_alu0.amount[4:0]`` for bits of the
  ALU operand ``b`` and ``u_muldiv.dividend`` for ``u_muldiv.first``.
- The fsm pass recoded five state machines one-hot, which gave
  ``memory.u_lsu.m1_step`` two bits that the RTL does not have.
- The stock memory passes widened the commit buffer's 12 words to 16 (124
  flops with no RTL register) and dropped a constant lane of the issue queue,
  which shifted the names of the bits above it.

The synthesis script now maps memories word by word with ``memory -nowiden``,
keeps the state encoding (``synth -nofsm``) and names each flop before the
purge. The netlist has 58,684 cells and 7,259 flops, against 58,395 and 7,390
(131 flops fewer, 0.5% more cells, 7,305.0 um2 of cells against 7,314.9).

``signoff run --only rtl`` on the scan netlist of this synthesis (stage
``scan``, before placement; the configuration differs from
``signoff/bpf_core.toml`` only in that ``[files] odb`` names the scan
database) passed::

    PASS  rtl          7 of 7 items passed, 581 s
            note: compared only with scan_en = 0
            note: not a full proof: 58 of 24403 compare points rest on 20000 random
                  cycles (pipe.u_muldiv.accumulator[10] ... and 55 more)

This is a trial on the netlist before placement, not a sign-off of the
layout: the change reaches the final netlist only with the next full pass
through the flow. Placement, trees and repair keep the flop names, since
every netlist name in route run 02's list of points is a synthesis name.
