// Iterative multiplier and divider beside ALU0.
// The multiplier retires four multiplier bits a cycle (16 cycles for 64 bits, 8 for 32). The
// divider is a restoring radix-2 divider on magnitudes with the signs put back in a final cycle
// (64 or 32 iterations). Division by zero and the signed overflow case fall out of the same path.
// The cycle before the result appears we wake the destination so a consumer can take it from the bus.
module bpf_muldiv
  import bpf_pkg::*;
  import bpf_pipe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  start,
  input  alu_ctrl_t             ctrl,
  input  logic [63:0]           a,
  input  logic [63:0]           b,
  input  logic [TAG_W-1:0]      start_tag,
  input  logic [CB_W-1:0]       start_cb,
  input  logic [CB_ENTRIES-1:0] kill_mask,

  output logic                  busy,
  output logic                  wake,
  output logic                  out_valid,
  output logic [TAG_W-1:0]      out_tag,
  output logic [CB_W-1:0]       out_cb,
  output logic [63:0]           out_data
);

  typedef enum logic [2:0] {
    MD_IDLE,
    MD_SETUP,
    MD_MULTIPLY,
    MD_DIVIDE,
    MD_FIX,
    MD_OUT
  } md_state_t;

  md_state_t   state;
  logic [1:0]  operation;
  logic        sign;
  logic        word;
  logic [5:0]  count;
  logic [63:0] first;
  logic [63:0] second;
  logic [63:0] accumulator;
  logic        negate_quotient;
  logic        negate_remainder;

  logic        killed;
  logic [63:0] dividend;
  logic [63:0] divisor;
  logic        dividend_negative;
  logic        divisor_negative;
  logic [63:0] dividend_magnitude;
  logic [63:0] divisor_magnitude;
  logic [64:0] trial;
  logic [63:0] partial [4];
  logic [63:0] chosen;
  logic        negate;
  logic [63:0] fixed;

  logic [TAG_W-1:0] tag_q;
  logic [CB_W-1:0]  cb_q;

  assign killed = kill_mask[cb_q];
  assign busy = (state != MD_IDLE) && (state != MD_OUT);
  assign wake = (state == MD_FIX) && !killed;
  assign out_valid = (state == MD_OUT) && !killed;
  assign out_tag = tag_q;
  assign out_cb = cb_q;

  // operands in the width of the operation
  assign dividend = word ? {{32{sign & first[31]}}, first[31:0]} : first;
  assign divisor = word ? {{32{sign & second[31]}}, second[31:0]} : second;
  assign dividend_negative = sign & dividend[63];
  assign divisor_negative = sign & divisor[63];
  assign dividend_magnitude = dividend_negative ? -dividend : dividend;
  assign divisor_magnitude = divisor_negative ? -divisor : divisor;

  // one restoring step: accumulator holds the remainder, first the dividend and quotient bits
  assign trial = {accumulator, first[63]} - {1'b0, second};

  // four partial products a cycle
  for (genvar k = 0; k < 4; k++) begin : g_partial
    assign partial[k] = second[k] ? (first << k) : 64'd0;
  end

  // sign fix and width
  assign chosen = (operation == MD_MOD) ? accumulator : first;
  assign negate = (operation == MD_MOD) ? negate_remainder : negate_quotient;
  always_comb begin
    if (operation == MD_MUL) begin
      fixed = accumulator;
    end else begin
      fixed = negate ? -chosen : chosen;
    end
    if (word) fixed[63:32] = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= MD_IDLE;
      operation <= MD_MUL;
      sign <= 1'b0;
      word <= 1'b0;
      count <= '0;
      first <= '0;
      second <= '0;
      accumulator <= '0;
      negate_quotient <= 1'b0;
      negate_remainder <= 1'b0;
      tag_q <= '0;
      cb_q <= '0;
      out_data <= '0;
    end else begin
      case (state)
        MD_IDLE: begin
          if (start && !kill_mask[start_cb]) begin
            operation <= ctrl.muldiv;
            sign <= ctrl.sign;
            word <= ctrl.word;
            tag_q <= start_tag;
            cb_q <= start_cb;
            accumulator <= '0;
            if (ctrl.muldiv == MD_MUL) begin
              first <= ctrl.word ? {32'b0, a[31:0]} : a;
              second <= ctrl.word ? {32'b0, b[31:0]} : b;
              count <= ctrl.word ? 6'd7 : 6'd15;
              state <= MD_MULTIPLY;
            end else begin
              first <= a;
              second <= b;
              state <= MD_SETUP;
            end
          end
        end

        MD_SETUP: begin
          negate_quotient <= dividend_negative ^ divisor_negative;
          negate_remainder <= dividend_negative;
          count <= word ? 6'd31 : 6'd63;
          second <= divisor_magnitude;
          // Division by zero: quotient 0 and the dividend left as the remainder.
          if (divisor == '0) begin
            first <= '0;
            accumulator <= dividend_magnitude;
            negate_quotient <= 1'b0;
            state <= MD_FIX;
          end else begin
            first <= word ? {dividend_magnitude[31:0], 32'b0} : dividend_magnitude;
            accumulator <= '0;
            state <= MD_DIVIDE;
          end
        end

        MD_MULTIPLY: begin
          accumulator <= accumulator + partial[0] + partial[1] + partial[2] + partial[3];
          first <= first << 4;
          second <= second >> 4;
          count <= count - 6'd1;
          if (count == '0) state <= MD_FIX;
        end

        MD_DIVIDE: begin
          if (!trial[64]) begin
            accumulator <= trial[63:0];
            first <= {first[62:0], 1'b1};
          end else begin
            accumulator <= {accumulator[62:0], first[63]};
            first <= {first[62:0], 1'b0};
          end
          count <= count - 6'd1;
          if (count == '0) state <= MD_FIX;
        end

        MD_FIX: begin
          out_data <= fixed;
          state <= MD_OUT;
        end

        default: begin
          state <= MD_IDLE;
        end
      endcase

      if (state != MD_IDLE && killed) state <= MD_IDLE;
    end
  end

endmodule
