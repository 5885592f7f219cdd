# Bad input for the clock check: read after the functional constraints, it must push the port registers past 300 ps
set_clock_latency -source 100 [get_clocks {clk_core clk_cfg}]
