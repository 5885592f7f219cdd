// Memory unit of the core.
// It holds the load/store pipe with the context space, the stack and its
// store buffer, the map cache with its refill port, the four packet slots with
// the ingress port, and the verdict port. A slot is ready for the program once
// its last beat is written, and is released when its verdict is taken.
module bpf_memory
  import bpf_pkg::*;
#(
  parameter int PTAG_W = 5
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // load/store pipe
  input  logic                        lsu_valid_x,
  input  logic [CB_W-1:0]             lsu_cb_x,
  input  logic [PTAG_W-1:0]           lsu_dst_x,
  input  logic                        lsu_wr_x,
  input  logic                        lsu_serial_x,
  input  logic [7:0]                  lsu_opcode_x,
  input  logic [15:0]                 lsu_off_x,
  input  logic [31:0]                 lsu_imm_x,
  input  logic [63:0]                 lsu_base_x,
  input  logic [63:0]                 lsu_data_x,
  input  logic [63:0]                 lsu_cmp_x,
  output logic                        lsu_store_ok,
  output logic                        lsu_res_valid,
  output logic [PTAG_W-1:0]           lsu_res_tag,
  output logic [63:0]                 lsu_res_data,
  output logic                        lsu_done_valid,
  output logic [CB_W-1:0]             lsu_done_cb,
  output done_status_t                lsu_done_status,

  // commit and squash
  input  logic [1:0]                  commit_valid,
  input  logic [1:0][CB_W-1:0]        commit_cb,
  input  logic [CB_ENTRIES-1:0]       kill_mask,
  input  logic [CB_W-1:0]             oldest_cb,
  input  logic                        oldest_valid,

  // program state
  output logic                        slot_ready,
  output logic                        verdict_busy,
  output logic                        refill_busy,
  input  logic                        prog_end,
  input  end_cause_t                  prog_end_cause,
  input  logic [63:0]                 prog_end_value,
  input  logic                        pkt_start,

  // control
  input  logic [11:0]                 max_offset,
  input  logic                        invalidate_req,
  output logic                        invalidate_done,
  output logic [4:0]                  slot_status,

  // events
  output logic                        ev_packet_in,
  output logic                        ev_verdict,
  output logic                        ev_refill,

  // packet ingress
  input  logic [127:0]                pkt_tdata,
  input  logic [15:0]                 pkt_tkeep,
  input  logic                        pkt_tlast,
  input  logic                        pkt_tvalid,
  output logic                        pkt_tready,

  // verdicts
  output logic [63:0]                 verdict_data,
  output logic                        verdict_valid,
  input  logic                        verdict_ready,

  // map refill
  output logic [63:0]                 map_req_addr,
  output logic                        map_req_valid,
  input  logic                        map_req_ready,
  input  logic [255:0]                map_rsp_data,
  input  logic                        map_rsp_valid,
  output logic                        map_rsp_ready
);

  logic [11:0]             window;
  logic [1:0]              slot;
  logic [11:0]             packet_length;
  logic [15:0]             packet_protocol;
  logic [3:0]              slot_filled;
  logic                    packet_read;
  logic [6:0]              packet_even_row;
  logic [6:0]              packet_odd_row;
  logic [63:0]             packet_even_data;
  logic [63:0]             packet_odd_data;

  logic                    stack_read;
  logic [5:0]              stack_row;
  logic [63:0]             stack_data;
  logic                    stack_insert;
  logic                    stack_void;
  logic [CB_W-1:0]         stack_void_cb;
  logic [CB_W-1:0]         stack_insert_cb;
  logic [5:0]              stack_insert_row;
  logic [63:0]             stack_insert_data;
  logic [7:0]              stack_insert_mask;
  logic                    store_in_x;

  logic                    map_read;
  logic [7:0]              map_read_index;
  logic [3:0][63:0]        map_data;
  logic [MAP_TAG_W+7:0]    map_probe_line;
  logic                    map_probe_hit;
  logic                    map_writing;
  logic                    refill_start;
  logic                    refill_done;

  logic                    verdict_taken;

  bpf_lsu #(
    .PTAG_W (PTAG_W)
  ) u_lsu (
    .clk               (clk),
    .rst_n             (rst_n),
    .lsu_valid_x       (lsu_valid_x),
    .lsu_cb_x          (lsu_cb_x),
    .lsu_dst_x         (lsu_dst_x),
    .lsu_wr_x          (lsu_wr_x),
    .lsu_serial_x      (lsu_serial_x),
    .lsu_opcode_x      (lsu_opcode_x),
    .lsu_off_x         (lsu_off_x),
    .lsu_imm_x         (lsu_imm_x),
    .lsu_base_x        (lsu_base_x),
    .lsu_data_x        (lsu_data_x),
    .lsu_cmp_x         (lsu_cmp_x),
    .lsu_res_valid     (lsu_res_valid),
    .lsu_res_tag       (lsu_res_tag),
    .lsu_res_data      (lsu_res_data),
    .lsu_done_valid    (lsu_done_valid),
    .lsu_done_cb       (lsu_done_cb),
    .lsu_done_status   (lsu_done_status),
    .kill_mask         (kill_mask),
    .oldest_cb         (oldest_cb),
    .oldest_valid      (oldest_valid),
    .window            (window),
    .slot              (slot),
    .packet_length     (packet_length),
    .packet_protocol   (packet_protocol),
    .packet_read       (packet_read),
    .packet_even_row   (packet_even_row),
    .packet_odd_row    (packet_odd_row),
    .packet_even_data  (packet_even_data),
    .packet_odd_data   (packet_odd_data),
    .stack_read        (stack_read),
    .stack_row         (stack_row),
    .stack_data        (stack_data),
    .stack_insert      (stack_insert),
    .stack_void        (stack_void),
    .stack_void_cb     (stack_void_cb),
    .stack_insert_cb   (stack_insert_cb),
    .stack_insert_row  (stack_insert_row),
    .stack_insert_data (stack_insert_data),
    .stack_insert_mask (stack_insert_mask),
    .store_in_x        (store_in_x),
    .map_read          (map_read),
    .map_read_index    (map_read_index),
    .map_data          (map_data),
    .map_probe_line    (map_probe_line),
    .map_probe_hit     (map_probe_hit),
    .map_writing       (map_writing),
    .refill_start      (refill_start),
    .refill_busy       (refill_busy),
    .refill_done       (refill_done)
  );

  bpf_stack u_stack (
    .clk          (clk),
    .rst_n        (rst_n),
    .read         (stack_read),
    .read_row     (stack_row),
    .read_data    (stack_data),
    .insert       (stack_insert),
    .insert_cb    (stack_insert_cb),
    .insert_row   (stack_insert_row),
    .insert_data  (stack_insert_data),
    .insert_mask  (stack_insert_mask),
    .void_store   (stack_void),
    .void_cb      (stack_void_cb),
    .store_in_x   (store_in_x),
    .store_ok     (lsu_store_ok),
    .commit_valid (commit_valid),
    .commit_cb    (commit_cb),
    .kill_mask    (kill_mask)
  );

  bpf_map_cache u_map_cache (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .read            (map_read),
    .read_index      (map_read_index),
    .read_data       (map_data),
    .probe_line      (map_probe_line),
    .probe_hit       (map_probe_hit),
    .writing         (map_writing),
    .refill_start    (refill_start),
    .refill_busy     (refill_busy),
    .refill_done     (refill_done),
    .invalidate_req  (invalidate_req),
    .invalidate_done (invalidate_done),
    .map_req_addr    (map_req_addr),
    .map_req_valid   (map_req_valid),
    .map_req_ready   (map_req_ready),
    .map_rsp_data    (map_rsp_data),
    .map_rsp_valid   (map_rsp_valid),
    .map_rsp_ready   (map_rsp_ready)
  );

  bpf_slots u_slots (
    .clk           (clk),
    .rst_n         (rst_n),
    .pkt_tdata     (pkt_tdata),
    .pkt_tkeep     (pkt_tkeep),
    .pkt_tlast     (pkt_tlast),
    .pkt_tvalid    (pkt_tvalid),
    .pkt_tready    (pkt_tready),
    .read          (packet_read),
    .even_row      (packet_even_row),
    .odd_row       (packet_odd_row),
    .even_data     (packet_even_data),
    .odd_data      (packet_odd_data),
    .slot_ready    (slot_ready),
    .slot          (slot),
    .length        (packet_length),
    .protocol      (packet_protocol),
    .window        (window),
    .filled        (slot_filled),
    .pkt_start     (pkt_start),
    .max_offset    (max_offset),
    .prog_end      (prog_end),
    .verdict_taken (verdict_taken),
    .ev_packet_in  (ev_packet_in)
  );

  bpf_verdict u_verdict (
    .clk            (clk),
    .rst_n          (rst_n),
    .prog_end       (prog_end),
    .prog_end_cause (prog_end_cause),
    .prog_end_value (prog_end_value),
    .verdict_data   (verdict_data),
    .verdict_valid  (verdict_valid),
    .verdict_ready  (verdict_ready),
    .verdict_taken  (verdict_taken)
  );

  assign verdict_busy = verdict_valid;
  assign ev_verdict = verdict_taken;
  assign ev_refill = refill_done;
  assign slot_status = {slot_filled, slot_ready};

endmodule
