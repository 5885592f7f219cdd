Runs
====

Each run that decided something has a folder with its record and layout
picture. Setup figures are at the slow corner and hold figures at the fast
corner, with the flow constraints. Placement and global-route figures use
estimated parasitics; routed figures use extracted ones.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells
     - core area (um2)
   * - place-01
     - working tree before 681c507, PHYS_REGS 24
     - global and detailed placement
     - -957
     - -3,178
     - not run
     - not run
     - not run
     - 56,679
     - 34,066
   * - place-02
     - 681c507 with bpf_slots.sv of 8c902ea
     - global and detailed placement
     - -597
     - -1,074
     - not run
     - not run
     - not run
     - 55,991
     - 33,768
   * - place-03
     - 523a5bb
     - global and detailed placement
     - -264
     - -237
     - not run
     - not run
     - not run
     - 58,337
     - 33,768
   * - place-04
     - 2233a96
     - placement with setup repair
     - -9.4
     - -0.36
     - not run
     - not run
     - not run
     - 58,395
     - 33,768
   * - cts-01
     - ba32941
     - clock trees, repair at SS and FF, global route
     - -37.0
     - not recorded
     - +17.2 at FF
     - 0
     - not run
     - 72,917
     - 33,768
   * - cts-02
     - 0d1e985
     - clock trees, repair at SS and FF, global route
     - -42.8
     - -8.9
     - +8.0 at FF
     - 0
     - not run
     - 70,786 with 5,911 taps
     - 33,768
   * - route-01
     - 0d1e985
     - detailed route; fill stopped (DPL-0050), nothing saved
     - not run
     - not run
     - not run
     - 0
     - 0 router violations
     - not saved
     - 34,197
   * - route-02
     - dfd579e
     - detailed route, fill, final views, whole sign-off run (FAIL)
     - -32.9
     - -2.05
     - +5.7 at FF
     - 0
     - 0
     - 64,857 with 5,911 taps
     - 34,197
   * - cts-03
     - c30a569 on dfd579e
     - placement, clock trees, global route (pin trial)
     - -57.5
     - not recorded
     - +9.3 at FF
     - 0
     - not run
     - 70,714 with taps
     - 34,197
   * - synth-01
     - 18f991c
     - synthesis and scan; ``signoff run --only rtl`` on the scan netlist (PASS)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 58,684 after synthesis
     - not placed
   * - route-03
     - 0090bb1 to route, e76f94d for the ECO
     - GDS and final views, whole sign-off run (slack and mutants open)
     - -6.6
     - -0.04
     - +5.3 at FF
     - 0
     - 0 (sign-off drc and lvs pass)
     - 66,453 with 6,010 taps
     - 36,028
   * - route-03, second ECO round
     - 93e8cd1
     - second routed ECO round on the first round's views, rejected
     - -11.1
     - not recorded
     - +5.1 at FF
     - 0
     - 168 router violations (M2 spacing)
     - 66,453 with 6,010 taps
     - 36,028
   * - route-03, second ECO round again
     - 7ee8b5e
     - second round with clock nets kept out of the retry, stopped unfinished
     - not recorded
     - not recorded
     - not recorded
     - 0
     - DRT-1231 again; retry still routing after 55 minutes
     - 66,453 with 6,010 taps
     - 36,028
   * - route-04
     - 3c2a587 to 981b6b5, 10 threads
     - detailed route; routed ECO twice with 664 and 658 router violations; final views from the routed database
     - -25.3
     - -0.95
     - +4.6
     - 0
     - 0 (routed), DRC passes
     - 66,354 with 6,010 taps
     - 36,028
   * - route-05
     - 71c0abd to 3a6ffab, 10 threads, fresh clone
     - detailed route; routed ECO with a full detailed route; Vt swap; whole sign-off run SIGNOFF PASS
     - +6.0
     - 0
     - +6.2
     - 0
     - 0 (routed), DRC passes
     - 66,362 with 6,010 taps
     - 36,028
   * - fault-verdict-01
     - 2f82681 to the commit of its record, 10 threads, development build on route run 05's base stages
     - release 1.2 ECO: splice on release 1.1's final database, full global and detailed route, Vt swap; its whole sign-off run SIGNOFF FAIL on setup alone
     - -1.5
     - -0.0015
     - +4.0
     - 0
     - 0 (routed), DRC passes
     - 66,703 with 6,010 taps
     - 36,028
   * - fault-verdict-02
     - eb6d1e5 to 0ad3a4d, layout ECO on 14 threads, development build on route run 05's base stages
     - release 1.2 ECO routed from release 1.1's guides, with its wires kept on paths within 30 ps at SS, Vt swap without useful skew; its whole sign-off run SIGNOFF PASS
     - +3.1
     - 0
     - +1.8
     - 0
     - 0 (routed), DRC passes
     - 66,703 with 6,010 taps
     - 36,028
   * - fault-verdict-03
     - cc599a2, fresh clone, one uninterrupted ``make signoff``, default thread counts (layout ECO on 14)
     - release run of release 1.2: release 1.1 from synthesis, the fault-verdict ECO on its final database, both whole sign-off runs SIGNOFF PASS
     - +3.1
     - 0
     - +1.8
     - 0
     - 0 (routed), DRC passes
     - 66,703 with 6,010 taps
     - 36,028
   * - release-fix-01
     - 15bcec6, layout ECO on 14 threads, on the routed database of a stopped release run
     - release 1.3 ECO tried on release 1.1's routed database (a stand-in for release 1.2's final database): splice and repair done, detailed route stopped by DRT-1231 and its fallback full route stopped unfinished; no sign-off run
     - -0.5 (estimated)
     - -0.0005 (estimated)
     - +3.4 (estimated)
     - not run
     - not finished
     - 14 added to the routed database
     - 36,028
   * - release-fix-02
     - 7f0d1d3 with f9d7591's make rules, a development build continuing the stopped release run of release-fix-01; layout ECO on 14 threads
     - release 1.1 and 1.2 rebuilt to their final views with the stage figures of fault-verdict-03; release 1.3 ECO on release 1.2's final database placed and repaired, its detailed route unfinished; no sign-off run
     - +3.0 (estimated)
     - 0 (estimated)
     - +3.6 (estimated)
     - not run
     - not finished
     - 9 added to release 1.2's final database
     - 36,028
   * - release-fix-03 (new layout)
     - d6118f8, a development build with the patched sources over ``rtl/``, default thread counts
     - release 1.3 laid out anew from synthesis, as a trial: global route reached, detailed route stopped; a second trial on the same placement took the tree builder's delay buffer ahead of the register tree out
     - -81.0 at global route; -61.3 in the second trial
     - not read
     - +4.9; +7.5 in the second trial
     - 0
     - not run
     - 58,831 after synthesis
     - 36,028
   * - release-fix-03 (ECO)
     - dbec7d1, the development build of release-fix-02; layout ECO on 14 threads
     - release 1.3 ECO on release 1.2's final database routed, Vt swapped and signed off: SIGNOFF PASS bpf_core_release_fix, 29 passed; views and own checks pass; not a release run
     - +4.3
     - 0
     - +2.5 (SRAM checks derated)
     - 0
     - 0 (routed), DRC passes
     - 66,712
     - 36,028
   * - release-fix-04 (part 1)
     - eb8c6eb, the release run of release 1.3 in a fresh clone, default thread counts; in parts
     - release 1.1 from synthesis to its final views, stage reports equal to the development build's; the fault-verdict layout ECO cut off when part 1 was stopped; ended there without a verdict, since its clone was gone before part 2
     - +6.0 (release 1.1)
     - 0
     - +6.2 (release 1.1)
     - 0
     - 0 (routed)
     - not counted in this part
     - 36,028
   * - release-fix-05
     - eb8c6eb, the release run of release 1.3 in a fresh clone, default thread counts
     - all three configurations built and signed off: SIGNOFF PASS bpf_core_release_fix, 29 passed; views and own checks pass
     - +4.3
     - 0
     - +2.5 (SRAM checks derated)
     - 0
     - 0 (routed), DRC passes
     - 66,712
     - 36,028
