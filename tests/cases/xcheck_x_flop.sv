// Bad input for the X check: the read-valid flop of the AXI4-Lite slave held at X after reset
module xcheck_x_flop;
  initial begin
    wait (xcheck_tb.rst_cfg_n === 1'b1);
    force xcheck_tb.dut.cfg.r_valid = 1'bx;
  end
endmodule
