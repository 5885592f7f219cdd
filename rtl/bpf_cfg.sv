// AXI4-Lite slave with the program loader and the configuration-domain
// registers. A write waits for both its address and its data, a read for its
// address, and one access at a time is decoded: ID, LOAD_STATUS and unmapped
// addresses answer here, core registers and program halves go through the
// crossing, or get SLVERR while the core is in reset. The loader checks a
// lower program half on arrival and holds it, and the matching upper half
// sends the whole instruction to the core.
module bpf_cfg
  import bpf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic core_in_reset,

  // AXI4-Lite write address
  input  logic [15:0] cfg_awaddr,
  input  logic cfg_awvalid,
  output logic cfg_awready,

  // AXI4-Lite write data
  input  logic [31:0] cfg_wdata,
  input  logic [3:0] cfg_wstrb,
  input  logic cfg_wvalid,
  output logic cfg_wready,

  // AXI4-Lite write response
  output logic [1:0] cfg_bresp,
  output logic cfg_bvalid,
  input  logic cfg_bready,

  // AXI4-Lite read address
  input  logic [15:0] cfg_araddr,
  input  logic cfg_arvalid,
  output logic cfg_arready,

  // AXI4-Lite read data
  output logic [31:0] cfg_rdata,
  output logic [1:0] cfg_rresp,
  output logic cfg_rvalid,
  input  logic cfg_rready,

  // core access through bpf_xfer_cfg
  output logic access_start,
  output logic access_write,
  output logic [15:0] access_addr,
  output logic [63:0] access_wdata,
  input  logic access_done,
  input  logic [31:0] access_rdata,
  input  logic access_slverr
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // registers in the core domain, program window included
  function automatic logic core_register(input logic [13:0] word);
    core_register = word[13:12] == 2'b01
        || word == REG_CTRL[15:2]
        || word == REG_STATUS[15:2]
        || word == REG_MAX_OFFSET[15:2]
        || word == REG_INSN_LIMIT[15:2]
        || (word >= REG_COUNTER_FIRST[15:2] && word <= REG_COUNTER_LAST[15:2]);
  endfunction

  // Lower half check, by opcode class. A helper call (0x85, source 0) passes
  // here because only its immediate tells a tail call from another helper,
  // so it is rejected when the upper half arrives.
  function automatic logic [3:0] lower_half_code(input logic [31:0] lower);
    logic [7:0] opcode;
    logic [3:0] operation;
    logic register_source;
    logic [3:0] source;
    logic [15:0] offset;
    logic [3:0] code;
    opcode = lower[7:0];
    operation = opcode[7:4];
    register_source = opcode[3];
    source = lower[15:12];
    offset = lower[31:16];
    code = LOAD_BAD_OPCODE;

    case (opcode[2:0])
      3'd0: begin
        case (opcode)
          8'h00, 8'h20, 8'h28, 8'h30, 8'h40, 8'h48, 8'h50: code = 4'd0;
          8'h18: code = (source == 4'd0) ? 4'd0 : LOAD_BAD_IMM64;
          default: code = LOAD_BAD_OPCODE;
        endcase
      end

      3'd1: begin
        case (opcode)
          8'h61, 8'h69, 8'h71, 8'h79, 8'h81, 8'h89, 8'h91: code = 4'd0;
          default: code = LOAD_BAD_OPCODE;
        endcase
      end

      3'd2: begin
        case (opcode)
          8'h62, 8'h6A, 8'h72, 8'h7A: code = 4'd0;
          default: code = LOAD_BAD_OPCODE;
        endcase
      end

      // Byte and half-word atomics load, because the memory pipe ends the
      // program on them with an access fault.
      3'd3: begin
        case (opcode)
          8'h63, 8'h6B, 8'h73, 8'h7B, 8'hC3, 8'hCB, 8'hD3, 8'hDB: code = 4'd0;
          default: code = LOAD_BAD_OPCODE;
        endcase
      end

      3'd4, 3'd7: begin
        case (operation)
          4'h0, 4'h1, 4'h2, 4'h4, 4'h5, 4'h6, 4'h7, 4'hA, 4'hC: code = 4'd0;
          4'h3, 4'h9: code = (offset <= 16'd1) ? 4'd0 : LOAD_BAD_OPCODE;
          4'h8: code = register_source ? LOAD_BAD_OPCODE : 4'd0;
          4'hB: begin
            if (!register_source) begin
              code = (offset == 16'd0) ? 4'd0 : LOAD_BAD_OPCODE;
            end else if (offset == 16'd0 || offset == 16'd8 || offset == 16'd16) begin
              code = 4'd0;
            end else if (offset == 16'd32 && opcode[2:0] == 3'd7) begin
              code = 4'd0;
            end
          end
          4'hD: code = (opcode == 8'hDF) ? LOAD_BAD_OPCODE : 4'd0;
          default: code = LOAD_BAD_OPCODE;
        endcase
      end

      3'd5: begin
        case (operation)
          4'h0, 4'h9: code = register_source ? LOAD_BAD_OPCODE : 4'd0;
          4'h1, 4'h2, 4'h3, 4'h4, 4'h5, 4'h6, 4'h7, 4'hA, 4'hB, 4'hC, 4'hD: code = 4'd0;
          4'h8: begin
            if (register_source) begin
              code = LOAD_OTHER_CALL;
            end else if (source == 4'd0) begin
              code = 4'd0;
            end else if (source == 4'd1) begin
              code = LOAD_LOCAL_CALL;
            end else begin
              code = LOAD_OTHER_CALL;
            end
          end
          default: code = LOAD_BAD_OPCODE;
        endcase
      end

      3'd6: begin
        case (operation)
          4'h0: code = register_source ? LOAD_BAD_OPCODE : 4'd0;
          4'h1, 4'h2, 4'h3, 4'h4, 4'h5, 4'h6, 4'h7, 4'hA, 4'hB, 4'hC, 4'hD: code = 4'd0;
          default: code = LOAD_BAD_OPCODE;
        endcase
      end

      default: code = LOAD_BAD_OPCODE;
    endcase

    lower_half_code = code;
  endfunction

  // upper half check for opcodes whose operation sits in the immediate
  function automatic logic [3:0] upper_half_code(input logic [7:0] opcode, input logic [31:0] immediate);
    logic [3:0] code;
    code = 4'd0;

    case (opcode)
      8'h85: code = (immediate == 32'd12) ? LOAD_TAIL_CALL : LOAD_HELPER_CALL;

      8'hC3, 8'hCB, 8'hD3, 8'hDB: begin
        case (immediate)
          32'h00, 32'h01, 32'h40, 32'h41, 32'h50, 32'h51, 32'hA0, 32'hA1, 32'hE1, 32'hF1: code = 4'd0;
          default: code = LOAD_BAD_OPCODE;
        endcase
      end

      8'hD4, 8'hDC, 8'hD7: begin
        case (immediate)
          32'd16, 32'd32, 32'd64: code = 4'd0;
          default: code = LOAD_BAD_OPCODE;
        endcase
      end

      default: code = 4'd0;
    endcase

    upper_half_code = code;
  endfunction

  // Handshake outputs are also gated by the reset, because the flops behind
  // them clear only at the edge after the synchronizer output falls.
  logic aw_ready;
  logic w_ready;
  logic ar_ready;
  logic b_valid;
  logic r_valid;

  assign cfg_awready = aw_ready & rst_n;
  assign cfg_wready = w_ready & rst_n;
  assign cfg_arready = ar_ready & rst_n;
  assign cfg_bvalid = b_valid & rst_n;
  assign cfg_rvalid = r_valid & rst_n;

  // held write address and data
  logic aw_held;
  logic w_held;
  logic [15:0] write_addr;
  logic [31:0] write_data;
  logic [3:0] write_strobe;

  // held read address
  logic ar_held;
  logic [15:0] read_addr;

  // accesses in the crossing
  logic write_busy;
  logic read_busy;
  logic prefer_read;

  // loader
  logic held_valid;
  logic [10:0] held_index;
  logic [31:0] held_lower;
  logic [3:0] load_code;
  logic [10:0] load_index;

  // handshakes
  logic aw_take;
  logic w_take;
  logic ar_take;
  logic write_finish;
  logic read_finish;

  assign aw_take = cfg_awvalid & cfg_awready;
  assign w_take = cfg_wvalid & cfg_wready;
  assign ar_take = cfg_arvalid & cfg_arready;
  assign write_finish = cfg_bvalid & cfg_bready;
  assign read_finish = cfg_rvalid & cfg_rready;

  // choice of the next access
  logic write_waiting;
  logic read_waiting;
  logic run_write;
  logic run_read;

  assign write_waiting = aw_held & w_held & ~b_valid & ~write_busy;
  assign read_waiting = ar_held & ~r_valid & ~read_busy;
  assign run_write = write_waiting & ~read_busy & (~read_waiting | ~prefer_read);
  assign run_read = read_waiting & ~write_busy & ~run_write;

  // write decode
  logic write_core;
  logic write_program;
  logic write_upper;
  logic [10:0] write_index;
  logic [3:0] write_lower_code;
  logic [3:0] write_upper_code;
  logic held_match;

  assign write_core = core_register(write_addr[15:2]);
  assign write_program = write_addr[15:14] == 2'b01;
  assign write_upper = write_addr[2];
  assign write_index = write_addr[13:3];
  assign write_lower_code = lower_half_code(write_data);
  assign write_upper_code = upper_half_code(held_lower[7:0], write_data);
  assign held_match = held_valid && held_index == write_index;

  // write outcome
  logic write_local;
  logic write_error;
  logic [3:0] write_reject;

  always_comb begin
    write_local = 1'b1;
    write_error = 1'b0;
    write_reject = 4'd0;

    if (write_strobe != 4'hF) begin
      write_error = 1'b1;
    end else if (!write_core) begin
      write_error = 1'b0;
    end else if (core_in_reset) begin
      write_error = 1'b1;
    end else if (write_program && !write_upper && write_lower_code != 4'd0) begin
      write_error = 1'b1;
      write_reject = write_lower_code;
    end else if (write_program && write_upper && !held_match) begin
      write_error = 1'b1;
      write_reject = LOAD_NO_LOWER;
    end else if (write_program && write_upper && write_upper_code != 4'd0) begin
      write_error = 1'b1;
      write_reject = write_upper_code;
    end else begin
      write_local = 1'b0;
    end
  end

  // read decode
  logic read_id;
  logic read_load_status;
  logic read_core;

  assign read_id = read_addr[15:2] == REG_ID[15:2];
  assign read_load_status = read_addr[15:2] == REG_LOAD_STATUS[15:2];
  assign read_core = core_register(read_addr[15:2]);

  // AXI4-Lite channels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_ready <= 1'b0;
      w_ready <= 1'b0;
      ar_ready <= 1'b0;
      b_valid <= 1'b0;
      cfg_bresp <= RESP_OKAY;
      r_valid <= 1'b0;
      cfg_rresp <= RESP_OKAY;
      cfg_rdata <= '0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      write_busy <= 1'b0;
      read_busy <= 1'b0;
      prefer_read <= 1'b0;
    end else begin
      // address and data capture
      if (aw_take) begin
        aw_held <= 1'b1;
      end
      if (w_take) begin
        w_held <= 1'b1;
      end
      if (ar_take) begin
        ar_held <= 1'b1;
      end

      aw_ready <= ~(aw_held | aw_take) | write_finish;
      w_ready <= ~(w_held | w_take) | write_finish;
      ar_ready <= ~(ar_held | ar_take) | read_finish;

      // responses taken
      if (write_finish) begin
        b_valid <= 1'b0;
        aw_held <= 1'b0;
        w_held <= 1'b0;
      end
      if (read_finish) begin
        r_valid <= 1'b0;
        ar_held <= 1'b0;
      end

      // write answered here or sent across
      if (run_write) begin
        prefer_read <= 1'b1;
        if (write_local) begin
          b_valid <= 1'b1;
          cfg_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
        end else begin
          write_busy <= 1'b1;
        end
      end

      // read answered here or sent across
      if (run_read) begin
        prefer_read <= 1'b0;
        if (read_id) begin
          r_valid <= 1'b1;
          cfg_rresp <= RESP_OKAY;
          cfg_rdata <= BLOCK_ID;
        end else if (read_load_status) begin
          r_valid <= 1'b1;
          cfg_rresp <= RESP_OKAY;
          cfg_rdata <= {5'd0, load_index, 12'd0, load_code};
        end else if (!read_core || core_in_reset) begin
          r_valid <= 1'b1;
          cfg_rresp <= read_core ? RESP_SLVERR : RESP_OKAY;
          cfg_rdata <= '0;
        end else begin
          read_busy <= 1'b1;
        end
      end

      // crossing answers
      if (access_done && write_busy) begin
        write_busy <= 1'b0;
        b_valid <= 1'b1;
        cfg_bresp <= access_slverr ? RESP_SLVERR : RESP_OKAY;
      end
      if (access_done && read_busy) begin
        read_busy <= 1'b0;
        r_valid <= 1'b1;
        cfg_rresp <= access_slverr ? RESP_SLVERR : RESP_OKAY;
        cfg_rdata <= access_slverr ? 32'd0 : access_rdata;
      end
    end
  end

  // held address and data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_addr <= '0;
      write_data <= '0;
      write_strobe <= '0;
      read_addr <= '0;
    end else begin
      if (aw_take) begin
        write_addr <= cfg_awaddr;
      end
      if (w_take) begin
        write_data <= cfg_wdata;
        write_strobe <= cfg_wstrb;
      end
      if (ar_take) begin
        read_addr <= cfg_araddr;
      end
    end
  end

  // Crossing start. The payload comes straight from the held address and
  // data, which stay put until the response, and bpf_xfer_cfg copies it with
  // the start pulse.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_start <= 1'b0;
      access_write <= 1'b0;
    end else begin
      access_start <= (run_write && !write_local) || (run_read && read_core && !core_in_reset);
      if (run_write) begin
        access_write <= 1'b1;
      end else if (run_read) begin
        access_write <= 1'b0;
      end
    end
  end

  assign access_addr = access_write ? write_addr : read_addr;
  assign access_wdata = (write_program && write_upper) ? {write_data, held_lower} : {32'd0, write_data};

  // Loader state. A lower half is held only once the core has accepted it,
  // and the hold is released only when the core has taken the instruction.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_index <= '0;
      held_lower <= '0;
      load_code <= '0;
      load_index <= '0;
    end else begin
      if (run_read && read_load_status) begin
        load_code <= '0;
        load_index <= '0;
      end

      if (run_write && write_reject != 4'd0) begin
        load_code <= write_reject;
        load_index <= write_index;
      end

      if (access_done && write_busy && !access_slverr && write_program) begin
        held_valid <= ~write_upper;
        if (!write_upper) begin
          held_index <= write_index;
          held_lower <= write_data;
        end
      end
    end
  end

endmodule
