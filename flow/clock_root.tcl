# The clk_cfg root delay on extracted parasitics (review finding R10). The tree stage tunes the buffer chain at
# the clk_cfg root on estimated wires; route run 02 then had clk_cfg 37.8 ps behind clk_core at SS and 6.8 ps
# at FF. These procedures measure both trees' mean latency on the parasitics loaded and take buffers out of
# the chain, or add them, by the count that leaves the least gap at the worse corner.

# Mean latency at the register clock pins, ps, by corner: {slow MEAN fast MEAN}
proc root_tree_means {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set scale [sta::time_sta_ui 1.0]
  return [list slow [expr {[dict get $means slow] * $scale}] fast [expr {[dict get $means fast] * $scale}]]
}

# The chain's buffers, from the port to the tree, as instances.
proc root_chain {} {
  set block [ord::get_db_block]
  set chain {}
  set net [[$block findBTerm clk_cfg] getNet]
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [string match clk_cfg_delay_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
  return $chain
}

# Delay of one chain buffer at each corner, ps: the clock's rising arrival from the chain's input to its
# output, over its length.
proc root_buffer_delay {chain} {
  set scale [sta::time_sta_ui 1.0]
  set ends {}
  foreach pin [list [[lindex $chain 0] getName]/A [[lindex $chain end] getName]/Y] {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    lappend ends [dict get [::clock_arrival::at_vertex $vertex rise] clk_cfg]
  }
  set per {}
  foreach corner {slow fast} {
    set delay [expr {([dict get [lindex $ends 1] $corner] - [dict get [lindex $ends 0] $corner]) * $scale}]
    dict set per $corner [expr {$delay / [llength $chain]}]
  }
  return $per
}

# Takes one buffer out: its loads move to its input net, its output net goes, and the input net loses its
# wires, so that the router joins it again. Returns the input net.
proc root_remove_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $in_net
  }
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  if {[$in_net getWire] ne "NULL"} { odb::dbWire_destroy [$in_net getWire] }
  return $in_net
}

# Returns how many buffers to take out (positive) or add (negative) for the least gap at the worse corner, with
# the gaps of clk_core's mean over clk_cfg's in gap and the delay of one buffer in per, both by corner.
proc root_change {gap per length} {
  set best 0
  set best_residue [expr {max(abs([dict get $gap slow]), abs([dict get $gap fast]))}]
  for {set change [expr {-$length}]} {$change <= $length} {incr change} {
    set residue 0
    foreach corner {slow fast} {
      set residue [expr {max($residue, abs([dict get $gap $corner] + $change * [dict get $per $corner]))}]
    }
    if {$residue < $best_residue - 0.5} { set best $change; set best_residue $residue }
  }
  return $best
}

# Measures the gap, changes the chain and writes both to report. Buffers that it adds sit at the root, for
# legalisation to place.
proc root_retune {report} {
  set core [root_tree_means clk_core]
  set cfg [root_tree_means clk_cfg]
  set gap {}
  foreach corner {slow fast} { dict set gap $corner [expr {[dict get $core $corner] - [dict get $cfg $corner]}] }
  set chain [root_chain]
  if {![llength $chain]} { error "clock_root: no clk_cfg_delay buffer at the clk_cfg root" }
  set per [root_buffer_delay $chain]
  set change [root_change $gap $per [llength $chain]]
  if {$change > [llength $chain] - 2} { set change [expr {max(0, [llength $chain] - 2)}] }
  foreach corner {slow fast} {
    puts $report [format "clk_cfg root %-5s clk_core mean %6.1f ps, clk_cfg mean %6.1f ps, gap %+6.1f ps, %5.1f ps a buffer" \
      $corner [dict get $core $corner] [dict get $cfg $corner] [dict get $gap $corner] [dict get $per $corner]]
  }
  puts $report "clk_cfg root: [llength $chain] buffers, [expr {$change >= 0 ? "$change taken out" : "[expr {-$change}] added"}]"
  if {$change > 0} {
    # from the middle of the chain, whose nets are short: the first buffer keeps the port's net and the last
    # the tree's root net
    foreach inst [lrange $chain 1 $change] { root_remove_buffer $inst }
  } elseif {$change < 0} {
    set block [ord::get_db_block]
    set root [[$block findBTerm clk_cfg] getNet]
    set master [[lindex $chain 0] getMaster]
    lassign [[lindex $chain 0] getLocation] x y
    set units [$block getDbUnitsPerMicron]
    for {set index 0} {$index < -$change} {incr index} {
      if {[$root getWire] ne "NULL"} { odb::dbWire_destroy [$root getWire] }
      insert_buffer -buffer_cell [$master getName] -net [$root getName] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] -buffer_name clk_cfg_delay_eco_$index
    }
  }
  flush $report
  return $change
}
