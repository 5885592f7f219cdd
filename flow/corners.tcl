# Session setup for the stages from the clock tree on: LVT and RVT views at the slow and the fast corner
source build/platform/platform.tcl
suppress_message STA 1212
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

foreach lef [concat $platform(lef,tech) $platform(lef,cells) $platform(lef,macros)] {
  read_lef $lef
}

# The SRAMs have only a typical view, so it serves both corners.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $platform(lib,$corner) $platform(lib,macros)] {
    read_liberty -corner $corner $lib
  }
}

# cells that no stage may add, as in the single-corner setup
set dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* DFFL* SDFL* DHL* DLL* ICG*DC_ASAP7* *_SL}
