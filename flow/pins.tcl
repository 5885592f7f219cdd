# Pin edges: ingress, verdicts and the core clock west, map refill north, configuration and scan south
proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $args {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  return $names
}

# The core clock enters at the middle of the west edge, level with the middle of its registers, so the
# wire to the tree's root needs no repeater. Placed so, the pin is fixed for place_pins.
set core [[ord::get_db_block] getCoreArea]
set middle [expr {round([$core yCenter] / 1000.0 / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk_core -layer M4 -location [list 0 $middle] -pin_size {0.084 0.024} -force_to_die_boundary

set_io_pin_constraint -region left:* -pin_names [ports pkt_* verdict_* rst_core_n]
set_io_pin_constraint -region top:14-116 -pin_names [ports map_*]
set_io_pin_constraint -region bottom:30-128 -pin_names [ports cfg_* clk_cfg rst_cfg_n scan_*]
