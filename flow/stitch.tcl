# Scan chains stitched by location after global placement: chains 0 to 6 on clk_core, chain 7 on clk_cfg
set block [ord::get_db_block]

# the pin that drives a net, through buffers and inverters
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list inst $inst]
    }
  }
  return {}
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops by clock, and the synchronizers' first stages
set flops {clk_core {} clk_cfg {}}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [source_of [[$inst findITerm CLK] getNet]] kind clock
  if {$kind ne "port" || ![dict exists $flops $clock]} { error "stitch: [$inst getName] has no clock port" }
  dict lappend flops $clock $inst
  lassign [source_of [[$inst findITerm D] getNet]] kind name
  if {$kind eq "port" && $name in {rst_core_n rst_cfg_n}} { lappend first_stages $inst }
}

# Each reset pin must reach exactly one flop, the first stage of its synchronizer, which is what the
# reset exceptions in the constraints rely on. Its second stage follows it in the chain, so no chain
# ends on a first stage and the first stage feeds nothing but the second.
set second_of {}
foreach first $first_stages {
  set seconds {}
  foreach iterm [[[$first findITerm QN] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $first && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} { lappend seconds $inst }
  }
  foreach iterm [[[$first findITerm QN] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^INV} [[$inst getMaster] getName]]} {
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D"} { lappend seconds [$load getInst] }
      }
    }
  }
  if {[llength $seconds] != 1} { error "stitch: synchronizer [$first getName] feeds [llength $seconds] flops" }
  dict set second_of [$first getName] [lindex $seconds 0]
}
if {[llength $first_stages] != 2} { error "stitch: found [llength $first_stages] reset synchronizers, expected 2" }

# Order: stripes across x, each walked up its west half and down its east half in bands of 10 um, so both
# ends of every chain lie near the south edge where the scan pins are.
proc order {insts stripes} {
  global second_of
  set seconds [dict values $second_of]
  set items {}
  foreach inst $insts {
    if {$inst in $seconds} continue
    lappend items [concat [list $inst] [centre $inst]]
  }
  set items [lsort -integer -index 1 $items]
  set band [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set chains {}
  set size [expr {int(ceil([llength $items] / double($stripes)))}]
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set part [lrange $items [expr {$stripe * $size}] [expr {($stripe + 1) * $size - 1}]]
    set half [expr {[llength $part] / 2}]
    set up {}
    set down {}
    foreach item [lrange $part 0 [expr {$half - 1}]] {
      lassign $item inst x y
      set row [expr {$y / $band}]
      lappend up [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }
    foreach item [lrange $part $half end] {
      lassign $item inst x y
      set row [expr {$y / $band}]
      lappend down [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }
    set chain {}
    foreach item [concat [lsort -integer -index 1 [lsort -integer -index 2 $up]] \
                         [lsort -integer -decreasing -index 1 [lsort -integer -decreasing -index 2 $down]]] {
      set inst [lindex $item 0]
      lappend chain $inst
      if {[dict exists $second_of [$inst getName]]} { lappend chain [dict get $second_of [$inst getName]] }
    }
    lappend chains $chain
  }
  return $chains
}

set chains [concat [order [dict get $flops clk_core] 7] [order [dict get $flops clk_cfg] 1]]

# wiring: scan_in[i] -> SI ... QN -> SI ... QN -> scan_out[i]
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "stitch: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set index 0
foreach chain $chains {
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out [$block findBTerm "scan_out\[$index\]"]
  set old [$out getNet]
  $out disconnect
  $out connect $previous
  if {$old ne "NULL" && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old
  }
  puts "stitch: chain $index has [llength $chain] flops"
  incr index
}

# the self loops of the unstitched flops are gone
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} { error "stitch: [$inst getName] left out" }
  }
}
