// Rename stage R: maps the sources of up to two instructions through the map table and allocates
// physical registers, commit-buffer entries and map checkpoints. The group renames whole or not at all.
// A conditional branch saves the map as seen by younger instructions, which a mispredict restores;
// a replay restores the committed map, and program start points every register at the constants.
module bpf_rename
  import bpf_pkg::*;
  import bpf_pipe_pkg::*;
#(
  parameter int PHYS_REGS = 24
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // rename group
  input  logic [1:0]             r_valid,
  input  insn_t                  r_insn [2],
  input  logic                   block,
  input  logic                   queue_room,
  input  logic [CB_W-1:0]        cb_tail,
  input  logic [CB_W-1:0]        cb_free,
  output logic                   fire,
  output logic                   hold,

  // to issue and commit
  output logic [1:0]             push,
  output uop_t                   uop [2],
  output logic [1:0]             entry_valid,
  output cb_entry_t              entry [2],
  output logic [1:0]             alloc_valid,
  output logic [TAG_W-1:0]       alloc_tag [2],

  // commit updates
  input  logic [1:0]             cmap_write,
  input  logic [3:0]             cmap_reg [2],
  input  logic [TAG_W-1:0]       cmap_tag [2],
  input  logic [PHYS_REGS+2:0]   free_set,
  output logic [TAG_W-1:0]       cmap_r0,

  // recovery
  input  logic                   resolve_valid,
  input  logic [CKPT_W-1:0]      resolve_ckpt,
  input  logic                   restore_ckpt,
  input  logic [CKPT_W-1:0]      restore_id,
  input  logic                   restore_cmap,
  input  logic                   reset_map,
  input  logic [CB_ENTRIES-1:0]  kill_mask
);

  localparam int TAGS = PHYS_REGS + CONST_REGS;

  typedef logic [ARCH_REGS-1:0][TAG_W-1:0] map_t;

  map_t map;
  map_t cmap;
  map_t map_slot0;
  map_t reset_value;
  map_t ckpt_map [CKPT_COUNT];
  logic [CKPT_COUNT-1:0] ckpt_valid;
  logic [CB_W-1:0] ckpt_cb [CKPT_COUNT];
  logic [TAGS-1:0] free_list;

  logic [TAG_W-1:0] free_first;
  logic [TAG_W-1:0] free_last;
  logic free_any;
  logic free_two;
  logic [CKPT_W-1:0] ckpt_first;
  logic [CKPT_W-1:0] ckpt_last;
  logic ckpt_any;
  logic ckpt_two;

  logic wr0;
  logic wr1;
  logic cond0;
  logic cond1;
  logic [TAG_W-1:0] new0;
  logic [TAG_W-1:0] new1;
  logic [CB_W-1:0] cb0;
  logic [CB_W-1:0] cb1;
  logic [CKPT_W-1:0] ckpt0;
  logic [CKPT_W-1:0] ckpt1;
  logic regs_ok;
  logic ckpts_ok;
  logic [CB_W-1:0] needed;

  always_comb begin
    reset_value = '0;
    reset_value[1] = TAG_CTX;
    reset_value[10] = TAG_STACK;
  end

  // free register search
  always_comb begin
    free_first = '0;
    free_last = '0;
    for (int t = TAGS - 1; t >= CONST_REGS; t--) begin
      if (free_list[t]) free_first = TAG_W'(t);
    end
    for (int t = CONST_REGS; t < TAGS; t++) begin
      if (free_list[t]) free_last = TAG_W'(t);
    end
  end

  assign free_any = |free_list;
  assign free_two = free_any & (free_first != free_last);

  // free checkpoint search
  always_comb begin
    ckpt_first = '0;
    ckpt_last = '0;
    for (int k = CKPT_COUNT - 1; k >= 0; k--) begin
      if (!ckpt_valid[k]) ckpt_first = CKPT_W'(k);
    end
    for (int k = 0; k < CKPT_COUNT; k++) begin
      if (!ckpt_valid[k]) ckpt_last = CKPT_W'(k);
    end
  end

  assign ckpt_any = ~&ckpt_valid;
  assign ckpt_two = ckpt_any & (ckpt_first != ckpt_last);

  // resources
  assign wr0 = r_valid[0] & r_insn[0].wr;
  assign wr1 = r_valid[1] & r_insn[1].wr;
  assign cond0 = r_valid[0] & r_insn[0].cond;
  assign cond1 = r_valid[1] & r_insn[1].cond;
  assign regs_ok = (wr0 & wr1) ? free_two : (wr0 | wr1) ? free_any : 1'b1;
  assign ckpts_ok = (cond0 & cond1) ? ckpt_two : (cond0 | cond1) ? ckpt_any : 1'b1;
  assign needed = r_valid[1] ? CB_W'(2) : CB_W'(1);

  assign fire = r_valid[0] & ~block & queue_room & (cb_free >= needed) & regs_ok & ckpts_ok;
  assign hold = r_valid[0] & ~fire;

  // allocation
  assign new0 = free_first;
  assign new1 = free_last;
  assign cb0 = cb_tail;
  assign cb1 = (cb_tail == CB_W'(CB_ENTRIES - 1)) ? '0 : cb_tail + CB_W'(1);
  assign ckpt0 = ckpt_first;
  assign ckpt1 = cond0 ? ckpt_last : ckpt_first;

  always_comb begin
    map_slot0 = map;
    if (wr0) map_slot0[r_insn[0].reg_d] = new0;
  end

  // renamed instructions
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      map_t view;
      view = (s == 0) ? map : map_slot0;
      uop[s] = '0;
      uop[s].cb = (s == 0) ? cb0 : cb1;
      uop[s].ckpt = (s == 0) ? ckpt0 : ckpt1;
      uop[s].unit = r_insn[s].unit;
      uop[s].store = r_insn[s].store;
      uop[s].serial = r_insn[s].serial;
      uop[s].use_a = r_insn[s].use_a;
      uop[s].tag_a = view[r_insn[s].reg_a];
      uop[s].use_b = r_insn[s].use_b;
      uop[s].tag_b = view[r_insn[s].reg_b];
      uop[s].use_c = r_insn[s].use_c;
      uop[s].tag_c = view[0];
      uop[s].b_imm = r_insn[s].b_imm;
      uop[s].wr = r_insn[s].wr;
      uop[s].tag_d = (s == 0) ? new0 : new1;
      uop[s].imm = r_insn[s].imm;
      uop[s].off = r_insn[s].off;
      uop[s].opcode = r_insn[s].opcode;
      uop[s].pc = r_insn[s].pc;
      uop[s].taken = r_insn[s].taken;
      uop[s].target = r_insn[s].target;
      uop[s].ctrl = r_insn[s].ctrl;

      entry[s] = '0;
      entry[s].wr = r_insn[s].wr;
      entry[s].reg_d = r_insn[s].reg_d;
      entry[s].tag_d = (s == 0) ? new0 : new1;
      entry[s].tag_old = view[r_insn[s].reg_d];
      entry[s].pc = r_insn[s].pc;
      entry[s].exit = r_insn[s].exit;
      entry[s].done = ~r_insn[s].issue;
      entry[s].fault = r_insn[s].fault;
    end
  end

  assign push = {2{fire}} & r_valid & {r_insn[1].issue, r_insn[0].issue};
  assign entry_valid = {2{fire}} & r_valid;
  assign alloc_valid = {fire & wr1, fire & wr0};
  assign alloc_tag[0] = new0;
  assign alloc_tag[1] = new1;

  // map table
  always_ff @(posedge clk) begin
    if (!rst_n || reset_map) begin
      map <= reset_value;
    end else if (restore_cmap) begin
      map <= cmap;
    end else if (restore_ckpt) begin
      map <= ckpt_map[restore_id];
    end else if (fire) begin
      map <= map_slot0;
      if (wr1) map[r_insn[1].reg_d] <= new1;
    end
  end

  // committed map
  always_ff @(posedge clk) begin
    if (!rst_n || reset_map) begin
      cmap <= reset_value;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (cmap_write[s]) cmap[cmap_reg[s]] <= cmap_tag[s];
      end
    end
  end

  assign cmap_r0 = cmap[0];

  // free list
  always_ff @(posedge clk) begin
    if (!rst_n || reset_map) begin
      free_list <= {{PHYS_REGS{1'b1}}, {CONST_REGS{1'b0}}};
    end else begin
      logic [TAGS-1:0] next;
      next = free_list;
      if (fire && wr0) next[new0] = 1'b0;
      if (fire && wr1) next[new1] = 1'b0;
      next = next | free_set;
      next[CONST_REGS-1:0] = '0;
      free_list <= next;
    end
  end

  // checkpoints
  always_ff @(posedge clk) begin
    if (!rst_n || reset_map || restore_cmap) begin
      ckpt_valid <= '0;
    end else begin
      for (int k = 0; k < CKPT_COUNT; k++) begin
        if ((resolve_valid && resolve_ckpt == CKPT_W'(k)) || kill_mask[ckpt_cb[k]]) begin
          ckpt_valid[k] <= 1'b0;
        end
      end
      if (fire && cond0) ckpt_valid[ckpt0] <= 1'b1;
      if (fire && cond1) ckpt_valid[ckpt1] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < CKPT_COUNT; k++) begin
        ckpt_map[k] <= '0;
        ckpt_cb[k] <= '0;
      end
    end else begin
      if (fire && cond0) begin
        ckpt_map[ckpt0] <= map;
        ckpt_cb[ckpt0] <= cb0;
      end
      if (fire && cond1) begin
        ckpt_map[ckpt1] <= map_slot0;
        ckpt_cb[ckpt1] <= cb1;
      end
    end
  end

endmodule
