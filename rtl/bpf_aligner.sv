// Load aligner across the M1 and M2 stages.
// In M1 the two 64-bit words that hold an access are shifted down by the
// byte offset, so the first byte of the access lands in bits 7 to 0. In M2 the
// registered word is byte-swapped (LD_ABS and LD_IND only), then zero or sign
// extended from its size onto the result bus.
module bpf_aligner (
  input  logic        clk,

  // M1
  input  logic [63:0] low_word,
  input  logic [63:0] high_word,
  input  logic [2:0]  byte_offset,
  input  logic [1:0]  size_log2,
  input  logic        sign_extend,
  input  logic        byte_swap,

  // M2
  output logic [63:0] result
);

  logic [15:0][7:0] pair_bytes;
  logic [7:0][7:0]  shifted;
  logic [7:0][7:0]  data_q;
  logic [1:0]       size_q;
  logic             sign_q;
  logic             swap_q;

  // byte shift
  assign pair_bytes = {high_word, low_word};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      shifted[k] = pair_bytes[k + 32'(byte_offset)];
    end
  end

  always_ff @(posedge clk) begin
    data_q <= shifted;
    size_q <= size_log2;
    sign_q <= sign_extend;
    swap_q <= byte_swap;
  end

  // swap and extend
  always_comb begin
    unique case (size_q)
      2'd0: result = {{56{sign_q & data_q[0][7]}}, data_q[0]};
      2'd1: begin
        if (swap_q) begin
          result = {48'h0, data_q[0], data_q[1]};
        end else begin
          result = {{48{sign_q & data_q[1][7]}}, data_q[1], data_q[0]};
        end
      end
      2'd2: begin
        if (swap_q) begin
          result = {32'h0, data_q[0], data_q[1], data_q[2], data_q[3]};
        end else begin
          result = {{32{sign_q & data_q[3][7]}}, data_q[3], data_q[2], data_q[1], data_q[0]};
        end
      end
      default: result = data_q;
    endcase
  end

endmodule
