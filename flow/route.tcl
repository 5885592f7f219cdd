# Detailed routing and fill
source flow/corners.tcl
read_db build/grt/bpf_core.grt.odb

set_routing_layers -signal M2-M7 -clock M4-M7

file mkdir build/route
detailed_route -output_drc build/route/drc.rpt -verbose 1

write_db build/route/bpf_core.unfilled.odb

# Plain fill only: decap cells placed after routing can break spacing to the wires. Gaps beside RVT cells
# need RVT fill, because the placer keeps each implant in one piece.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose

write_db build/route/bpf_core.route.odb
