// Commit buffer: 12 entries in program order, filled at rename and retired up to two a cycle.
// A retiring entry updates the committed map and frees the register it replaced. EXIT, faults,
// the instruction limit and replays are taken only as the oldest entry and start the end or
// replay sequence in the pipe. A mispredict removes the entries younger than its branch.
module bpf_commit
  import bpf_pkg::*;
  import bpf_pipe_pkg::*;
#(
  parameter int PHYS_REGS = 24
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // allocation
  input  logic [1:0]            entry_valid,
  input  cb_entry_t             entry [2],
  output logic [CB_W-1:0]       tail,
  output logic [CB_W-1:0]       free_count,
  output logic [CB_W-1:0]       head,
  output logic                  head_valid,

  // completion
  input  logic                  alu0_done,
  input  logic [CB_W-1:0]       alu0_cb,
  input  logic                  alu1_done,
  input  logic [CB_W-1:0]       alu1_cb,
  input  logic                  alu1_fault,
  input  logic                  muldiv_done,
  input  logic [CB_W-1:0]       muldiv_cb,
  input  logic                  lsu_done,
  input  logic [CB_W-1:0]       lsu_cb,
  input  done_status_t          lsu_status,

  // control
  input  logic                  block,
  input  logic                  flush,
  input  logic                  restart,
  input  logic                  mispredict,
  input  logic [CB_W-1:0]       mispredict_cb,
  input  logic                  end_ok,
  input  logic [15:0]           limit,

  // retirement
  output logic [1:0]            commit_valid,
  output logic [CB_W-1:0]       commit_cb [2],
  output logic [1:0]            cmap_write,
  output logic [3:0]            cmap_reg [2],
  output logic [TAG_W-1:0]      cmap_tag [2],
  output logic [PHYS_REGS+2:0]  free_set,
  output logic                  end_go,
  output end_cause_t            end_cause,
  output logic                  replay_go,
  output logic [11:0]           replay_pc,
  output logic [CB_ENTRIES-1:0] kill_mask
);

  localparam logic [CB_W-1:0] LAST = CB_W'(CB_ENTRIES - 1);

  logic [CB_ENTRIES-1:0] valid;
  logic [CB_ENTRIES-1:0] done;
  done_status_t          status [CB_ENTRIES];
  cb_entry_t             data [CB_ENTRIES];
  logic [CB_W-1:0]       count;
  logic [16:0]           retired;

  logic [CB_W-1:0] next0;
  logic [CB_W-1:0] next1;
  cb_entry_t       e0;
  cb_entry_t       e1;
  logic            ready0;
  logic            ready1;
  logic            over0;
  logic            over1;
  logic            plain0;
  logic            plain1;
  logic            retire0;
  logic            retire1;
  logic [1:0]      retire_count;
  logic [1:0]      alloc_count;
  logic [CB_ENTRIES-1:0] keep;
  logic [CB_W-1:0] kept;

  function automatic logic [CB_W-1:0] step(input logic [CB_W-1:0] index, input logic [1:0] amount);
    logic [CB_W:0] sum;
    sum = {1'b0, index} + {{(CB_W - 1){1'b0}}, amount};
    step = (sum > (CB_W + 1)'(CB_ENTRIES - 1)) ? CB_W'(sum - (CB_W + 1)'(CB_ENTRIES)) : sum[CB_W-1:0];
  endfunction

  // oldest two entries
  assign next0 = head;
  assign next1 = (head == LAST) ? '0 : head + CB_W'(1);
  assign e0 = data[next0];
  assign e1 = data[next1];
  assign ready0 = valid[next0] & done[next0];
  assign ready1 = valid[next1] & done[next1];
  assign head_valid = valid[next0];

  // instruction limit, counted over retired instructions and EXIT
  assign over0 = (retired >= {1'b0, limit});
  assign over1 = (retired + 17'd1 >= {1'b0, limit});

  assign plain0 = ~e0.exit & (status[next0] == DONE_OK) & ~over0;
  assign plain1 = ~e1.exit & (status[next1] == DONE_OK) & ~over1;

  // The slot after a mispredicted branch is never retired with it.
  assign retire0 = ready0 & plain0 & ~block;
  assign retire1 = retire0 & ready1 & plain1 & ~(mispredict & (next0 == mispredict_cb));
  assign retire_count = {1'b0, retire0} + {1'b0, retire1};

  // end and replay
  always_comb begin
    end_go = 1'b0;
    replay_go = 1'b0;
    end_cause = END_EXIT;
    if (ready0 && !block) begin
      if (over0) begin
        end_go = end_ok;
        end_cause = END_OTHER_FAULT;
      end else if (status[next0] == DONE_REPLAY) begin
        replay_go = 1'b1;
      end else if (status[next0] == DONE_WINDOW_FAULT) begin
        end_go = end_ok;
        end_cause = END_WINDOW_FAULT;
      end else if (status[next0] == DONE_ACCESS_FAULT) begin
        end_go = end_ok;
        end_cause = END_OTHER_FAULT;
      end else if (e0.exit) begin
        end_go = end_ok;
      end
    end
  end

  assign replay_pc = e0.pc;

  // retirement outputs
  assign commit_valid = {retire1, retire0};
  assign commit_cb[0] = next0;
  assign commit_cb[1] = next1;
  assign cmap_write = {retire1 & e1.wr, retire0 & e0.wr};
  assign cmap_reg[0] = e0.reg_d;
  assign cmap_reg[1] = e1.reg_d;
  assign cmap_tag[0] = e0.tag_d;
  assign cmap_tag[1] = e1.tag_d;

  // squash
  always_comb begin
    for (int i = 0; i < CB_ENTRIES; i++) begin
      if (head <= mispredict_cb) begin
        keep[i] = (CB_W'(i) >= head) && (CB_W'(i) <= mispredict_cb);
      end else begin
        keep[i] = (CB_W'(i) >= head) || (CB_W'(i) <= mispredict_cb);
      end
    end
  end

  assign kill_mask = flush ? valid : mispredict ? (valid & ~keep) : '0;
  assign kept = ((mispredict_cb >= head) ? (mispredict_cb - head) : (mispredict_cb + CB_W'(CB_ENTRIES) - head)) + CB_W'(1);

  // registers to free
  always_comb begin
    free_set = '0;
    if (retire0 && e0.wr) free_set[e0.tag_old] = 1'b1;
    if (retire1 && e1.wr) free_set[e1.tag_old] = 1'b1;
    for (int i = 0; i < CB_ENTRIES; i++) begin
      if (kill_mask[i] && data[i].wr) free_set[data[i].tag_d] = 1'b1;
    end
  end

  // pointers
  assign alloc_count = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};
  assign free_count = CB_W'(CB_ENTRIES) - count;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= step(head, retire_count);
      if (mispredict) begin
        tail <= step(mispredict_cb, 2'd1);
        count <= kept - CB_W'(retire_count);
      end else begin
        tail <= step(tail, alloc_count);
        count <= count + CB_W'(alloc_count) - CB_W'(retire_count);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      retired <= '0;
    end else if (retired != '1) begin
      retired <= retired + 17'(retire_count);
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      done <= '0;
      for (int i = 0; i < CB_ENTRIES; i++) begin
        status[i] <= DONE_OK;
        data[i] <= '0;
      end
    end else if (flush) begin
      valid <= '0;
    end else begin
      if (mispredict) valid <= valid & keep;
      if (retire0) valid[next0] <= 1'b0;
      if (retire1) valid[next1] <= 1'b0;

      if (alu0_done) done[alu0_cb] <= 1'b1;
      if (alu1_done) begin
        done[alu1_cb] <= 1'b1;
        if (alu1_fault) status[alu1_cb] <= DONE_ACCESS_FAULT;
      end
      if (muldiv_done) done[muldiv_cb] <= 1'b1;
      if (lsu_done) begin
        done[lsu_cb] <= 1'b1;
        status[lsu_cb] <= lsu_status;
      end

      for (int s = 0; s < 2; s++) begin
        if (entry_valid[s]) begin
          logic [CB_W-1:0] index;
          index = (s == 0) ? tail : step(tail, 2'd1);
          valid[index] <= 1'b1;
          done[index] <= entry[s].done;
          status[index] <= entry[s].fault ? DONE_ACCESS_FAULT : DONE_OK;
          data[index] <= entry[s];
        end
      end
    end
  end

endmodule
