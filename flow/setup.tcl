# Session setup shared by the OpenROAD stages: views of the LVT and RVT platform at the slow corner
source build/platform/platform.tcl
suppress_message STA 1212
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

foreach lef [concat $platform(lef,tech) $platform(lef,cells) $platform(lef,macros)] {
  read_lef $lef
}

# cell libraries first, so that the session works in ps and fF
foreach lib [concat $platform(lib,slow) $platform(lib,macros)] {
  read_liberty $lib
}

# cells that no stage may add
set dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* DFFL* SDFL* DHL* DLL* ICG*DC_ASAP7* *_SL}
