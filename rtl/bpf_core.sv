// Allier-BPF packet filter core, top level
module bpf_core #(
  parameter int PHYS_REGS = 20
) (
  // core clock and reset
  input  logic         clk_core,
  input  logic         rst_core_n,

  // configuration clock and reset
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,

  // packet ingress
  input  logic [127:0] pkt_tdata,
  input  logic [15:0]  pkt_tkeep,
  input  logic         pkt_tlast,
  input  logic         pkt_tvalid,
  output logic         pkt_tready,

  // verdicts
  output logic [63:0]  verdict_data,
  output logic         verdict_valid,
  input  logic         verdict_ready,

  // map refill
  output logic [63:0]  map_req_addr,
  output logic         map_req_valid,
  input  logic         map_req_ready,
  input  logic [255:0] map_rsp_data,
  input  logic         map_rsp_valid,
  output logic         map_rsp_ready,

  // AXI4-Lite configuration port
  input  logic [15:0]  cfg_awaddr,
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  output logic [1:0]   cfg_bresp,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  input  logic [15:0]  cfg_araddr,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int PTAG_W = $clog2(PHYS_REGS + 3);

  // reset synchronizers
  logic rst_core_sync_n;
  logic rst_cfg_sync_n;

  reset_sync core_reset_sync (
    .clk(clk_core),
    .reset_pin_n(rst_core_n),
    .reset_n(rst_core_sync_n)
  );

  reset_sync cfg_reset_sync (
    .clk(clk_cfg),
    .reset_pin_n(rst_cfg_n),
    .reset_n(rst_cfg_sync_n)
  );

  // pipe and load/store pipe
  logic run;
  logic halted;
  logic [15:0] insn_limit;
  logic [11:0] max_offset;
  logic host_req;
  logic host_we;
  logic [10:0] host_index;
  logic [63:0] host_wdata;
  logic host_ack;
  logic [63:0] host_rdata;
  logic slot_ready;
  logic verdict_busy;
  logic refill_busy;
  logic prog_end;
  bpf_pkg::end_cause_t prog_end_cause;
  logic [63:0] prog_end_value;
  logic pkt_start;
  logic lsu_valid_x;
  logic [bpf_pkg::CB_W-1:0] lsu_cb_x;
  logic [PTAG_W-1:0] lsu_dst_x;
  logic lsu_wr_x;
  logic lsu_serial_x;
  logic [7:0] lsu_opcode_x;
  logic [15:0] lsu_off_x;
  logic [31:0] lsu_imm_x;
  logic [63:0] lsu_base_x;
  logic [63:0] lsu_data_x;
  logic [63:0] lsu_cmp_x;
  logic lsu_store_ok;
  logic lsu_res_valid;
  logic [PTAG_W-1:0] lsu_res_tag;
  logic [63:0] lsu_res_data;
  logic lsu_done_valid;
  logic [bpf_pkg::CB_W-1:0] lsu_done_cb;
  bpf_pkg::done_status_t lsu_done_status;
  logic [1:0] commit_valid;
  logic [1:0][bpf_pkg::CB_W-1:0] commit_cb;
  logic [bpf_pkg::CB_ENTRIES-1:0] kill_mask;
  logic [bpf_pkg::CB_W-1:0] oldest_cb;
  logic oldest_valid;
  logic [1:0] ev_insn_commit;

  bpf_pipe #(
    .PHYS_REGS(PHYS_REGS)
  ) pipe (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .scan_en(scan_en),
    .run(run),
    .halted(halted),
    .insn_limit(insn_limit),
    .host_req(host_req),
    .host_we(host_we),
    .host_index(host_index),
    .host_wdata(host_wdata),
    .host_ack(host_ack),
    .host_rdata(host_rdata),
    .slot_ready(slot_ready),
    .verdict_busy(verdict_busy),
    .refill_busy(refill_busy),
    .prog_end(prog_end),
    .prog_end_cause(prog_end_cause),
    .prog_end_value(prog_end_value),
    .pkt_start(pkt_start),
    .lsu_valid_x(lsu_valid_x),
    .lsu_cb_x(lsu_cb_x),
    .lsu_dst_x(lsu_dst_x),
    .lsu_wr_x(lsu_wr_x),
    .lsu_serial_x(lsu_serial_x),
    .lsu_opcode_x(lsu_opcode_x),
    .lsu_off_x(lsu_off_x),
    .lsu_imm_x(lsu_imm_x),
    .lsu_base_x(lsu_base_x),
    .lsu_data_x(lsu_data_x),
    .lsu_cmp_x(lsu_cmp_x),
    .lsu_store_ok(lsu_store_ok),
    .lsu_res_valid(lsu_res_valid),
    .lsu_res_tag(lsu_res_tag),
    .lsu_res_data(lsu_res_data),
    .lsu_done_valid(lsu_done_valid),
    .lsu_done_cb(lsu_done_cb),
    .lsu_done_status(lsu_done_status),
    .commit_valid(commit_valid),
    .commit_cb(commit_cb),
    .kill_mask(kill_mask),
    .oldest_cb(oldest_cb),
    .oldest_valid(oldest_valid),
    .ev_insn_commit(ev_insn_commit)
  );

  logic invalidate_req;
  logic invalidate_done;
  logic [4:0] slot_status;
  logic ev_packet_in;
  logic ev_verdict;
  logic ev_refill;

  bpf_memory #(
    .PTAG_W(PTAG_W)
  ) memory (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .scan_en(scan_en),
    .lsu_valid_x(lsu_valid_x),
    .lsu_cb_x(lsu_cb_x),
    .lsu_dst_x(lsu_dst_x),
    .lsu_wr_x(lsu_wr_x),
    .lsu_serial_x(lsu_serial_x),
    .lsu_opcode_x(lsu_opcode_x),
    .lsu_off_x(lsu_off_x),
    .lsu_imm_x(lsu_imm_x),
    .lsu_base_x(lsu_base_x),
    .lsu_data_x(lsu_data_x),
    .lsu_cmp_x(lsu_cmp_x),
    .lsu_store_ok(lsu_store_ok),
    .lsu_res_valid(lsu_res_valid),
    .lsu_res_tag(lsu_res_tag),
    .lsu_res_data(lsu_res_data),
    .lsu_done_valid(lsu_done_valid),
    .lsu_done_cb(lsu_done_cb),
    .lsu_done_status(lsu_done_status),
    .commit_valid(commit_valid),
    .commit_cb(commit_cb),
    .kill_mask(kill_mask),
    .oldest_cb(oldest_cb),
    .oldest_valid(oldest_valid),
    .slot_ready(slot_ready),
    .verdict_busy(verdict_busy),
    .refill_busy(refill_busy),
    .prog_end(prog_end),
    .prog_end_cause(prog_end_cause),
    .prog_end_value(prog_end_value),
    .pkt_start(pkt_start),
    .max_offset(max_offset),
    .invalidate_req(invalidate_req),
    .invalidate_done(invalidate_done),
    .slot_status(slot_status),
    .ev_packet_in(ev_packet_in),
    .ev_verdict(ev_verdict),
    .ev_refill(ev_refill),
    .pkt_tdata(pkt_tdata),
    .pkt_tkeep(pkt_tkeep),
    .pkt_tlast(pkt_tlast),
    .pkt_tvalid(pkt_tvalid),
    .pkt_tready(pkt_tready),
    .verdict_data(verdict_data),
    .verdict_valid(verdict_valid),
    .verdict_ready(verdict_ready),
    .map_req_addr(map_req_addr),
    .map_req_valid(map_req_valid),
    .map_req_ready(map_req_ready),
    .map_rsp_data(map_rsp_data),
    .map_rsp_valid(map_rsp_valid),
    .map_rsp_ready(map_rsp_ready)
  );

  // core-domain registers and counters
  logic xfer_req_valid;
  logic xfer_write;
  logic [15:0] xfer_addr;
  logic [63:0] xfer_wdata;
  logic xfer_rsp_valid;
  logic [31:0] xfer_rdata;
  logic xfer_slverr;

  bpf_ctrl ctrl (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .scan_en(scan_en),
    .xfer_req_valid(xfer_req_valid),
    .xfer_write(xfer_write),
    .xfer_addr(xfer_addr),
    .xfer_wdata(xfer_wdata),
    .xfer_rsp_valid(xfer_rsp_valid),
    .xfer_rdata(xfer_rdata),
    .xfer_slverr(xfer_slverr),
    .run(run),
    .halted(halted),
    .insn_limit(insn_limit),
    .max_offset(max_offset),
    .host_req(host_req),
    .host_we(host_we),
    .host_index(host_index),
    .host_wdata(host_wdata),
    .host_ack(host_ack),
    .host_rdata(host_rdata),
    .invalidate_req(invalidate_req),
    .invalidate_done(invalidate_done),
    .slot_status(slot_status),
    .refill_busy(refill_busy),
    .ev_insn_commit(ev_insn_commit),
    .ev_packet_in(ev_packet_in),
    .ev_verdict(ev_verdict),
    .ev_refill(ev_refill),
    .prog_end(prog_end),
    .prog_end_cause(prog_end_cause)
  );

  // clk_cfg to clk_core crossing
  logic core_in_reset;
  logic cross_req;
  logic cross_write;
  logic [15:0] cross_addr;
  logic [63:0] cross_wdata;
  logic cross_ack;
  logic cross_busy;
  logic [31:0] cross_rdata;
  logic cross_slverr;

  assign core_in_reset = !rst_core_sync_n;

  bpf_xfer_core xfer_core (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .cross_req(cross_req),
    .cross_write(cross_write),
    .cross_addr(cross_addr),
    .cross_wdata(cross_wdata),
    .cross_ack(cross_ack),
    .cross_busy(cross_busy),
    .cross_rdata(cross_rdata),
    .cross_slverr(cross_slverr),
    .xfer_req_valid(xfer_req_valid),
    .xfer_write(xfer_write),
    .xfer_addr(xfer_addr),
    .xfer_wdata(xfer_wdata),
    .xfer_rsp_valid(xfer_rsp_valid),
    .xfer_rdata(xfer_rdata),
    .xfer_slverr(xfer_slverr)
  );

  logic access_start;
  logic access_write;
  logic [15:0] access_addr;
  logic [63:0] access_wdata;
  logic access_done;
  logic [31:0] access_rdata;
  logic access_slverr;

  bpf_xfer_cfg xfer_cfg (
    .clk(clk_cfg),
    .rst_n(rst_cfg_sync_n),
    .core_in_reset(core_in_reset),
    .access_start(access_start),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .access_slverr(access_slverr),
    .cross_req(cross_req),
    .cross_write(cross_write),
    .cross_addr(cross_addr),
    .cross_wdata(cross_wdata),
    .cross_ack(cross_ack),
    .cross_busy(cross_busy),
    .cross_rdata(cross_rdata),
    .cross_slverr(cross_slverr)
  );

  // AXI4-Lite slave and loader
  bpf_cfg cfg (
    .clk(clk_cfg),
    .rst_n(rst_cfg_sync_n),
    .core_in_reset(core_in_reset),
    .cfg_awaddr(cfg_awaddr),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_bresp(cfg_bresp),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_araddr(cfg_araddr),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .access_start(access_start),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .access_slverr(access_slverr)
  );

  // chains are stitched after placement
  assign scan_out = 8'h00;

endmodule
