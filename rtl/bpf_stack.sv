// Stack macro with its store buffer.
// Stores wait in a four-entry queue, oldest in entry 0, until they commit, and
// the oldest committed entry is written to the macro each cycle. Squashed
// entries are always the youngest, so they leave from the top of the queue. A
// load takes the youngest buffered byte for each lane it reads, chosen in X
// and merged with the macro word in M1. A store that faults is voided, and it
// leaves the queue without a write.
module bpf_stack
  import bpf_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // load port: row in X, merged word in M1
  input  logic                             read,
  input  logic [5:0]                       read_row,
  output logic [63:0]                      read_data,

  // store buffer entry
  input  logic                             insert,
  input  logic [CB_W-1:0]                  insert_cb,
  input  logic [5:0]                       insert_row,
  input  logic [63:0]                      insert_data,
  input  logic [7:0]                       insert_mask,
  input  logic                             void_store,
  input  logic [CB_W-1:0]                  void_cb,

  // a store in X that has no entry yet
  input  logic                             store_in_x,
  output logic                             store_ok,

  // commit and squash
  input  logic [1:0]                       commit_valid,
  input  logic [1:0][CB_W-1:0]             commit_cb,
  input  logic [CB_ENTRIES-1:0]            kill_mask
);

  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0]                entry_valid;
  logic [ENTRIES-1:0]                entry_committed;
  logic [ENTRIES-1:0]                entry_void;
  logic [ENTRIES-1:0]                void_now;
  logic [ENTRIES-1:0][CB_W-1:0]      entry_cb;
  logic [ENTRIES-1:0][5:0]           entry_row;
  logic [ENTRIES-1:0][7:0][7:0]      entry_data;
  logic [ENTRIES-1:0][7:0]           entry_mask;

  logic                              drain;
  logic [ENTRIES-1:0]                committed_now;
  logic [ENTRIES-1:0]                live;
  logic [ENTRIES-1:0]                next_valid;
  logic [ENTRIES-1:0]                insert_here;
  logic [2:0]                        occupied;
  logic [63:0]                       write_mask;
  logic [63:0]                       macro_data;
  logic [7:0][7:0]                   forward_data;
  logic [7:0]                        forward_mask;
  logic [7:0][7:0]                   forward_data_q;
  logic [7:0]                        forward_mask_q;

  // commit marking and squash
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      committed_now[i] = entry_committed[i]
                       | (commit_valid[0] && commit_cb[0] == entry_cb[i])
                       | (commit_valid[1] && commit_cb[1] == entry_cb[i]);
      live[i] = entry_valid[i] & (committed_now[i] | !kill_mask[entry_cb[i]]);
      void_now[i] = entry_void[i] | (void_store && !entry_committed[i] && void_cb == entry_cb[i]);
    end
  end

  assign drain = entry_valid[0] & entry_committed[0];

  // queue after the drain, then the first free entry takes the insert
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (drain) begin
        next_valid[i] = (i < ENTRIES - 1) ? live[i + 1] : 1'b0;
      end else begin
        next_valid[i] = live[i];
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      insert_here[i] = insert & !next_valid[i];
      for (int j = 0; j < i; j++) begin
        insert_here[i] = insert_here[i] & next_valid[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
        entry_committed[i] <= 1'b0;
        entry_void[i] <= 1'b0;
      end else if (insert_here[i]) begin
        entry_valid[i] <= 1'b1;
        entry_committed[i] <= 1'b0;
        entry_void[i] <= 1'b0;
      end else if (drain) begin
        entry_valid[i] <= next_valid[i];
        entry_committed[i] <= (i < ENTRIES - 1) ? committed_now[i + 1] : 1'b0;
        entry_void[i] <= (i < ENTRIES - 1) ? void_now[i + 1] : 1'b0;
      end else begin
        entry_valid[i] <= next_valid[i];
        entry_committed[i] <= committed_now[i];
        entry_void[i] <= void_now[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (insert_here[i]) begin
        entry_cb[i] <= insert_cb;
        entry_row[i] <= insert_row;
        entry_data[i] <= insert_data;
        entry_mask[i] <= insert_mask;
      end else if (drain && i < ENTRIES - 1) begin
        entry_cb[i] <= entry_cb[i + 1];
        entry_row[i] <= entry_row[i + 1];
        entry_data[i] <= entry_data[i + 1];
        entry_mask[i] <= entry_mask[i + 1];
      end
    end
  end

  // room for stores
  always_comb begin
    occupied = 3'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      occupied = occupied + 3'(entry_valid[i]);
    end
  end

  assign store_ok = (occupied + 3'(store_in_x)) < 3'(ENTRIES);

  // forwarding, youngest entry last
  always_comb begin
    forward_data = '0;
    forward_mask = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int k = 0; k < 8; k++) begin
        if (entry_valid[i] && !entry_void[i] && entry_row[i] == read_row && entry_mask[i][k]) begin
          forward_data[k] = entry_data[i][k];
          forward_mask[k] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    forward_data_q <= forward_data;
    forward_mask_q <= forward_mask;
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      read_data[8*k +: 8] = forward_mask_q[k] ? forward_data_q[k] : macro_data[8*k +: 8];
      write_mask[8*k +: 8] = {8{entry_mask[0][k]}};
    end
  end

  // macro
  sram_stack u_macro (
    .read_clk      (clk),
    .read_enable   (read),
    .read_address  (read_row),
    .read_data     (macro_data),
    .write_clk     (clk),
    .write_enable  (drain & !entry_void[0]),
    .write_address (entry_row[0]),
    .write_data    (entry_data[0]),
    .write_mask    (write_mask)
  );

endmodule
