// Simulation model of fakeram7_256x34 (single port, read data held between reads)
module fakeram7_256x34 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  input clk;
  input ce_in;
  input we_in;
  input [7:0] addr_in;
  input [33:0] wd_in;
  output [33:0] rd_out;

  reg [33:0] memory [0:255];
  reg [33:0] rd_out;

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
