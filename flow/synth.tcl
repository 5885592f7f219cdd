# Synthesis of bpf_core onto the LVT and RVT cells at the slow corner
yosys -import

set out build/synth
file mkdir $out
source build/platform/platform.tcl
set phys_regs [expr {[info exists ::env(PHYS_REGS)] ? $::env(PHYS_REGS) : 20}]
set period_ps 1204.703

# cells that the mapper must not pick: the x4 flop has no scan twin, the sub-x1 sizes crowd the pins
set dont_use {DFFHQx4_ASAP7_75t_L DFFHQx4_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* *_SL}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# libraries
foreach lib [concat $platform(lib,slow) $platform(lib,macros)] {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}
read_verilog -lib flow/cells/clock_gate.v

# design
read_slang {*}$::env(RTL_FILES) --top bpf_core -G PHYS_REGS=$phys_regs --keep-hierarchy
hierarchy -check -top bpf_core

# clock gates become ICG cells with SE on the test enable
techmap -map flow/cells/clock_gate_map.v t:clock_gate

# each unit under the top keeps its boundary for the count, everything below it is flattened
tee -q -o $out/modules.txt ls
set units {}
set channel [open $out/modules.txt]
foreach line [split [read $channel] "\n"] {
  set name [string trim $line]
  if {[regexp {^[^$]+\$bpf_core\.[^.]+$} $name]} { lappend units $name }
}
close $channel
foreach unit $units { setattr -mod -set keep_hierarchy 1 $unit }

# Memories become flip-flops word by word, without widening ports past the declared depth. The stock memory
# passes widened the commit buffer's 12 words to 16, so 124 flops had no RTL register, and dropped a constant
# lane of the issue queue, which shifted the names of the bits above it.
yosys proc
memory -nowiden

# generic synthesis without the kit's adder cells
# adders as Kogge-Stone prefix trees: the default carry chain is far too slow for the ALU loop
# State machines keep their RTL encoding (-nofsm), so that every state register has an RTL partner.
synth -top bpf_core -flatten -nofsm -booth -noabc -extra-map +/choices/kogge-stone.v
# Flops keep the names of their outputs. They are named while each still drives its own register wire: after
# the purge only the alphabetically first alias of a net is left, such as the ALU's shift amount for bits of
# its operand b, and the register's own name is lost.
yosys rename -wire t:*DFF*
opt_clean -purge
splitnets

# Mapping, run twice: per unit for the count, then flat for the netlist, so that ABC sees whole paths
# across unit boundaries and maps them for the clock period.
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
set seq_lvt [lsearch -inline -all $platform(lib,slow) *SEQ_LVT*]
set liberty_args {}
foreach lib $platform(lib,slow) { lappend liberty_args -liberty $lib }

proc map_cells {} {
  global seq_lvt dont_use_args constraints period_ps liberty_args

  # flops as LVT DFFHQN, so that scan swaps them for SDFH of the same drive
  dfflibmap -liberty $seq_lvt {*}$dont_use_args
  opt_clean -purge

  # Logic for delay. The stock script's area passes (fraig, scorr, dc2, dretime) fold the Kogge-Stone adders back
  # into carry chains, so flow/abc.script maps with choices only. The 800 ps target leaves the rest of the period
  # for clock-to-output, setup, wires and the bypass muxes.
  abc -script flow/abc.script -constr $constraints {*}$liberty_args {*}$dont_use_args
  opt_clean -purge

  # constants, port feedthroughs
  setundef -zero
  hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
  insbuf -buf BUFx2_ASAP7_75t_L A Y
  opt_clean -purge
}

# count by unit
design -save generic
map_cells
tee -q -o $out/stat_units.txt stat {*}$liberty_args

# flat netlist
design -load generic
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
map_cells
check
tee -q -o $out/stat.txt stat {*}$liberty_args
write_verilog -noexpr -noattr -nohex -nodec $out/bpf_core.synth.v
