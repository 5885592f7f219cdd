# Scan flops: every DFFHQN becomes the SDFH of the same drive, unstitched
source flow/setup.tcl
read_verilog build/synth/bpf_core.synth.v
link_design bpf_core

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan: no scan_en net in the netlist" }

# The flop is recreated under its own name, because swapMaster wants equal pin lists. Until the chains are
# stitched after global placement, SI takes the flop's own QN, which keeps the function and adds no fanout.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([LR])$} [$master getName] -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} { error "scan: no SDFHx${drive}_ASAP7_75t_$flavour" }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    if {[dict get $nets $pin] ne "NULL"} { [$flop findITerm $pin] connect [dict get $nets $pin] }
  }
  [$flop findITerm SE] connect $scan_enable
  if {[dict get $nets QN] eq "NULL"} {
    set own [odb::dbNet_create $block "${name}_scan_qn"]
    [$flop findITerm QN] connect $own
    dict set nets QN $own
  }
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} { incr left }
}
puts "scan: $swapped flops swapped to SDFH, $left plain flops left"
if {$left > 0 || $swapped == 0} { error "scan: the swap is incomplete" }

file mkdir build/scan
write_db build/scan/bpf_core.scan.odb
write_verilog build/scan/bpf_core.scan.v
