# Final views: database, DEF, netlist and the GDS
source flow/setup.tcl
read_db build/route/bpf_core.route.odb

# supplies of the fill and of every cell added since the grid
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

file mkdir build/final
write_db build/final/bpf_core.odb
write_def build/final/bpf_core.def
write_verilog build/final/bpf_core.v
write_verilog -include_pwr_gnd build/final/bpf_core.pwr.v

# The SRAM views have no layout, so their cells stay empty in the stream and read as black boxes.
set lefs [concat $platform(lef,tech) $platform(lef,cells) $platform(lef,macros)]
exec klayout -zz -r flow/stream.py -rd tech=build/platform/tech/asap7.lyt -rd def_file=build/final/bpf_core.def \
  -rd lefs=[join $lefs ,] -rd gds=[join $platform(gds) ,] -rd empty=^fake -rd out=build/final/bpf_core.gds \
  >@ stdout 2>@ stderr
