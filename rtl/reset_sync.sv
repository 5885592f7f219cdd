// Two-flop reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  output logic reset_n
);

  logic reset_meta_n;

  always_ff @(posedge clk) begin
    reset_meta_n <= reset_pin_n;
    reset_n <= reset_meta_n;
  end

endmodule
