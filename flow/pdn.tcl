# Power grid: M1 and M2 rails, M5 and M6 straps, an M8 and M9 mesh with the supply pins
source flow/setup.tcl
read_db build/floorplan/bpf_core.floorplan.odb

# The platform gives M8 and M9 no resistance, which stops the drop analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 to M9 at 10.8 um: at 21.6 um the packet slot macros on the west edge dropped 3.1% (route run 02), and
# global routing used 3% of M7, so the denser straps cost little routing.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen joins only neighbouring strap layers, so sparse M7 straps under the M8 ones carry the mesh down.
# Its default cut arrays break the V6 and V8 spacing rules, so those vias get an explicit pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: their M4 supply bars join the M5 straps that cross them. At a 5.4 um pitch an 8.4 um wide packet slot
# macro met one strap of each net, which carried its whole current (route run 02, worst drop there); at 1.08 um
# each such macro meets seven or eight.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} \
  -cells {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeregfile_128x64 fakeregfile_64x64}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

file mkdir build/pdn
write_db build/pdn/bpf_core.pdn.odb
