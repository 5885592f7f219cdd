Route run 01: detailed routing without a saved result
=====================================================

This run took the global-route database of clock tree run 02 (commit 0d1e985)
through detailed routing on M2 to M7 with 8 threads. The router ended with no
violation after 45 minutes, from 20,889 markers after its first pass, most of
them end-of-line keep-out on M2::

    [INFO DRT-0199]   Number of violations = 20889.
    [INFO DRT-0199]   Number of violations = 3212.
    [INFO DRT-0199]   Number of violations = 2586.
    [INFO DRT-0199]   Number of violations = 79.
    [INFO DRT-0199]   Number of violations = 0.

The fill step that follows then stopped, and the stage wrote nothing::

    [ERROR DPL-0050] No fillers found for RVTN.

The detailed placer keeps each implant in one piece, so gaps beside RVT cells
need RVT fill, and the script named only the LVT fill cells. The route stage
now fills with both flavours and writes the routed database before fill
(``build/route/bpf_core.unfilled.odb``), so a failure after routing no longer
costs the routing. Fill with both flavours was tried on the global-route
database first and placed 404,691 cells without an error.
