# Routed Vt swap, second session: the swaps that flow/eco_vt.tcl chose, applied to the routed ECO's database in a
# session without the global router, so that every wire stays. The fill is placed again to follow the implants.
source flow/corners.tcl
set db_in [expr {[info exists ::env(ECO_VT_DB)] ? $::env(ECO_VT_DB) : "build/eco/bpf_core.eco_routed.odb"}]
set out [expr {[info exists ::env(ECO_VT_OUT)] ? $::env(ECO_VT_OUT) : "build/eco"}]
read_db $db_in
set block [ord::get_db_block]
set db [ord::get_db]

# Nets of two or more pins without wires: the stage fails if the swaps leave any more of them.
proc unwired {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}
set unwired_before [unwired $block]

set swaps 0
set list [open $out/vt_swaps.txt]
foreach line [split [read $list] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco_vt_apply: no instance $name" }
  if {[[$inst getMaster] getName] ne $old} { error "eco_vt_apply: $name is [[$inst getMaster] getName], not $old" }
  set master [$db findMaster $new]
  if {$master eq "NULL"} { error "eco_vt_apply: no master $new" }
  if {![$inst swapMaster $master]} { error "eco_vt_apply: $name could not take $new" }
  incr swaps
}
close $list

set unwired_after [unwired $block]
puts "eco_vt_apply: $swaps swaps; nets without wires: $unwired_before before, $unwired_after after"
if {$unwired_after > $unwired_before} { error "eco_vt_apply: [expr {$unwired_after - $unwired_before}] nets lost their wires" }

remove_fillers
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
if {[unwired $block] > $unwired_before} { error "eco_vt_apply: nets lost their wires in the fill" }
write_db $out/bpf_core.eco.odb
