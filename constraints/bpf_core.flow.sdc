# bpf_core constraints for placement, clock tree and repair

# The functional constraints with scan_en left free. OpenSTA passes no edge through an ICG whose SE is held at 1,
# so with the shift mode's case analysis the gated flops' shift paths would get no hold repair. Free, every
# shift path is timed at the functional periods, which is stricter than 100 MHz for setup and equal for hold.
source constraints/bpf_core.func.sdc
unset_case_analysis [get_ports scan_en]

# scan enable
set_input_delay {*}[at_mean_arrival clk_core] -max 600 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_en]

# scan_en changes only in test, where the clocks run at 10 ns and the shift sign-off gives the port 4.0 ns, so its
# tree has about 6 ns. Five functional cycles give the placer the same 6 ns instead of 0.6. Both multipliers count
# capture cycles, so the hold check stays at the capture edge for clk_cfg flops too.
set_multicycle_path -setup -end 5 -from [get_ports scan_en]
set_multicycle_path -hold -end 4 -from [get_ports scan_en]
