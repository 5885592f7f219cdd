// Load/store pipe of the memory unit.
// X adds the offset to the base, starts the macro reads from the low address
// bits and hands stores to the store buffer. M1 decodes the space from the
// registered address, checks the packet window and alignment, picks the two
// words that hold the access and checks the map tag, and M2 drives the aligned
// result and the completion status. A serial map load waits
// in M1 for its refills and for the second line of a line-crossing load, and
// an atomic computes its new value in M2 and enters the store buffer there.
module bpf_lsu
  import bpf_pkg::*;
#(
  parameter int PTAG_W = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // pipe side
  input  logic                   lsu_valid_x,
  input  logic [CB_W-1:0]        lsu_cb_x,
  input  logic [PTAG_W-1:0]      lsu_dst_x,
  input  logic                   lsu_wr_x,
  input  logic                   lsu_serial_x,
  input  logic [7:0]             lsu_opcode_x,
  input  logic [15:0]            lsu_off_x,
  input  logic [31:0]            lsu_imm_x,
  input  logic [63:0]            lsu_base_x,
  input  logic [63:0]            lsu_data_x,
  input  logic [63:0]            lsu_cmp_x,
  output logic                   lsu_res_valid,
  output logic [PTAG_W-1:0]      lsu_res_tag,
  output logic [63:0]            lsu_res_data,
  output logic                   lsu_done_valid,
  output logic [CB_W-1:0]        lsu_done_cb,
  output done_status_t           lsu_done_status,
  input  logic [CB_ENTRIES-1:0]  kill_mask,
  input  logic [CB_W-1:0]        oldest_cb,
  input  logic                   oldest_valid,

  // current packet
  input  logic [11:0]            window,
  input  logic [1:0]             slot,
  input  logic [11:0]            packet_length,
  input  logic [15:0]            packet_protocol,

  // packet slot reads
  output logic                   packet_read,
  output logic [6:0]             packet_even_row,
  output logic [6:0]             packet_odd_row,
  input  logic [63:0]            packet_even_data,
  input  logic [63:0]            packet_odd_data,

  // stack and store buffer
  output logic                   stack_read,
  output logic [5:0]             stack_row,
  input  logic [63:0]            stack_data,
  output logic                   stack_insert,
  output logic                   stack_void,
  output logic [CB_W-1:0]        stack_void_cb,
  output logic [CB_W-1:0]        stack_insert_cb,
  output logic [5:0]             stack_insert_row,
  output logic [63:0]            stack_insert_data,
  output logic [7:0]             stack_insert_mask,
  output logic                   store_in_x,

  // map cache
  output logic                   map_read,
  output logic [7:0]             map_read_index,
  input  logic [3:0][63:0]       map_data,
  output logic [MAP_TAG_W+7:0]   map_probe_line,
  input  logic                   map_probe_hit,
  input  logic                   map_writing,
  output logic                   refill_start,
  input  logic                   refill_busy,
  input  logic                   refill_done
);

  typedef enum logic [1:0] {
    SPACE_CONTEXT = 2'd0,
    SPACE_PACKET = 2'd1,
    SPACE_STACK = 2'd2,
    SPACE_MAP = 2'd3
  } space_t;

  typedef enum logic [1:0] {
    KIND_LOAD = 2'd0,
    KIND_STORE = 2'd1,
    KIND_ATOMIC = 2'd2,
    KIND_OTHER = 2'd3
  } kind_t;

  // steps of a serial map load in M1
  typedef enum logic [1:0] {
    STEP_PROBE = 2'd0,
    STEP_START = 2'd1,
    STEP_WAIT = 2'd2,
    STEP_READ = 2'd3
  } step_t;

  // X: decode
  logic [2:0]              x_class;
  logic [2:0]              x_mode;
  logic [1:0]              x_size;
  logic                    x_packet_load;
  logic                    x_memory_load;
  logic                    x_store;
  logic                    x_atomic;
  logic                    x_atomic_op_ok;
  logic                    x_accept;

  // X: address and checks
  logic [63:0]             x_offset;
  logic [MAP_TAG_W+13:0]   x_low_sum;
  logic [63:MAP_TAG_W+13]  x_upper_sum;
  logic [63:MAP_TAG_W+13]  x_upper_carry;
  logic [MAP_TAG_W+12:0]   x_address;
  logic [3:0]              x_bytes;
  logic [5:0]              x_line_end;
  logic                    x_line_cross;
  kind_t                   x_kind;
  logic [7:0]              x_byte_mask;
  logic [63:0]             x_store_data;

  // M1
  logic                    m1_valid;
  logic [CB_W-1:0]         m1_cb;
  logic [PTAG_W-1:0]       m1_tag;
  logic                    m1_wr;
  logic                    m1_serial;
  kind_t                   m1_kind;
  logic                    m1_atomic_op_ok;
  logic                    m1_zero_nocarry;
  logic                    m1_zero_carry;
  logic                    m1_map_nocarry;
  logic                    m1_map_carry;
  logic                    m1_carry;
  logic [1:0]              m1_size;
  logic                    m1_sign;
  logic                    m1_swap;
  logic [2:0]              m1_byte;
  logic [1:0]              m1_word;
  logic [MAP_TAG_W+7:0]    m1_line;
  logic                    m1_cross;
  logic                    m1_phase2;
  logic                    m1_probe_ok;
  step_t                   m1_step;
  logic [3:0]              m1_atomic_op;
  logic [MAP_TAG_W+12:0]   m1_address;
  logic [3:0]              m1_bytes;
  logic [2:0]              m1_low_mask;
  logic                    m1_aligned;
  logic [11:0]             m1_packet_end;
  logic                    m1_in_window;
  logic                    m1_upper_zero;
  logic                    m1_context;
  logic                    m1_packet_offset;
  logic                    m1_packet;
  logic                    m1_stack;
  logic                    m1_map;
  logic                    m1_map_top;
  space_t                  m1_space;
  done_status_t            m1_status;
  logic                    m1_kill;
  logic                    m1_map_serial;
  logic                    m1_hit;
  logic                    m1_advance;
  done_status_t            m1_status_out;
  logic [63:0]             crossing_low;
  logic [63:0]             context_word;
  logic [63:0]             low_word;
  logic [63:0]             high_word;

  // M2
  logic                    m2_valid;
  logic [CB_W-1:0]         m2_cb;
  logic [PTAG_W-1:0]       m2_tag;
  logic                    m2_wr;
  kind_t                   m2_kind;
  done_status_t            m2_status;
  logic [1:0]              m2_size;
  logic                    m2_lane;
  logic [5:0]              m2_row;
  logic [3:0]              m2_atomic_op;
  logic [63:0]             atomic_source;
  logic [63:0]             atomic_compare;
  logic [63:0]             atomic_new;
  logic [63:0]             atomic_value;
  logic                    atomic_match;
  logic                    atomic_insert;
  logic [63:0]             result;

  // opcode
  assign x_class = lsu_opcode_x[2:0];
  assign x_mode = lsu_opcode_x[7:5];
  assign x_size = {lsu_opcode_x[4] ~^ lsu_opcode_x[3], lsu_opcode_x[3]};
  assign x_packet_load = x_class == 3'd0 && (x_mode == 3'd1 || x_mode == 3'd2);
  assign x_memory_load = x_class == 3'd1 && (x_mode == 3'd3 || x_mode == 3'd4);
  assign x_store = (x_class == 3'd2 || x_class == 3'd3) && x_mode == 3'd3;
  assign x_atomic = x_class == 3'd3 && x_mode == 3'd6;

  always_comb begin
    unique case (lsu_imm_x[7:0])
      8'h00, 8'h01, 8'h40, 8'h41, 8'h50, 8'h51, 8'hA0, 8'hA1, 8'hE1, 8'hF1: x_atomic_op_ok = 1'b1;
      default: x_atomic_op_ok = 1'b0;
    endcase
  end

  assign x_accept = lsu_valid_x & !kill_mask[lsu_cb_x];

  // effective address
  assign x_offset = x_packet_load ? {{32{lsu_imm_x[31]}}, lsu_imm_x} : {{48{lsu_off_x[15]}}, lsu_off_x};
  // Only bits 46 to 0 are added in X. The upper bits are finished in M1 from
  // the carry, because they only feed the space decode there.
  assign x_low_sum = {1'b0, lsu_base_x[MAP_TAG_W+12:0]} + {1'b0, x_offset[MAP_TAG_W+12:0]};
  assign x_address = x_low_sum[MAP_TAG_W+12:0];

  // The upper bits are formed for both values of the low carry, so M1 only picks one of the space flags.
  assign x_upper_sum = lsu_base_x[63:MAP_TAG_W+13] + {(64 - MAP_TAG_W - 13){x_offset[63]}};
  assign x_upper_carry = x_upper_sum + 1'b1;

  // size and line crossing
  assign x_bytes = 4'd1 << x_size;
  assign x_line_end = {1'b0, x_address[4:0]} + 6'(x_bytes);
  assign x_line_cross = x_line_end > 6'd32;

  always_comb begin
    if (x_store) begin
      x_kind = KIND_STORE;
    end else if (x_atomic) begin
      x_kind = KIND_ATOMIC;
    end else if (x_packet_load || x_memory_load) begin
      x_kind = KIND_LOAD;
    end else begin
      x_kind = KIND_OTHER;
    end
  end

  // macro reads, started for every load before the space is known
  assign packet_read = lsu_valid_x & (x_packet_load | x_memory_load);
  assign packet_odd_row = x_address[10:4];
  assign packet_even_row = x_address[10:4] + 7'(x_address[3]);

  assign stack_read = lsu_valid_x & (x_memory_load | x_atomic);
  assign stack_row = x_address[8:3];

  assign map_read = (lsu_valid_x & x_memory_load) | (m1_valid & m1_step == STEP_READ);
  assign map_read_index = (m1_valid && m1_step == STEP_READ) ? m1_line[7:0] : x_address[12:5];

  // stores into the store buffer
  always_comb begin
    unique case (x_size)
      2'd0: x_byte_mask = 8'h01;
      2'd1: x_byte_mask = 8'h03;
      2'd2: x_byte_mask = 8'h0F;
      default: x_byte_mask = 8'hFF;
    endcase
    unique case (x_size)
      2'd0: x_store_data = {8{lsu_data_x[7:0]}};
      2'd1: x_store_data = {4{lsu_data_x[15:0]}};
      2'd2: x_store_data = {2{lsu_data_x[31:0]}};
      default: x_store_data = lsu_data_x;
    endcase
  end

  assign store_in_x = lsu_valid_x & x_store;
  // A store enters the buffer before its checks are done, and M1 voids it if
  // it faults. Only loads younger than the faulting store can see its bytes,
  // and they are squashed when the fault commits.
  assign stack_insert = (x_accept && x_store) | atomic_insert;
  assign stack_void = m1_valid && m1_kind == KIND_STORE && m1_status != DONE_OK;
  assign stack_void_cb = m1_cb;
  assign stack_insert_cb = atomic_insert ? m2_cb : lsu_cb_x;
  assign stack_insert_row = atomic_insert ? m2_row : x_address[8:3];
  assign stack_insert_data = atomic_insert ? atomic_value : x_store_data;

  always_comb begin
    if (atomic_insert) begin
      if (m2_size == 2'd3) begin
        stack_insert_mask = 8'hFF;
      end else begin
        stack_insert_mask = m2_lane ? 8'hF0 : 8'h0F;
      end
    end else begin
      stack_insert_mask = x_byte_mask << x_address[2:0];
    end
  end

  // atomic operands stay until the atomic leaves M2
  always_ff @(posedge clk) begin
    if (lsu_valid_x && x_atomic) begin
      atomic_source <= lsu_data_x;
      atomic_compare <= lsu_cmp_x;
    end
  end

  // X to M1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= x_accept | (m1_valid & !m1_kill & !m1_advance);
    end
  end

  always_ff @(posedge clk) begin
    if (x_accept) begin
      m1_cb <= lsu_cb_x;
      m1_tag <= lsu_dst_x;
      m1_wr <= lsu_wr_x;
      m1_serial <= lsu_serial_x;
      m1_kind <= x_kind;
      m1_atomic_op_ok <= x_atomic_op_ok;
      m1_carry <= x_low_sum[MAP_TAG_W+13];
      m1_zero_nocarry <= x_upper_sum == '0;
      m1_zero_carry <= x_upper_carry == '0;
      m1_map_nocarry <= x_upper_sum == MAP_SPACE_TAG;
      m1_map_carry <= x_upper_carry == MAP_SPACE_TAG;
      m1_size <= x_size;
      m1_sign <= x_memory_load && x_mode == 3'd4;
      m1_swap <= x_packet_load;
      m1_byte <= x_address[2:0];
      m1_word <= x_address[4:3];
      m1_line <= x_address[46:5];
      m1_cross <= x_line_cross;
      m1_atomic_op <= lsu_imm_x[7:4];
      m1_phase2 <= 1'b0;
      m1_probe_ok <= !map_writing;
      m1_step <= STEP_PROBE;
    end else begin
      unique case (m1_step)
        STEP_PROBE: begin
          if (m1_map_serial) begin
            if (!m1_probe_ok) begin
              m1_step <= STEP_READ;
            end else if (!map_probe_hit) begin
              m1_step <= STEP_START;
            end else if (m1_cross && !m1_phase2) begin
              m1_step <= STEP_READ;
              m1_phase2 <= 1'b1;
              m1_line <= m1_line + 1'b1;
            end
          end
        end
        STEP_START: begin
          if (refill_start) begin
            m1_step <= STEP_WAIT;
          end
        end
        STEP_WAIT: begin
          if (refill_done) begin
            m1_step <= STEP_READ;
          end
        end
        default: begin
          m1_step <= STEP_PROBE;
          m1_probe_ok <= !map_writing;
        end
      endcase
    end
  end

  // M1: space and checks
  assign m1_address = {m1_line, m1_word, m1_byte};
  assign m1_bytes = 4'd1 << m1_size;
  assign m1_low_mask = {m1_size == 2'd3, m1_size[1], m1_size != 2'd0};
  assign m1_aligned = (m1_byte & m1_low_mask) == 3'd0;
  assign m1_packet_end = {1'b0, m1_address[10:0]} + 12'(m1_bytes);
  assign m1_in_window = m1_packet_end <= window;
  assign m1_upper_zero = (m1_carry ? m1_zero_carry : m1_zero_nocarry) && m1_address[MAP_TAG_W+12:18] == '0;
  assign m1_context = m1_upper_zero && m1_address[17:8] == 10'h010 && m1_address[7:6] != 2'b11;
  assign m1_packet_offset = m1_upper_zero && m1_address[17:11] == 7'h00;
  assign m1_packet = m1_upper_zero && m1_address[17:11] == 7'h20;
  assign m1_stack = m1_upper_zero && m1_address[17:9] == 9'h100;
  assign m1_map = m1_carry ? m1_map_carry : m1_map_nocarry;
  assign m1_map_top = (&m1_line) && m1_cross;

  always_comb begin
    m1_space = SPACE_STACK;
    m1_status = DONE_ACCESS_FAULT;
    unique case (m1_kind)
      KIND_LOAD: begin
        if (m1_swap) begin
          m1_space = SPACE_PACKET;
          if (m1_size == 2'd3) begin
            m1_status = DONE_ACCESS_FAULT;
          end else if (m1_packet_offset && m1_in_window) begin
            m1_status = DONE_OK;
          end else begin
            m1_status = DONE_WINDOW_FAULT;
          end
        end else if (m1_context) begin
          m1_space = SPACE_CONTEXT;
          m1_status = m1_aligned ? DONE_OK : DONE_ACCESS_FAULT;
        end else if (m1_packet) begin
          m1_space = SPACE_PACKET;
          m1_status = m1_in_window ? DONE_OK : DONE_WINDOW_FAULT;
        end else if (m1_stack) begin
          m1_status = m1_aligned ? DONE_OK : DONE_ACCESS_FAULT;
        end else if (m1_map) begin
          m1_space = SPACE_MAP;
          if (m1_map_top) begin
            m1_status = DONE_ACCESS_FAULT;
          end else if (m1_cross && !m1_serial) begin
            m1_status = DONE_REPLAY;
          end else begin
            m1_status = DONE_OK;
          end
        end
      end
      KIND_STORE: begin
        m1_status = (m1_stack && m1_aligned) ? DONE_OK : DONE_ACCESS_FAULT;
      end
      KIND_ATOMIC: begin
        if (!(m1_stack && m1_aligned && m1_size[1] && m1_atomic_op_ok)) begin
          m1_status = DONE_ACCESS_FAULT;
        end else if (!m1_serial) begin
          m1_status = DONE_REPLAY;
        end else begin
          m1_status = DONE_OK;
        end
      end
      default: begin
        m1_status = DONE_ACCESS_FAULT;
      end
    endcase
  end

  // M1: map probe and serial steps
  assign m1_kill = kill_mask[m1_cb];
  assign m1_map_serial = m1_valid && m1_serial && m1_kind == KIND_LOAD && m1_space == SPACE_MAP
                      && m1_status == DONE_OK;
  assign m1_hit = m1_probe_ok & map_probe_hit;
  assign m1_advance = m1_valid && !m1_kill
                   && (!m1_map_serial || (m1_step == STEP_PROBE && m1_hit && (!m1_cross || m1_phase2)));
  assign map_probe_line = m1_line;

  // Only the oldest instruction may reach the map port.
  assign refill_start = m1_map_serial && m1_step == STEP_START && !refill_busy
                     && oldest_valid && oldest_cb == m1_cb;

  always_ff @(posedge clk) begin
    if (m1_map_serial && m1_step == STEP_PROBE && m1_hit && m1_cross && !m1_phase2) begin
      crossing_low <= map_data[3];
    end
  end

  always_comb begin
    m1_status_out = m1_status;
    if (m1_status == DONE_OK && m1_kind == KIND_LOAD && m1_space == SPACE_MAP && !m1_hit) begin
      m1_status_out = DONE_REPLAY;
    end
  end

  // M1: context fields
  always_comb begin
    unique case ({m1_line[2:0], m1_word})
      5'd0: context_word = {52'h0, packet_length};
      5'd1: context_word = {30'h0, slot, 32'h0};
      5'd2: context_word = {48'h0, packet_protocol};
      5'd9: context_word = {PKT_BASE[31:0], 32'h0};
      5'd10: context_word = {32'h0, PKT_BASE[31:0] | {20'h0, packet_length}};
      default: context_word = 64'h0;
    endcase
  end

  // M1: word pair
  always_comb begin
    unique case (m1_space)
      SPACE_CONTEXT: low_word = context_word;
      SPACE_PACKET: low_word = m1_word[0] ? packet_odd_data : packet_even_data;
      SPACE_STACK: low_word = stack_data;
      default: low_word = m1_phase2 ? crossing_low : map_data[m1_word];
    endcase
    if (m1_space == SPACE_MAP) begin
      high_word = map_data[m1_word + 2'd1];
    end else begin
      high_word = m1_word[0] ? packet_even_data : packet_odd_data;
    end
  end

  bpf_aligner u_aligner (
    .clk         (clk),
    .low_word    (low_word),
    .high_word   (high_word),
    .byte_offset (m1_byte),
    .size_log2   (m1_size),
    .sign_extend (m1_sign),
    .byte_swap   (m1_swap),
    .result      (result)
  );

  // M1 to M2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m2_valid <= 1'b0;
    end else begin
      m2_valid <= m1_advance;
    end
  end

  always_ff @(posedge clk) begin
    m2_cb <= m1_cb;
    m2_tag <= m1_tag;
    m2_wr <= m1_wr;
    m2_kind <= m1_kind;
    m2_status <= m1_status_out;
    m2_size <= m1_size;
    m2_lane <= m1_byte[2];
    m2_row <= {m1_line[3:0], m1_word};
    m2_atomic_op <= m1_atomic_op;
  end

  // M2: result and completion
  assign lsu_res_valid = m2_valid & m2_wr;
  assign lsu_res_tag = m2_tag;
  assign lsu_res_data = result;
  assign lsu_done_valid = m2_valid;
  assign lsu_done_cb = m2_cb;
  assign lsu_done_status = m2_status;

  // M2: atomic update, on the zero-extended old value
  assign atomic_match = (m2_size == 2'd3) ? result == atomic_compare
                                          : result[31:0] == atomic_compare[31:0];

  always_comb begin
    unique case (m2_atomic_op)
      4'h0: atomic_new = result + atomic_source;
      4'h4: atomic_new = result | atomic_source;
      4'h5: atomic_new = result & atomic_source;
      4'hA: atomic_new = result ^ atomic_source;
      4'hE: atomic_new = atomic_source;
      default: atomic_new = atomic_match ? atomic_source : result;
    endcase
    atomic_value = (m2_size == 2'd3) ? atomic_new : {2{atomic_new[31:0]}};
  end

  // The store buffer always has room here. An atomic runs as the oldest
  // instruction, so every buffered store has committed and one drains each
  // cycle, which leaves at most two entries when the atomic reaches M2.
  assign atomic_insert = m2_valid && m2_kind == KIND_ATOMIC && m2_status == DONE_OK && !kill_mask[m2_cb];

endmodule
