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

set_io_pin_constraint -region left:* -pin_names [ports pkt_* verdict_* clk_core rst_core_n]
set_io_pin_constraint -region top:14-116 -pin_names [ports map_*]
set_io_pin_constraint -region bottom:30-128 -pin_names [ports cfg_* clk_cfg rst_cfg_n scan_*]
