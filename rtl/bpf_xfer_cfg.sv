// Configuration side of the four-phase crossing into the core domain.
// An access is captured into our own registers and raised as a request once
// the core side is idle, and the response is taken when acknowledge rises,
// after which the request drops. If the core enters reset while an access is
// open, the request is dropped and the access completes with SLVERR.
module bpf_xfer_cfg (
  input  logic clk,
  input  logic rst_n,
  input  logic core_in_reset,

  // access from the AXI4-Lite slave
  input  logic access_start,
  input  logic access_write,
  input  logic [15:0] access_addr,
  input  logic [63:0] access_wdata,
  output logic access_done,
  output logic [31:0] access_rdata,
  output logic access_slverr,

  // crossing
  output logic cross_req,
  output logic cross_write,
  output logic [15:0] cross_addr,
  output logic [63:0] cross_wdata,
  input  logic cross_ack,
  input  logic cross_busy,
  input  logic [31:0] cross_rdata,
  input  logic cross_slverr
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_CORE,
    REQUEST
  } state_t;

  state_t state;

  // The core side stays busy until it has seen the previous request drop.
  // Waiting for it keeps a request raised after our own reset from being
  // answered with the response to the one that the reset cut off.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cross_req <= 1'b0;
      access_done <= 1'b0;
      access_rdata <= '0;
      access_slverr <= 1'b0;
    end else begin
      access_done <= 1'b0;

      case (state)
        IDLE: begin
          if (access_start && core_in_reset) begin
            access_done <= 1'b1;
            access_rdata <= '0;
            access_slverr <= 1'b1;
          end else if (access_start && !cross_busy && !cross_ack) begin
            state <= REQUEST;
            cross_req <= 1'b1;
          end else if (access_start) begin
            state <= WAIT_CORE;
          end
        end

        WAIT_CORE: begin
          if (core_in_reset) begin
            state <= IDLE;
            access_done <= 1'b1;
            access_rdata <= '0;
            access_slverr <= 1'b1;
          end else if (!cross_busy && !cross_ack) begin
            state <= REQUEST;
            cross_req <= 1'b1;
          end
        end

        REQUEST: begin
          if (core_in_reset) begin
            state <= IDLE;
            cross_req <= 1'b0;
            access_done <= 1'b1;
            access_rdata <= '0;
            access_slverr <= 1'b1;
          end else if (cross_ack) begin
            state <= IDLE;
            cross_req <= 1'b0;
            access_done <= 1'b1;
            access_rdata <= cross_rdata;
            access_slverr <= cross_slverr;
          end
        end

        default: begin
          state <= IDLE;
          cross_req <= 1'b0;
        end
      endcase
    end
  end

  // request payload, held from start to done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_write <= 1'b0;
      cross_addr <= '0;
      cross_wdata <= '0;
    end else if (state == IDLE && access_start) begin
      cross_write <= access_write;
      cross_addr <= access_addr;
      cross_wdata <= access_wdata;
    end
  end

endmodule
