// Core-domain registers behind the crossing: run control, packet offset and
// instruction limit, status, the six event counters and the program store and
// map invalidate requests. Each crossing request is answered once, after one
// cycle for a register or after the pipe or the memory unit reports done for
// a program access or an invalidate. Program accesses and INVALIDATE are
// refused with SLVERR unless the core is halted.
module bpf_ctrl
  import bpf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // crossing request
  input  logic xfer_req_valid,
  input  logic xfer_write,
  input  logic [15:0] xfer_addr,
  input  logic [63:0] xfer_wdata,
  output logic xfer_rsp_valid,
  output logic [31:0] xfer_rdata,
  output logic xfer_slverr,

  // run control
  output logic run,
  input  logic halted,
  output logic [15:0] insn_limit,
  output logic [11:0] max_offset,

  // program store host port
  output logic host_req,
  output logic host_we,
  output logic [10:0] host_index,
  output logic [63:0] host_wdata,
  input  logic host_ack,
  input  logic [63:0] host_rdata,

  // map cache and slots
  output logic invalidate_req,
  input  logic invalidate_done,
  input  logic [4:0] slot_status,
  input  logic refill_busy,

  // events
  input  logic [1:0] ev_insn_commit,
  input  logic ev_packet_in,
  input  logic ev_verdict,
  input  logic ev_refill,
  input  logic prog_end,
  input  end_cause_t prog_end_cause
);

  localparam int PACKETS = 0;
  localparam int VERDICTS = 1;
  localparam int WINDOW_FAULTS = 2;
  localparam int OTHER_FAULTS = 3;
  localparam int MAP_MISSES = 4;
  localparam int INSNS = 5;

  typedef enum logic [1:0] {
    IDLE,
    HOST_ACCESS,
    INVALIDATE
  } state_t;

  state_t state;

  // request decode
  logic [13:0] word;
  logic program_access;
  logic counter_access;
  logic [2:0] counter_select;
  logic counter_low;
  logic store_open;

  assign word = xfer_addr[15:2];
  assign program_access = xfer_addr[15:14] == 2'b01;
  assign counter_access = word >= REG_COUNTER_FIRST[15:2] && word <= REG_COUNTER_LAST[15:2];
  assign counter_select = 3'(xfer_addr[5:3] - REG_COUNTER_FIRST[5:3]);
  assign counter_low = ~xfer_addr[2];

  // Run must be low as well, because halted lags a RUN write by a few cycles.
  assign store_open = halted & ~run;

  // CTRL bits
  logic ctrl_write;
  logic command_run;
  logic command_halt;
  logic command_clear;
  logic command_invalidate;

  assign ctrl_write = xfer_req_valid && xfer_write && word == REG_CTRL[15:2];
  assign command_run = xfer_wdata[0] & ~xfer_wdata[1];
  assign command_halt = xfer_wdata[1];
  assign command_clear = xfer_wdata[2];
  assign command_invalidate = xfer_wdata[3];

  // The crossing holds its request copy until we answer, so the host port
  // takes its index and data from it.
  assign host_we = xfer_write;
  assign host_index = xfer_addr[13:3];
  assign host_wdata = xfer_wdata;

  // events and counters
  logic [COUNTER_COUNT-1:0] increment;
  logic [1:0] increment_amount [COUNTER_COUNT];
  logic [63:0] count [COUNTER_COUNT];
  logic [31:0] snapshot [COUNTER_COUNT];
  logic clear_counters;
  logic [COUNTER_COUNT-1:0] take_snapshot;

  assign increment[PACKETS] = ev_packet_in;
  assign increment[VERDICTS] = ev_verdict;
  assign increment[WINDOW_FAULTS] = prog_end && prog_end_cause == END_WINDOW_FAULT;
  assign increment[OTHER_FAULTS] = prog_end && prog_end_cause == END_OTHER_FAULT;
  assign increment[MAP_MISSES] = ev_refill;
  assign increment[INSNS] = |ev_insn_commit;

  always_comb begin
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      increment_amount[i] = 2'd1;
    end
    increment_amount[INSNS] = {1'b0, ev_insn_commit[0]} + {1'b0, ev_insn_commit[1]};
  end

  // A CLEAR that the crossing rejects (INVALIDATE while running) clears nothing.
  assign clear_counters = ctrl_write && command_clear && (store_open || !command_invalidate);

  always_comb begin
    take_snapshot = '0;
    if (xfer_req_valid && !xfer_write && counter_access && counter_low) begin
      take_snapshot[counter_select] = 1'b1;
    end
  end

  // Counters and snapshots sit behind clock gates. Each gate is also enabled
  // in reset so that the synchronous reset sees a clock edge.
  for (genvar i = 0; i < COUNTER_COUNT; i++) begin : gen_counter
    logic count_clk;
    logic snapshot_clk;
    logic [63:0] value;
    logic [31:0] high_word;

    clock_gate count_gate (
      .clk(clk),
      .enable(increment[i] | clear_counters | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n || clear_counters) begin
        value <= '0;
      end else begin
        value <= value + 64'(increment_amount[i]);
      end
    end

    clock_gate snapshot_gate (
      .clk(clk),
      .enable(take_snapshot[i] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
      if (!rst_n) begin
        high_word <= '0;
      end else begin
        high_word <= value[63:32];
      end
    end

    assign count[i] = value;
    assign snapshot[i] = high_word;
  end

  // register read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (counter_access) begin
      read_value = counter_low ? count[counter_select][31:0] : snapshot[counter_select];
    end else begin
      case (word)
        REG_STATUS[15:2]: read_value = {24'd0, slot_status[4:1], slot_status[0], refill_busy, halted, ~halted};
        REG_MAX_OFFSET[15:2]: read_value = {20'd0, max_offset};
        REG_INSN_LIMIT[15:2]: read_value = {16'd0, insn_limit};
        default: read_value = '0;
      endcase
    end
  end

  // request handling
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      xfer_rsp_valid <= 1'b0;
      xfer_rdata <= '0;
      xfer_slverr <= 1'b0;
      run <= 1'b0;
      insn_limit <= INSN_LIMIT_RESET;
      max_offset <= MAX_OFFSET_RESET;
      host_req <= 1'b0;
      invalidate_req <= 1'b0;
    end else begin
      xfer_rsp_valid <= 1'b0;
      invalidate_req <= 1'b0;

      case (state)
        IDLE: begin
          if (xfer_req_valid && program_access) begin
            if (!store_open) begin
              xfer_rsp_valid <= 1'b1;
              xfer_rdata <= '0;
              xfer_slverr <= 1'b1;
            end else if (xfer_write && !xfer_addr[2]) begin
              // lower half: held on the configuration side, nothing to store
              xfer_rsp_valid <= 1'b1;
              xfer_rdata <= '0;
              xfer_slverr <= 1'b0;
            end else begin
              state <= HOST_ACCESS;
              host_req <= 1'b1;
            end
          end else if (ctrl_write && command_invalidate) begin
            if (!store_open) begin
              xfer_rsp_valid <= 1'b1;
              xfer_rdata <= '0;
              xfer_slverr <= 1'b1;
            end else begin
              state <= INVALIDATE;
              invalidate_req <= 1'b1;
            end
          end else if (xfer_req_valid) begin
            xfer_rsp_valid <= 1'b1;
            xfer_rdata <= xfer_write ? 32'd0 : read_value;
            xfer_slverr <= 1'b0;
            if (ctrl_write && command_halt) begin
              run <= 1'b0;
            end else if (ctrl_write && command_run) begin
              run <= 1'b1;
            end
            if (xfer_write && word == REG_MAX_OFFSET[15:2]) begin
              max_offset <= xfer_wdata[11:0];
            end
            if (xfer_write && word == REG_INSN_LIMIT[15:2]) begin
              insn_limit <= xfer_wdata[15:0];
            end
          end
        end

        HOST_ACCESS: begin
          if (host_ack) begin
            state <= IDLE;
            host_req <= 1'b0;
            xfer_rsp_valid <= 1'b1;
            xfer_rdata <= xfer_addr[2] ? host_rdata[63:32] : host_rdata[31:0];
            xfer_slverr <= 1'b0;
          end
        end

        // RUN in the same write waits for the invalidate to finish
        INVALIDATE: begin
          if (invalidate_done) begin
            state <= IDLE;
            xfer_rsp_valid <= 1'b1;
            xfer_rdata <= '0;
            xfer_slverr <= 1'b0;
            run <= command_run;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
