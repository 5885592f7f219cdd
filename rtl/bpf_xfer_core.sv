// Core side of the four-phase crossing from the configuration domain.
// A request is accepted when it rises, its address and data are copied into
// our own registers and bpf_ctrl gets a one-cycle request pulse. The answer
// is returned with acknowledge, which drops once the request has dropped.
module bpf_xfer_core (
  input  logic clk,
  input  logic rst_n,

  // crossing
  input  logic cross_req,
  input  logic cross_write,
  input  logic [15:0] cross_addr,
  input  logic [63:0] cross_wdata,
  output logic cross_ack,
  output logic cross_busy,
  output logic [31:0] cross_rdata,
  output logic cross_slverr,

  // to bpf_ctrl
  output logic xfer_req_valid,
  output logic xfer_write,
  output logic [15:0] xfer_addr,
  output logic [63:0] xfer_wdata,
  input  logic xfer_rsp_valid,
  input  logic [31:0] xfer_rdata,
  input  logic xfer_slverr
);

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    ACKNOWLEDGE
  } state_t;

  state_t state;

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cross_ack <= 1'b0;
      cross_busy <= 1'b0;
      cross_rdata <= '0;
      cross_slverr <= 1'b0;
      xfer_req_valid <= 1'b0;
    end else begin
      xfer_req_valid <= 1'b0;

      case (state)
        IDLE: begin
          if (cross_req) begin
            state <= EXECUTE;
            cross_busy <= 1'b1;
            xfer_req_valid <= 1'b1;
          end
        end

        EXECUTE: begin
          if (xfer_rsp_valid) begin
            state <= ACKNOWLEDGE;
            cross_ack <= 1'b1;
            cross_rdata <= xfer_rdata;
            cross_slverr <= xfer_slverr;
          end
        end

        ACKNOWLEDGE: begin
          if (!cross_req) begin
            state <= IDLE;
            cross_ack <= 1'b0;
            cross_busy <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
          cross_ack <= 1'b0;
          cross_busy <= 1'b0;
        end
      endcase
    end
  end

  // request copy, taken in the accepting cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xfer_write <= 1'b0;
      xfer_addr <= '0;
      xfer_wdata <= '0;
    end else if (state == IDLE && cross_req) begin
      xfer_write <= cross_write;
      xfer_addr <= cross_addr;
      xfer_wdata <= cross_wdata;
    end
  end

endmodule
