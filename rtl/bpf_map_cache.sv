// Direct-mapped map cache with its refill port.
// Four data banks and the tag macro are read together at one line index, and
// the hit is checked in the next cycle against the line held by the load pipe.
// A refill is started only by the load pipe for its oldest, serial load. The
// line is requested, its response is taken into a gated buffer, and the next
// cycle writes the banks, the tag and the line's valid flop together.
module bpf_map_cache
  import bpf_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // lookup: read in one cycle, hit and data in the next
  input  logic                                  read,
  input  logic [7:0]                            read_index,
  output logic [3:0][63:0]                      read_data,
  input  logic [MAP_TAG_W+7:0]                  probe_line,
  output logic                                  probe_hit,
  output logic                                  writing,

  // refill of probe_line
  input  logic                                  refill_start,
  output logic                                  refill_busy,
  output logic                                  refill_done,

  // host invalidate
  input  logic                                  invalidate_req,
  output logic                                  invalidate_done,

  // map refill port
  output logic [63:0]                           map_req_addr,
  output logic                                  map_req_valid,
  input  logic                                  map_req_ready,
  input  logic [255:0]                          map_rsp_data,
  input  logic                                  map_rsp_valid,
  output logic                                  map_rsp_ready
);

  logic [MAP_LINES-1:0]       line_valid;
  logic [MAP_TAG_W-1:0]       tag_data;
  logic                       response_taken;
  logic                       invalidate_pending;
  logic                       buffer_clock;
  logic [3:0][63:0]           refill_buffer;
  logic [7:0]                 macro_index;
  logic                       macro_enable;

  assign refill_busy = map_req_valid | map_rsp_ready | response_taken;
  assign writing = response_taken;

  // request and response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_req_valid <= 1'b0;
      map_rsp_ready <= 1'b0;
      response_taken <= 1'b0;
      refill_done <= 1'b0;
    end else begin
      map_req_valid <= (refill_start & !refill_busy) | (map_req_valid & !map_req_ready);
      map_rsp_ready <= (map_req_valid & map_req_ready) | (map_rsp_ready & !map_rsp_valid);
      response_taken <= map_rsp_ready & map_rsp_valid;
      refill_done <= response_taken;
    end
  end

  // The address register also holds the line until it is written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_req_addr <= {MAP_SPACE_TAG, 47'h0};
    end else if (refill_start && !refill_busy) begin
      map_req_addr <= {MAP_SPACE_TAG, probe_line, 5'h00};
    end
  end

  // refill buffer, clocked only while the response channel is open
  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (map_rsp_ready | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    refill_buffer <= map_rsp_data;
  end

  // valid flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_pending <= 1'b0;
      invalidate_done <= 1'b0;
    end else begin
      invalidate_pending <= invalidate_req | (invalidate_pending & refill_busy);
      invalidate_done <= invalidate_pending & !refill_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (invalidate_pending && !refill_busy)) begin
      line_valid <= '0;
    end else if (response_taken) begin
      line_valid[map_req_addr[12:5]] <= 1'b1;
    end
  end

  assign probe_hit = line_valid[probe_line[7:0]] && tag_data == probe_line[MAP_TAG_W+7:8];

  // macros
  assign macro_enable = read | response_taken;
  assign macro_index = response_taken ? map_req_addr[12:5] : read_index;

  for (genvar w = 0; w < 4; w++) begin : g_bank
    sram_map_data u_bank (
      .clk          (clk),
      .enable       (macro_enable),
      .write_enable (response_taken),
      .address      (macro_index),
      .write_data   (refill_buffer[w]),
      .read_data    (read_data[w])
    );
  end

  sram_map_tag u_tag (
    .clk          (clk),
    .enable       (macro_enable),
    .write_enable (response_taken),
    .address      (macro_index),
    .write_data   (map_req_addr[46:13]),
    .read_data    (tag_data)
  );

endmodule
