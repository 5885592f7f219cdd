// Packet slots and the ingress port.
// Frames fill the four slots in turn. Each beat is registered at the pin and
// written one cycle later into the slot's even and odd macros at the same row,
// and the last beat marks the slot filled with its captured length. The
// program reads the slots in the same order, and a slot is released when the
// verdict of its packet is taken.
module bpf_slots
  import bpf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // ingress port
  input  logic [127:0]       pkt_tdata,
  input  logic [15:0]        pkt_tkeep,
  input  logic               pkt_tlast,
  input  logic               pkt_tvalid,
  output logic               pkt_tready,

  // reads of the current slot: rows in X, words in M1
  input  logic               read,
  input  logic [6:0]         even_row,
  input  logic [6:0]         odd_row,
  output logic [63:0]        even_data,
  output logic [63:0]        odd_data,

  // current slot
  output logic               slot_ready,
  output logic [1:0]         slot,
  output logic [11:0]        length,
  output logic [15:0]        protocol,
  output logic [11:0]        window,
  output logic [3:0]         filled,

  // program and verdict events
  input  logic               pkt_start,
  input  logic [11:0]        max_offset,
  input  logic               prog_end,
  input  logic               verdict_taken,
  output logic               ev_packet_in
);

  // pin side
  logic                      accept;
  logic                      frame_active;
  logic                      frame_active_next;
  logic [1:0]                ingress_slot;
  logic [1:0]                ingress_slot_next;
  logic [3:0]                taken;
  logic [3:0]                taken_next;
  logic [1:0]                release_slot;

  // write side
  logic                      beat_valid;
  logic [127:0]              beat_data;
  logic [15:0]               beat_keep;
  logic                      beat_last;
  logic [1:0]                beat_slot;
  logic [7:0]                beat_row;
  logic                      beat_write;
  logic [4:0]                beat_bytes;
  logic [11:0]               frame_length;
  logic [11:0]               total_length;

  logic [3:0][11:0]          slot_length;
  logic [3:0][15:0]          slot_protocol;
  logic [11:0]               window_new;
  logic [11:0]               length_now;
  logic [1:0]                read_slot;
  logic [3:0][63:0]          even_words;
  logic [3:0][63:0]          odd_words;

  // acceptance and slot allocation
  assign accept = pkt_tvalid & pkt_tready;
  assign frame_active_next = accept ? !pkt_tlast : frame_active;
  assign ingress_slot_next = ingress_slot + 2'(accept & pkt_tlast);

  always_comb begin
    taken_next = taken;
    if (accept && !frame_active) begin
      taken_next[ingress_slot] = 1'b1;
    end
    if (verdict_taken) begin
      taken_next[release_slot] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      ingress_slot <= 2'd0;
      taken <= 4'h0;
      pkt_tready <= 1'b0;
      release_slot <= 2'd0;
    end else begin
      frame_active <= frame_active_next;
      ingress_slot <= ingress_slot_next;
      taken <= taken_next;
      pkt_tready <= frame_active_next | !taken_next[ingress_slot_next];
      release_slot <= release_slot + 2'(verdict_taken);
    end
  end

  // beat register at the pins
  always_ff @(posedge clk) begin
    beat_data <= pkt_tdata;
    beat_keep <= pkt_tkeep;
    beat_last <= pkt_tlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_slot <= 2'd0;
    end else begin
      beat_valid <= accept;
      beat_slot <= ingress_slot;
    end
  end

  // row and length; beats past the slot size are dropped
  assign beat_write = beat_valid & !beat_row[7];

  always_comb begin
    beat_bytes = 5'd0;
    for (int k = 0; k < 16; k++) begin
      beat_bytes = beat_bytes + 5'(beat_keep[k]);
    end
  end

  assign total_length = frame_length + (beat_write ? 12'(beat_bytes) : 12'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_row <= 8'd0;
      frame_length <= 12'd0;
    end else if (beat_valid) begin
      beat_row <= beat_last ? 8'd0 : beat_row + 8'(beat_write);
      frame_length <= beat_last ? 12'd0 : total_length;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_last) begin
      slot_length[beat_slot] <= total_length;
    end
    if (beat_valid && beat_row == 8'd0) begin
      slot_protocol[beat_slot] <= {beat_data[111:104] & {8{beat_keep[13]}},
                                   beat_data[103:96] & {8{beat_keep[12]}}};
    end
  end

  // filled slots and the program's slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= 4'h0;
      slot <= 2'd0;
      ev_packet_in <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (accept && pkt_tlast && ingress_slot == 2'(s)) begin
          filled[s] <= 1'b1;
        end else if (verdict_taken && release_slot == 2'(s)) begin
          filled[s] <= 1'b0;
        end
      end
      slot <= slot + 2'(prog_end);
      ev_packet_in <= beat_valid & beat_last;
    end
  end

  assign slot_ready = filled[slot];
  assign length = slot_length[slot];
  assign protocol = slot_protocol[slot];

  // The window is checked in M1, so a load in X in the cycle of pkt_start
  // already sees the new one.
  // A slot is marked filled when its last beat is accepted, one cycle before that beat is written and its length
  // is stored, so the window taken in that cycle uses the length being formed. The beat is in the macro before any
  // load can read it.
  assign length_now = (beat_valid && beat_last && beat_slot == slot) ? total_length : length;
  assign window_new = (length_now < max_offset) ? length_now : max_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= 12'd0;
    end else if (pkt_start) begin
      window <= window_new;
    end
  end

  // macros
  always_ff @(posedge clk) begin
    if (read) begin
      read_slot <= slot;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic [63:0] even_mask;
    logic [63:0] odd_mask;
    logic        write_enable;

    assign write_enable = beat_write && beat_slot == 2'(s);

    for (genvar k = 0; k < 8; k++) begin : g_mask
      assign even_mask[8*k +: 8] = {8{beat_keep[k]}};
      assign odd_mask[8*k +: 8] = {8{beat_keep[k + 8]}};
    end

    sram_pkt u_even (
      .read_clk      (clk),
      .read_enable   (read && slot == 2'(s)),
      .read_address  (even_row),
      .read_data     (even_words[s]),
      .write_clk     (clk),
      .write_enable  (write_enable),
      .write_address (beat_row[6:0]),
      .write_data    (beat_data[63:0]),
      .write_mask    (even_mask)
    );

    sram_pkt u_odd (
      .read_clk      (clk),
      .read_enable   (read && slot == 2'(s)),
      .read_address  (odd_row),
      .read_data     (odd_words[s]),
      .write_clk     (clk),
      .write_enable  (write_enable),
      .write_address (beat_row[6:0]),
      .write_data    (beat_data[127:64]),
      .write_mask    (odd_mask)
    );
  end

  assign even_data = even_words[read_slot];
  assign odd_data = odd_words[read_slot];

endmodule
