// Issue stage I: a four-entry in-order queue from which the two oldest instructions issue to
// ALU0, ALU1 and the load/store pipe. A source is ready when its bit in the ready vector is set;
// ALU results set it at issue, loads two cycles after issue and the multiplier and divider one cycle
// ahead of their result. Write port 1 is kept free for each load three cycles after it issues.
// The register file is read here and the operands pass the bypass from the three result buses
// into clock-gated operand registers, which form the X stage.
module bpf_issue
  import bpf_pkg::*;
  import bpf_pipe_pkg::*;
#(
  parameter int PHYS_REGS = 24
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // from rename
  input  logic [1:0]            push,
  input  uop_t                  push_uop [2],
  input  logic [1:0]            alloc_valid,
  input  logic [TAG_W-1:0]      alloc_tag [2],
  output logic                  queue_room,

  // control
  input  logic                  block,
  input  logic                  flush,
  input  logic                  mispredict,
  input  logic                  mem_ok,
  input  logic                  store_ok,
  input  logic [CB_W-1:0]       cb_head,
  input  logic                  cb_head_valid,
  input  logic                  end_read,
  input  logic [TAG_W-1:0]      end_tag,
  output logic [63:0]           end_data,

  // multiply and divide
  input  logic                  md_busy,
  input  logic                  md_wake,
  input  logic [TAG_W-1:0]      md_tag,

  // result buses
  input  logic                  bus0_valid,
  input  logic [TAG_W-1:0]      bus0_tag,
  input  logic [63:0]           bus0_data,
  input  logic                  bus1_valid,
  input  logic [TAG_W-1:0]      bus1_tag,
  input  logic [63:0]           bus1_data,
  input  logic                  bus2_valid,
  input  logic [TAG_W-1:0]      bus2_tag,
  input  logic [63:0]           bus2_data,
  input  logic                  lsu_done_valid,
  input  logic [CB_W-1:0]       lsu_done_cb,

  // register file read
  output logic [TAG_W-1:0]      read_tag [4],
  input  logic [63:0]           read_data [4],

  // ALU0 in X
  output logic                  x0_valid,
  output logic                  x0_muldiv,
  output logic [CB_W-1:0]       x0_cb,
  output logic                  x0_wr,
  output logic [TAG_W-1:0]      x0_tag,
  output alu_ctrl_t             x0_ctrl,
  output logic [63:0]           x0_a,
  output logic [63:0]           x0_b,

  // ALU1 and branch in X
  output logic                  x1_valid,
  output logic                  x1_branch,
  output logic [CB_W-1:0]       x1_cb,
  output logic                  x1_wr,
  output logic [TAG_W-1:0]      x1_tag,
  output alu_ctrl_t             x1_ctrl,
  output logic                  x1_taken,
  output logic [11:0]           x1_pc,
  output logic [11:0]           x1_target,
  output logic [CKPT_W-1:0]     x1_ckpt,
  output logic [63:0]           x1_a,
  output logic [63:0]           x1_b,

  // load/store pipe in X
  output logic                  xm_valid,
  output logic [CB_W-1:0]       xm_cb,
  output logic                  xm_wr,
  output logic [TAG_W-1:0]      xm_tag,
  output logic                  xm_serial,
  output logic [7:0]            xm_opcode,
  output logic [15:0]           xm_off,
  output logic [31:0]           xm_imm,
  output logic [63:0]           xm_base,
  output logic [63:0]           xm_data
);

  localparam int TAGS = PHYS_REGS + CONST_REGS;
  localparam int DEPTH = 4;

  typedef struct packed {
    logic             use_value;
    logic             take_imm;
    logic [63:0]      imm;
    logic [TAG_W-1:0] tag;
    logic [63:0]      file;
  } source_t;

  uop_t        queue [DEPTH];
  logic [1:0]  queue_head;
  logic [2:0]  queue_count;
  uop_t        i0;
  uop_t        i1;
  logic        i0_present;
  logic        i1_present;

  logic [TAGS-1:0] ready;
  logic        load1_valid;
  logic        load1_wr;
  logic [TAG_W-1:0] load1_tag;
  logic        load2_valid;
  logic        load2_wr;
  logic [TAG_W-1:0] load2_tag;
  logic        serial_busy;
  logic [CB_W-1:0] serial_cb;

  logic        alu0_free;
  logic        port1_free;
  logic        i0_sources;
  logic        i1_sources;
  logic        i0_mem;
  logic        i1_mem;
  logic        i0_open;
  logic        i1_open;
  logic        i0_alu0;
  logic        i0_alu1;
  logic        i0_lsu;
  logic        i1_alu0;
  logic        i1_alu1;
  logic        i1_lsu;
  logic        i0_go;
  logic        i1_go;
  logic        compare_load;
  logic [1:0]  issued;

  logic        alu0_load;
  logic        alu1_load;
  logic        lsu_load;
  logic        alu0_clk;
  logic        alu1_clk;
  logic        lsu_clk;
  uop_t        to_alu0;
  uop_t        to_alu1;
  uop_t        to_lsu;
  source_t     alu0_a_source;
  source_t     alu0_b_source;
  source_t     alu1_a_source;
  source_t     alu1_b_source;
  source_t     lsu_a_source;
  source_t     lsu_b_source;

  function automatic logic ready_for(input logic [TAGS-1:0] vector, input logic use_value, input logic [TAG_W-1:0] tag);
    ready_for = ~use_value | vector[tag];
  endfunction

  // The bypass select depends on tags only, so the late bus data passes one AND-OR level.
  function automatic logic [63:0] bypass(
    input source_t          source,
    input logic             valid0,
    input logic [TAG_W-1:0] tag0,
    input logic [63:0]      data0,
    input logic             valid1,
    input logic [TAG_W-1:0] tag1,
    input logic [63:0]      data1,
    input logic             valid2,
    input logic [TAG_W-1:0] tag2,
    input logic [63:0]      data2
  );
    logic hit0;
    logic hit1;
    logic hit2;
    logic [63:0] early;
    hit0 = source.use_value & valid0 & (source.tag == tag0);
    hit1 = source.use_value & valid1 & (source.tag == tag1) & ~hit0;
    hit2 = source.use_value & valid2 & (source.tag == tag2) & ~hit0 & ~hit1;
    early = source.take_imm ? source.imm : (source.use_value ? source.file : 64'd0);
    bypass = ({64{hit0}} & data0) | ({64{hit1}} & data1) | ({64{hit2}} & data2)
           | ({64{~hit0 & ~hit1 & ~hit2}} & early);
  endfunction

  // queue heads
  assign i0 = queue[queue_head];
  assign i1 = queue[queue_head + 2'd1];
  assign i0_present = (queue_count != '0);
  assign i1_present = (queue_count > 3'd1);
  assign queue_room = (queue_count <= 3'd2);

  // issue rules
  assign alu0_free = ~md_busy & ~(x0_valid & x0_muldiv);
  assign port1_free = ~(load2_valid & load2_wr);

  assign i0_sources = ready_for(ready, i0.use_a, i0.tag_a) & ready_for(ready, i0.use_b, i0.tag_b)
                    & ready_for(ready, i0.use_c, i0.tag_c);
  assign i1_sources = ready_for(ready, i1.use_a, i1.tag_a) & ready_for(ready, i1.use_b, i1.tag_b);

  // Serial instructions go alone, as the oldest, with nothing after them until they finish.
  assign i0_mem = mem_ok & (~i0.store | store_ok) & (~i0.serial | (cb_head_valid & (i0.cb == cb_head)));
  assign i1_mem = mem_ok & (~i1.store | store_ok);

  assign i0_open = i0_present & ~block & ~serial_busy & i0_sources;
  assign i1_open = i0_go & i1_present & ~i0.serial & ~i1.serial & i1_sources;

  always_comb begin
    i0_alu0 = 1'b0;
    i0_alu1 = 1'b0;
    i0_lsu = 1'b0;
    case (i0.unit)
      UNIT_ALU: begin
        i0_alu0 = i0_open & alu0_free;
        i0_alu1 = i0_open & ~alu0_free & port1_free;
      end
      UNIT_MULDIV: i0_alu0 = i0_open & alu0_free;
      UNIT_BRANCH: i0_alu1 = i0_open;
      default: i0_lsu = i0_open & i0_mem;
    endcase
  end

  assign i0_go = i0_alu0 | i0_alu1 | i0_lsu;

  always_comb begin
    i1_alu0 = 1'b0;
    i1_alu1 = 1'b0;
    i1_lsu = 1'b0;
    case (i1.unit)
      UNIT_ALU: begin
        i1_alu0 = i1_open & alu0_free & ~i0_alu0;
        i1_alu1 = i1_open & ~(alu0_free & ~i0_alu0) & port1_free & ~i0_alu1;
      end
      UNIT_MULDIV: i1_alu0 = i1_open & alu0_free & ~i0_alu0;
      UNIT_BRANCH: i1_alu1 = i1_open & ~i0_alu1;
      default: i1_lsu = i1_open & ~i0_lsu & i1_mem;
    endcase
  end

  assign i1_go = i1_alu0 | i1_alu1 | i1_lsu;
  assign issued = {1'b0, i0_go} + {1'b0, i1_go};

  // CMPXCHG reads r0 through port 2 into the idle ALU0 operand register.
  assign compare_load = i0_lsu & i0.use_c;

  // queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_count <= '0;
      for (int e = 0; e < DEPTH; e++) queue[e] <= '0;
    end else if (flush || mispredict) begin
      queue_head <= '0;
      queue_count <= '0;
    end else begin
      logic [1:0] tail;
      tail = queue_head + queue_count[1:0];
      queue_head <= queue_head + issued;
      queue_count <= queue_count - {1'b0, issued} + {2'b0, push[0]} + {2'b0, push[1]};
      if (push[0]) begin
        queue[tail] <= push_uop[0];
        if (push[1]) queue[tail + 2'd1] <= push_uop[1];
      end else if (push[1]) begin
        queue[tail] <= push_uop[1];
      end
    end
  end

  // ready vector
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '1;
    end else begin
      logic [TAGS-1:0] next;
      next = ready;
      if ((i0_alu0 | i0_alu1) && i0.unit == UNIT_ALU && i0.wr) next[i0.tag_d] = 1'b1;
      if ((i1_alu0 | i1_alu1) && i1.unit == UNIT_ALU && i1.wr) next[i1.tag_d] = 1'b1;
      if (load2_valid && load2_wr) next[load2_tag] = 1'b1;
      if (md_wake) next[md_tag] = 1'b1;
      if (serial_busy && bus2_valid) next[bus2_tag] = 1'b1;
      if (alloc_valid[0]) next[alloc_tag[0]] = 1'b0;
      if (alloc_valid[1]) next[alloc_tag[1]] = 1'b0;
      next[CONST_REGS-1:0] = '1;
      ready <= next;
    end
  end

  // load wake-up and write port 1 reservation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load1_valid <= 1'b0;
      load1_wr <= 1'b0;
      load1_tag <= '0;
      load2_valid <= 1'b0;
      load2_wr <= 1'b0;
      load2_tag <= '0;
    end else begin
      load1_valid <= (i0_lsu & ~i0.serial) | i1_lsu;
      load1_wr <= i0_lsu ? i0.wr : i1.wr;
      load1_tag <= i0_lsu ? i0.tag_d : i1.tag_d;
      load2_valid <= load1_valid;
      load2_wr <= load1_wr;
      load2_tag <= load1_tag;
    end
  end

  // serial instruction in flight
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      serial_busy <= 1'b0;
      serial_cb <= '0;
    end else if (i0_lsu && i0.serial) begin
      serial_busy <= 1'b1;
      serial_cb <= i0.cb;
    end else if (lsu_done_valid && lsu_done_cb == serial_cb) begin
      serial_busy <= 1'b0;
    end
  end

  // register file read ports
  assign read_tag[0] = i0.tag_a;
  assign read_tag[1] = i0.tag_b;
  assign read_tag[2] = i0.use_c ? i0.tag_c : i1.tag_a;
  assign read_tag[3] = end_read ? end_tag : i1.tag_b;
  assign end_data = read_data[3];

  // operand routing
  assign to_alu0 = i0_alu0 ? i0 : i1;
  assign to_alu1 = i0_alu1 ? i0 : i1;
  assign to_lsu = i0_lsu ? i0 : i1;

  always_comb begin
    if (compare_load) begin
      alu0_a_source = '{use_value: 1'b1, take_imm: 1'b0, imm: '0, tag: i0.tag_c, file: read_data[2]};
    end else if (i0_alu0) begin
      alu0_a_source = '{use_value: i0.use_a, take_imm: 1'b0, imm: '0, tag: i0.tag_a, file: read_data[0]};
    end else begin
      alu0_a_source = '{use_value: i1.use_a, take_imm: 1'b0, imm: '0, tag: i1.tag_a, file: read_data[2]};
    end
    alu0_b_source = '{use_value: to_alu0.use_b, take_imm: to_alu0.b_imm, imm: to_alu0.imm, tag: to_alu0.tag_b,
                      file: i0_alu0 ? read_data[1] : read_data[3]};
    alu1_a_source = '{use_value: to_alu1.use_a, take_imm: 1'b0, imm: '0, tag: to_alu1.tag_a,
                      file: i0_alu1 ? read_data[0] : read_data[2]};
    alu1_b_source = '{use_value: to_alu1.use_b, take_imm: to_alu1.b_imm, imm: to_alu1.imm, tag: to_alu1.tag_b,
                      file: i0_alu1 ? read_data[1] : read_data[3]};
    lsu_a_source = '{use_value: to_lsu.use_a, take_imm: 1'b0, imm: '0, tag: to_lsu.tag_a,
                     file: i0_lsu ? read_data[0] : read_data[2]};
    lsu_b_source = '{use_value: to_lsu.use_b, take_imm: to_lsu.b_imm, imm: to_lsu.imm, tag: to_lsu.tag_b,
                     file: i0_lsu ? read_data[1] : read_data[3]};
  end

  // operand register clock gates
  assign alu0_load = i0_alu0 | i1_alu0 | compare_load;
  assign alu1_load = i0_alu1 | i1_alu1;
  assign lsu_load = i0_lsu | i1_lsu;

  clock_gate u_alu0_gate (
    .clk         (clk),
    .enable      (alu0_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (alu0_clk)
  );

  clock_gate u_alu1_gate (
    .clk         (clk),
    .enable      (alu1_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (alu1_clk)
  );

  clock_gate u_lsu_gate (
    .clk         (clk),
    .enable      (lsu_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (lsu_clk)
  );

  // X stage valid bits, dropped when a mispredict squashes this issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x0_valid <= 1'b0;
      x1_valid <= 1'b0;
      xm_valid <= 1'b0;
    end else begin
      x0_valid <= (i0_alu0 | i1_alu0) & ~mispredict;
      x1_valid <= (i0_alu1 | i1_alu1) & ~mispredict;
      xm_valid <= lsu_load & ~mispredict;
    end
  end

  // ALU0 operands and control
  always_ff @(posedge alu0_clk) begin
    if (!rst_n) begin
      x0_muldiv <= 1'b0;
      x0_cb <= '0;
      x0_wr <= 1'b0;
      x0_tag <= '0;
      x0_ctrl <= '0;
      x0_a <= '0;
      x0_b <= '0;
    end else begin
      x0_muldiv <= (to_alu0.unit == UNIT_MULDIV) & ~compare_load;
      x0_cb <= to_alu0.cb;
      x0_wr <= to_alu0.wr & (to_alu0.unit == UNIT_ALU) & ~compare_load;
      x0_tag <= to_alu0.tag_d;
      x0_ctrl <= to_alu0.ctrl;
      x0_a <= bypass(alu0_a_source, bus0_valid, bus0_tag, bus0_data, bus1_valid, bus1_tag, bus1_data,
                     bus2_valid, bus2_tag, bus2_data);
      x0_b <= bypass(alu0_b_source, bus0_valid, bus0_tag, bus0_data, bus1_valid, bus1_tag, bus1_data,
                     bus2_valid, bus2_tag, bus2_data);
    end
  end

  // ALU1 operands and control
  always_ff @(posedge alu1_clk) begin
    if (!rst_n) begin
      x1_branch <= 1'b0;
      x1_cb <= '0;
      x1_wr <= 1'b0;
      x1_tag <= '0;
      x1_ctrl <= '0;
      x1_taken <= 1'b0;
      x1_pc <= '0;
      x1_target <= '0;
      x1_ckpt <= '0;
      x1_a <= '0;
      x1_b <= '0;
    end else begin
      x1_branch <= (to_alu1.unit == UNIT_BRANCH);
      x1_cb <= to_alu1.cb;
      x1_wr <= to_alu1.wr;
      x1_tag <= to_alu1.tag_d;
      x1_ctrl <= to_alu1.ctrl;
      x1_taken <= to_alu1.taken;
      x1_pc <= to_alu1.pc;
      x1_target <= to_alu1.target;
      x1_ckpt <= to_alu1.ckpt;
      x1_a <= bypass(alu1_a_source, bus0_valid, bus0_tag, bus0_data, bus1_valid, bus1_tag, bus1_data,
                     bus2_valid, bus2_tag, bus2_data);
      x1_b <= bypass(alu1_b_source, bus0_valid, bus0_tag, bus0_data, bus1_valid, bus1_tag, bus1_data,
                     bus2_valid, bus2_tag, bus2_data);
    end
  end

  // load/store operands and instruction fields
  always_ff @(posedge lsu_clk) begin
    if (!rst_n) begin
      xm_cb <= '0;
      xm_wr <= 1'b0;
      xm_tag <= '0;
      xm_serial <= 1'b0;
      xm_opcode <= '0;
      xm_off <= '0;
      xm_imm <= '0;
      xm_base <= '0;
      xm_data <= '0;
    end else begin
      xm_cb <= to_lsu.cb;
      xm_wr <= to_lsu.wr;
      xm_tag <= to_lsu.tag_d;
      xm_serial <= to_lsu.serial;
      xm_opcode <= to_lsu.opcode;
      xm_off <= to_lsu.off;
      xm_imm <= to_lsu.imm[31:0];
      xm_base <= bypass(lsu_a_source, bus0_valid, bus0_tag, bus0_data, bus1_valid, bus1_tag, bus1_data,
                        bus2_valid, bus2_tag, bus2_data);
      xm_data <= bypass(lsu_b_source, bus0_valid, bus0_tag, bus0_data, bus1_valid, bus1_tag, bus1_data,
                        bus2_valid, bus2_tag, bus2_data);
    end
  end

endmodule
