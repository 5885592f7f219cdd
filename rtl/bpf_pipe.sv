// Core pipeline: fetch, decode, rename, in-order dual issue, register file, ALU0 with the
// multiplier and divider, ALU1 with branch resolution, and commit. Memory instructions leave
// for the load/store pipe in X and return on the aligner bus. This module also runs the program:
// start from instruction 0, the end sequence at EXIT or a fault (read r0 through the committed map,
// then flush and restart), replays, and halt.
module bpf_pipe
  import bpf_pkg::*;
  import bpf_pipe_pkg::*;
#(
  parameter int PHYS_REGS = 24,
  localparam int PTAG_W = $clog2(PHYS_REGS + 3)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // run control
  input  logic                  run,
  output logic                  halted,
  input  logic [15:0]           insn_limit,

  // program store host port
  input  logic                  host_req,
  input  logic                  host_we,
  input  logic [10:0]           host_index,
  input  logic [63:0]           host_wdata,
  output logic                  host_ack,
  output logic [63:0]           host_rdata,

  // packet slot state
  input  logic                  slot_ready,
  input  logic                  verdict_busy,
  input  logic                  refill_busy,

  // program end and start
  output logic                  prog_end,
  output end_cause_t            prog_end_cause,
  output logic [63:0]           prog_end_value,
  output logic                  pkt_start,

  // load/store pipe
  output logic                  lsu_valid_x,
  output logic [CB_W-1:0]       lsu_cb_x,
  output logic [PTAG_W-1:0]     lsu_dst_x,
  output logic                  lsu_wr_x,
  output logic                  lsu_serial_x,
  output logic [7:0]            lsu_opcode_x,
  output logic [15:0]           lsu_off_x,
  output logic [31:0]           lsu_imm_x,
  output logic [63:0]           lsu_base_x,
  output logic [63:0]           lsu_data_x,
  output logic [63:0]           lsu_cmp_x,
  input  logic                  lsu_store_ok,
  input  logic                  lsu_res_valid,
  input  logic [PTAG_W-1:0]     lsu_res_tag,
  input  logic [63:0]           lsu_res_data,
  input  logic                  lsu_done_valid,
  input  logic [CB_W-1:0]       lsu_done_cb,
  input  done_status_t          lsu_done_status,

  // commit and squash
  output logic [1:0]            commit_valid,
  output logic [1:0][CB_W-1:0]  commit_cb,
  output logic [CB_ENTRIES-1:0] kill_mask,
  output logic [CB_W-1:0]       oldest_cb,
  output logic                  oldest_valid,

  // events
  output logic [1:0]            ev_insn_commit
);

  localparam int TAGS = PHYS_REGS + CONST_REGS;

  // program control
  logic        active;
  logic        pkt_started;
  logic        end_pending;
  end_cause_t  end_cause_q;
  logic [63:0] end_value;
  logic        flush;
  logic        flush_reset;
  logic        flush_end;
  logic        restart;
  logic [11:0] restart_pc;
  logic        replay_mark;
  logic [2:0]  drain;
  logic [15:0] limit;
  logic        fetch_on;
  logic        start_go;
  logic        discard_go;

  // front end
  logic         f1_valid;
  logic [11:0]  f1_pc;
  logic [127:0] f1_pair;
  logic         d_redirect;
  logic         d_stop;
  logic [11:0]  d_target;
  logic         replay_taken;
  logic [1:0]   r_valid;
  insn_t        r_insn [2];
  logic         front_hold;
  logic         front_kill;
  logic         fetch_redirect;
  logic [11:0]  fetch_target;

  // rename
  logic [1:0]   push;
  uop_t         push_uop [2];
  logic [1:0]   entry_valid;
  cb_entry_t    entry [2];
  logic [1:0]   alloc_valid;
  logic [TAG_W-1:0] alloc_tag [2];
  logic [TAG_W-1:0] cmap_r0;
  logic         queue_room;

  // commit
  logic [CB_W-1:0] cb_tail;
  logic [CB_W-1:0] cb_free;
  logic [CB_W-1:0] cb_head;
  logic         cb_head_valid;
  logic [1:0]   cmap_write;
  logic [3:0]   cmap_reg [2];
  logic [TAG_W-1:0] cmap_tag [2];
  logic [TAGS-1:0] free_set;
  logic         end_go;
  end_cause_t   end_cause;
  logic         replay_go;
  logic [11:0]  replay_pc;
  logic [CB_W-1:0] commit_index [2];

  // issue and execute
  logic [TAG_W-1:0] read_tag [4];
  logic [63:0]  read_data [4];
  logic [63:0]  end_data;
  logic         x0_valid;
  logic         x0_muldiv;
  logic [CB_W-1:0] x0_cb;
  logic         x0_wr;
  logic [TAG_W-1:0] x0_tag;
  alu_ctrl_t    x0_ctrl;
  logic [63:0]  x0_a;
  logic [63:0]  x0_b;
  logic         x1_valid;
  logic         x1_branch;
  logic [CB_W-1:0] x1_cb;
  logic         x1_wr;
  logic [TAG_W-1:0] x1_tag;
  alu_ctrl_t    x1_ctrl;
  logic         x1_taken;
  logic [11:0]  x1_pc;
  logic [11:0]  x1_target;
  logic [CKPT_W-1:0] x1_ckpt;
  logic [63:0]  x1_a;
  logic [63:0]  x1_b;
  logic [TAG_W-1:0] xm_tag;
  logic [63:0]  alu0_result;
  logic [63:0]  alu1_result;

  // branch
  logic         branch_valid;
  logic         branch_mispredict;
  logic         branch_fault;
  logic [11:0]  branch_pc;
  logic         mispredict_now;
  logic         mispredict;
  logic [CB_W-1:0] mispredict_cb;
  logic [CKPT_W-1:0] mispredict_ckpt;

  // multiply and divide
  logic         md_busy;
  logic         md_wake;
  logic         md_out_valid;
  logic [TAG_W-1:0] md_out_tag;
  logic [CB_W-1:0] md_out_cb;
  logic [63:0]  md_out_data;

  // result buses
  logic         bus0_valid;
  logic [TAG_W-1:0] bus0_tag;
  logic [63:0]  bus0_data;
  logic         bus1_valid;
  logic [TAG_W-1:0] bus1_tag;
  logic [63:0]  bus1_data;
  logic [TAG_W-1:0] bus2_tag;
  logic [1:0]   write_enable;
  logic [TAG_W-1:0] write_tag [2];
  logic [63:0]  write_data [2];

  // run, halt and program end
  assign halted = ~active & (drain == '0) & ~refill_busy;
  assign start_go = halted & run;
  assign discard_go = active & ~run & ~pkt_started & ~end_pending & ~flush;
  assign pkt_start = active & run & ~pkt_started & slot_ready & ~flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      pkt_started <= 1'b0;
      end_pending <= 1'b0;
      end_cause_q <= END_EXIT;
      end_value <= '0;
      flush <= 1'b0;
      flush_reset <= 1'b0;
      flush_end <= 1'b0;
      restart <= 1'b0;
      restart_pc <= '0;
      replay_mark <= 1'b0;
      drain <= '0;
      limit <= '0;
    end else begin
      end_pending <= end_go;
      if (end_go) end_cause_q <= end_cause;
      end_value <= (end_cause_q == END_EXIT) ? end_data : 64'd0;

      flush <= start_go | discard_go | end_pending | replay_go;
      flush_reset <= start_go | discard_go | end_pending;
      flush_end <= end_pending;
      restart <= start_go | (end_pending & run) | replay_go;
      restart_pc <= replay_go ? replay_pc : 12'd0;

      if (start_go) begin
        active <= 1'b1;
      end else if (discard_go || (end_pending && !run)) begin
        active <= 1'b0;
      end

      // Let the load/store pipe and any refill settle before reporting halted.
      if (discard_go || (end_pending && !run)) begin
        drain <= 3'd7;
      end else if (drain != '0) begin
        drain <= drain - 3'd1;
      end

      if (flush && flush_reset) begin
        pkt_started <= 1'b0;
      end else if (pkt_start) begin
        pkt_started <= 1'b1;
      end

      if (!pkt_started) limit <= insn_limit;

      if (replay_go) begin
        replay_mark <= 1'b1;
      end else if (replay_taken || (flush && flush_reset)) begin
        replay_mark <= 1'b0;
      end
    end
  end

  assign prog_end = flush_end;
  assign prog_end_cause = end_cause_q;
  assign prog_end_value = end_value;

  // fetch steering
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_on <= 1'b0;
    end else if (flush) begin
      fetch_on <= restart;
    end else if (mispredict_now) begin
      fetch_on <= 1'b1;
    end else if (d_stop) begin
      fetch_on <= 1'b0;
    end
  end

  assign front_kill = flush | mispredict_now;
  assign fetch_redirect = flush | mispredict_now | d_redirect;
  assign fetch_target = flush ? restart_pc : mispredict_now ? branch_pc : d_target;

  bpf_fetch u_fetch (
    .clk         (clk),
    .rst_n       (rst_n),
    .fetch_on    (fetch_on),
    .hold        (front_hold),
    .redirect    (fetch_redirect),
    .redirect_pc (fetch_target),
    .kill        (front_kill | d_redirect | d_stop),
    .f1_valid    (f1_valid),
    .f1_pc       (f1_pc),
    .f1_pair     (f1_pair),
    .host_enable (halted),
    .host_req    (host_req),
    .host_we     (host_we),
    .host_index  (host_index),
    .host_wdata  (host_wdata),
    .host_ack    (host_ack),
    .host_rdata  (host_rdata)
  );

  bpf_decode u_decode (
    .clk          (clk),
    .rst_n        (rst_n),
    .f1_valid     (f1_valid),
    .f1_pc        (f1_pc),
    .f1_pair      (f1_pair),
    .hold         (front_hold),
    .kill         (front_kill),
    .replay_mark  (replay_mark),
    .replay_taken (replay_taken),
    .d_redirect   (d_redirect),
    .d_stop       (d_stop),
    .d_target     (d_target),
    .r_valid      (r_valid),
    .r_insn       (r_insn)
  );

  bpf_rename #(
    .PHYS_REGS (PHYS_REGS)
  ) u_rename (
    .clk           (clk),
    .rst_n         (rst_n),
    .r_valid       (r_valid),
    .r_insn        (r_insn),
    .block         (flush),
    .queue_room    (queue_room),
    .cb_tail       (cb_tail),
    .cb_free       (cb_free),
    .fire          (),
    .hold          (front_hold),
    .push          (push),
    .uop           (push_uop),
    .entry_valid   (entry_valid),
    .entry         (entry),
    .alloc_valid   (alloc_valid),
    .alloc_tag     (alloc_tag),
    .cmap_write    (cmap_write),
    .cmap_reg      (cmap_reg),
    .cmap_tag      (cmap_tag),
    .free_set      (free_set),
    .cmap_r0       (cmap_r0),
    .resolve_valid (branch_valid),
    .resolve_ckpt  (x1_ckpt),
    .restore_ckpt  (mispredict & ~flush),
    .restore_id    (mispredict_ckpt),
    .restore_cmap  (flush & ~flush_reset),
    .reset_map     (flush & flush_reset),
    .kill_mask     (kill_mask)
  );

  bpf_commit #(
    .PHYS_REGS (PHYS_REGS)
  ) u_commit (
    .clk           (clk),
    .rst_n         (rst_n),
    .entry_valid   (entry_valid),
    .entry         (entry),
    .tail          (cb_tail),
    .free_count    (cb_free),
    .head          (cb_head),
    .head_valid    (cb_head_valid),
    .alu0_done     (x0_valid & ~x0_muldiv),
    .alu0_cb       (x0_cb),
    .alu1_done     (x1_valid),
    .alu1_cb       (x1_cb),
    .alu1_fault    (branch_fault),
    .muldiv_done   (md_out_valid),
    .muldiv_cb     (md_out_cb),
    .lsu_done      (lsu_done_valid),
    .lsu_cb        (lsu_done_cb),
    .lsu_status    (lsu_done_status),
    .block         (end_pending | flush),
    .flush         (flush),
    .restart       (flush & flush_reset),
    .mispredict    (mispredict & ~flush),
    .mispredict_cb (mispredict_cb),
    .end_ok        (slot_ready & ~verdict_busy & pkt_started),
    .limit         (limit),
    .commit_valid  (commit_valid),
    .commit_cb     (commit_index),
    .cmap_write    (cmap_write),
    .cmap_reg      (cmap_reg),
    .cmap_tag      (cmap_tag),
    .free_set      (free_set),
    .end_go        (end_go),
    .end_cause     (end_cause),
    .replay_go     (replay_go),
    .replay_pc     (replay_pc),
    .kill_mask     (kill_mask)
  );

  assign commit_cb[0] = commit_index[0];
  assign commit_cb[1] = commit_index[1];
  assign oldest_cb = cb_head;
  assign oldest_valid = cb_head_valid;
  assign ev_insn_commit = (flush_end && end_cause_q == END_EXIT) ? 2'b01 : {commit_valid[1], commit_valid[0]};

  bpf_issue #(
    .PHYS_REGS (PHYS_REGS)
  ) u_issue (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .push           (push),
    .push_uop       (push_uop),
    .alloc_valid    (alloc_valid),
    .alloc_tag      (alloc_tag),
    .queue_room     (queue_room),
    .block          (~active | end_pending | flush),
    .flush          (flush),
    .mispredict     (mispredict_now),
    .mem_ok         (slot_ready & (pkt_started | run)),
    .store_ok       (lsu_store_ok),
    .cb_head        (cb_head),
    .cb_head_valid  (cb_head_valid),
    .end_read       (end_pending),
    .end_tag        (cmap_r0),
    .end_data       (end_data),
    .md_busy        (md_busy),
    .md_wake        (md_wake),
    .md_tag         (md_out_tag),
    .bus0_valid     (bus0_valid),
    .bus0_tag       (bus0_tag),
    .bus0_data      (bus0_data),
    .bus1_valid     (bus1_valid),
    .bus1_tag       (bus1_tag),
    .bus1_data      (bus1_data),
    .bus2_valid     (lsu_res_valid),
    .bus2_tag       (bus2_tag),
    .bus2_data      (lsu_res_data),
    .lsu_done_valid (lsu_done_valid),
    .lsu_done_cb    (lsu_done_cb),
    .read_tag       (read_tag),
    .read_data      (read_data),
    .x0_valid       (x0_valid),
    .x0_muldiv      (x0_muldiv),
    .x0_cb          (x0_cb),
    .x0_wr          (x0_wr),
    .x0_tag         (x0_tag),
    .x0_ctrl        (x0_ctrl),
    .x0_a           (x0_a),
    .x0_b           (x0_b),
    .x1_valid       (x1_valid),
    .x1_branch      (x1_branch),
    .x1_cb          (x1_cb),
    .x1_wr          (x1_wr),
    .x1_tag         (x1_tag),
    .x1_ctrl        (x1_ctrl),
    .x1_taken       (x1_taken),
    .x1_pc          (x1_pc),
    .x1_target      (x1_target),
    .x1_ckpt        (x1_ckpt),
    .x1_a           (x1_a),
    .x1_b           (x1_b),
    .xm_valid       (lsu_valid_x),
    .xm_cb          (lsu_cb_x),
    .xm_wr          (lsu_wr_x),
    .xm_tag         (xm_tag),
    .xm_serial      (lsu_serial_x),
    .xm_opcode      (lsu_opcode_x),
    .xm_off         (lsu_off_x),
    .xm_imm         (lsu_imm_x),
    .xm_base        (lsu_base_x),
    .xm_data        (lsu_data_x)
  );

  assign lsu_dst_x = xm_tag[PTAG_W-1:0];
  assign lsu_cmp_x = x0_a;
  assign bus2_tag = TAG_W'(lsu_res_tag);

  // execute
  bpf_alu u_alu0 (
    .ctrl   (x0_ctrl),
    .a      (x0_a),
    .b      (x0_b),
    .result (alu0_result)
  );

  bpf_alu u_alu1 (
    .ctrl   (x1_ctrl),
    .a      (x1_a),
    .b      (x1_b),
    .result (alu1_result)
  );

  assign branch_valid = x1_valid & x1_branch;

  bpf_branch u_branch (
    .valid       (branch_valid),
    .cond        (x1_ctrl.cond),
    .word        (x1_ctrl.word),
    .predicted   (x1_taken),
    .pc          (x1_pc),
    .target      (x1_target),
    .a           (x1_a),
    .b           (x1_b),
    .mispredict  (branch_mispredict),
    .fault       (branch_fault),
    .redirect_pc (branch_pc)
  );

  // A branch in X during a flush belongs to the discarded program.
  assign mispredict_now = branch_mispredict & ~flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mispredict <= 1'b0;
      mispredict_cb <= '0;
      mispredict_ckpt <= '0;
    end else begin
      mispredict <= mispredict_now;
      mispredict_cb <= x1_cb;
      mispredict_ckpt <= x1_ckpt;
    end
  end

  bpf_muldiv u_muldiv (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (x0_valid & x0_muldiv),
    .ctrl      (x0_ctrl),
    .a         (x0_a),
    .b         (x0_b),
    .start_tag (x0_tag),
    .start_cb  (x0_cb),
    .kill_mask (kill_mask),
    .busy      (md_busy),
    .wake      (md_wake),
    .out_valid (md_out_valid),
    .out_tag   (md_out_tag),
    .out_cb    (md_out_cb),
    .out_data  (md_out_data)
  );

  // result buses and register file writes
  assign bus0_valid = (x0_valid & x0_wr) | md_out_valid;
  assign bus0_tag = md_out_valid ? md_out_tag : x0_tag;
  assign bus0_data = md_out_valid ? md_out_data : alu0_result;
  assign bus1_valid = x1_valid & x1_wr & ~x1_branch;
  assign bus1_tag = x1_tag;
  assign bus1_data = alu1_result;

  assign write_enable = {bus1_valid | lsu_res_valid, bus0_valid};
  assign write_tag[0] = bus0_tag;
  assign write_data[0] = bus0_data;
  assign write_tag[1] = bus1_valid ? bus1_tag : bus2_tag;
  assign write_data[1] = bus1_valid ? bus1_data : lsu_res_data;

  bpf_regfile #(
    .PHYS_REGS (PHYS_REGS)
  ) u_regfile (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_tag     (read_tag),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_tag    (write_tag),
    .write_data   (write_data)
  );

endmodule
