// Physical register file: PHYS_REGS rows of 64 flops with four read ports and two write ports.
// Each row has its own clock gate, opened by a write to the row or by reset. Tags 0 to 2 are
// constant registers (zero, context base, stack top) and take no flops. Port 0 wins if both
// ports write one row, which the issue rules never allow.
module bpf_regfile
  import bpf_pkg::*;
  import bpf_pipe_pkg::*;
#(
  parameter int PHYS_REGS = 24
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [TAG_W-1:0] read_tag [4],
  output logic [63:0]      read_data [4],

  input  logic [1:0]       write_enable,
  input  logic [TAG_W-1:0] write_tag [2],
  input  logic [63:0]      write_data [2]
);

  localparam int TAGS = PHYS_REGS + CONST_REGS;

  logic [63:0] rows [TAGS];

  // constant registers
  assign rows[0] = 64'd0;
  assign rows[1] = CTX_BASE;
  assign rows[2] = STACK_TOP;

  for (genvar r = CONST_REGS; r < TAGS; r++) begin : g_row
    logic hit0;
    logic hit1;
    logic row_clk;
    logic [63:0] row_q;

    assign hit0 = write_enable[0] & (write_tag[0] == TAG_W'(r));
    assign hit1 = write_enable[1] & (write_tag[1] == TAG_W'(r));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (hit0 | hit1 | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        row_q <= '0;
      end else begin
        row_q <= hit0 ? write_data[0] : write_data[1];
      end
    end

    assign rows[r] = row_q;
  end

  // read ports
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      read_data[p] = '0;
      for (int r = 0; r < TAGS; r++) begin
        read_data[p] = read_data[p] | (rows[r] & {64{read_tag[p] == TAG_W'(r)}});
      end
    end
  end

endmodule
