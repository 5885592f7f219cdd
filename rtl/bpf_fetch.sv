// Fetch stages F0 and F1 with the four-bank program store and its host port.
// F0 drives the banks that hold the instruction at the fetch PC and the one after it,
// and F1 picks the two 64-bit slots out of the returned rows. While the core is halted
// the host port reads an instruction or writes one as a read, modify and write of its row.
module bpf_fetch (
  input  logic         clk,
  input  logic         rst_n,

  // fetch control
  input  logic         fetch_on,
  input  logic         hold,
  input  logic         redirect,
  input  logic [11:0]  redirect_pc,
  input  logic         kill,

  // to decode
  output logic         f1_valid,
  output logic [11:0]  f1_pc,
  output logic [127:0] f1_pair,

  // host port
  input  logic         host_enable,
  input  logic         host_req,
  input  logic         host_we,
  input  logic [10:0]  host_index,
  input  logic [63:0]  host_wdata,
  output logic         host_ack,
  output logic [63:0]  host_rdata
);

  typedef enum logic [2:0] {
    HOST_IDLE,
    HOST_WAIT,
    HOST_READ,
    HOST_DATA,
    HOST_ACK
  } host_state_t;

  logic [11:0] fetch_pc;
  logic        fetch_fire;
  logic [1:0]  first_bank;
  logic [7:0]  row;
  logic [7:0]  row_next;

  logic [3:0]        bank_enable;
  logic [3:0]        bank_write;
  logic [3:0][7:0]   bank_address;
  logic [127:0]      bank_wdata;
  logic [3:0][127:0] bank_rdata;

  host_state_t host_state;
  logic        host_we_q;
  logic [10:0] host_index_q;
  logic [63:0] host_wdata_q;
  logic [1:0]  host_bank;
  logic [7:0]  host_row;

  // fetch PC
  assign fetch_fire = fetch_on & ~hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pc <= '0;
    end else if (redirect) begin
      fetch_pc <= redirect_pc;
    end else if (fetch_fire) begin
      fetch_pc <= fetch_pc + 12'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
      f1_pc <= '0;
    end else begin
      if (kill) begin
        f1_valid <= 1'b0;
      end else if (!hold) begin
        f1_valid <= fetch_on;
      end

      // A host access borrows the F1 slot select to see the whole row.
      if (host_state == HOST_READ) begin
        f1_pc <= {1'b0, host_index_q[10:1], 1'b0};
      end else if (!kill && !hold) begin
        f1_pc <= fetch_pc;
      end
    end
  end

  // bank addresses
  // Banks below the first one hold the second instruction one row further on.
  assign first_bank = fetch_pc[2:1];
  assign row = fetch_pc[10:3];
  assign row_next = row + 8'd1;

  // host access
  assign host_bank = host_index_q[2:1];
  assign host_row = host_index_q[10:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_state <= HOST_IDLE;
      host_we_q <= 1'b0;
      host_index_q <= '0;
      host_wdata_q <= '0;
      host_rdata <= '0;
    end else begin
      case (host_state)
        HOST_IDLE: begin
          if (host_req) begin
            host_we_q <= host_we;
            host_index_q <= host_index;
            host_wdata_q <= host_wdata;
            host_state <= HOST_WAIT;
          end
        end
        HOST_WAIT: begin
          if (host_enable) begin
            host_state <= HOST_READ;
          end
        end
        HOST_READ: begin
          host_state <= HOST_DATA;
        end
        HOST_DATA: begin
          host_rdata <= host_index_q[0] ? f1_pair[127:64] : f1_pair[63:0];
          host_state <= HOST_ACK;
        end
        default: begin
          host_state <= HOST_IDLE;
        end
      endcase
    end
  end

  assign host_ack = (host_state == HOST_ACK);

  // Keep the neighbour instruction of the row on a host write.
  assign bank_wdata = host_index_q[0] ? {host_wdata_q, f1_pair[63:0]} : {f1_pair[127:64], host_wdata_q};

  // bank requests
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (host_state == HOST_READ || (host_state == HOST_DATA && host_we_q)) begin
        bank_enable[b] = (host_bank == b[1:0]);
        bank_write[b] = (host_state == HOST_DATA);
        bank_address[b] = host_row;
      end else begin
        bank_enable[b] = fetch_fire & ((first_bank == b[1:0]) | (fetch_pc[0] & (first_bank + 2'd1 == b[1:0])));
        bank_write[b] = 1'b0;
        bank_address[b] = (b[1:0] < first_bank) ? row_next : row;
      end
    end
  end

  // program store
  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_prog u_sram (
      .clk          (clk),
      .enable       (bank_enable[b]),
      .write_enable (bank_write[b]),
      .address      (bank_address[b]),
      .write_data   (bank_wdata),
      .read_data    (bank_rdata[b])
    );
  end

  // slot select
  always_comb begin
    logic [1:0] bank0;
    logic [1:0] bank1;
    bank0 = f1_pc[2:1];
    bank1 = bank0 + 2'd1;
    if (f1_pc[0]) begin
      f1_pair = {bank_rdata[bank1][63:0], bank_rdata[bank0][127:64]};
    end else begin
      f1_pair = bank_rdata[bank0];
    end
  end

endmodule
