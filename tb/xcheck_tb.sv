// X check on the outputs of a bpf_core gate-level netlist after reset, run by scripts/xcheck.py
`timescale 1ns/1ps

module xcheck_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 400;
  localparam int HANDSHAKE_CYCLES = 64;

  logic clk_core = 0;
  logic clk_cfg = 0;
  logic rst_core_n = 0;
  logic rst_cfg_n = 0;

  logic [127:0] pkt_tdata = '0;
  logic [15:0] pkt_tkeep = '0;
  logic pkt_tlast = 0;
  logic pkt_tvalid = 0;
  wire pkt_tready;
  wire [63:0] verdict_data;
  wire verdict_valid;
  logic verdict_ready = 1;
  wire [63:0] map_req_addr;
  wire map_req_valid;
  logic map_req_ready = 0;
  logic [255:0] map_rsp_data = '0;
  logic map_rsp_valid = 0;
  wire map_rsp_ready;
  logic [15:0] cfg_awaddr = '0;
  logic cfg_awvalid = 0;
  wire cfg_awready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0] cfg_wstrb = '0;
  logic cfg_wvalid = 0;
  wire cfg_wready;
  wire [1:0] cfg_bresp;
  wire cfg_bvalid;
  logic cfg_bready = 1;
  logic [15:0] cfg_araddr = '0;
  logic cfg_arvalid = 0;
  wire cfg_arready;
  wire [31:0] cfg_rdata;
  wire [1:0] cfg_rresp;
  wire cfg_rvalid;
  logic cfg_rready = 1;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  bpf_core dut (.*);

  // clk_cfg is clk_core divided by two, rising edges aligned
  always begin
    #5 clk_core = ~clk_core;
    if (clk_core) clk_cfg = ~clk_cfg;
  end

  int errors;
  int faults;
  int checks;
  bit checking;

  // outputs sampled at every falling clk_core edge
  task automatic expect_known(string name, logic [63:0] value, int width);
    bit unknown = 0;
    string bits = "";
    for (int position = width - 1; position >= 0; position--) begin
      unknown |= $isunknown(value[position]);
      bits = {bits, $sformatf("%b", value[position])};
    end
    if (unknown) begin
      if (errors < 20) $display("X at %0d ns: %s = %s", $time, name, bits);
      errors++;
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      checks++;

      // control outputs, every cycle
      expect_known("pkt_tready", pkt_tready, 1);
      expect_known("verdict_valid", verdict_valid, 1);
      expect_known("map_req_valid", map_req_valid, 1);
      expect_known("map_rsp_ready", map_rsp_ready, 1);
      expect_known("cfg_awready", cfg_awready, 1);
      expect_known("cfg_wready", cfg_wready, 1);
      expect_known("cfg_bvalid", cfg_bvalid, 1);
      expect_known("cfg_arready", cfg_arready, 1);
      expect_known("cfg_rvalid", cfg_rvalid, 1);

      // data outputs while valid
      // scan_out is left out: with scan_en low it shows the last flop of each chain, which can be a data
      // register that reset leaves unknown.
      if (verdict_valid === 1'b1) expect_known("verdict_data", verdict_data, 64);
      if (map_req_valid === 1'b1) expect_known("map_req_addr", map_req_addr, 64);
      if (cfg_bvalid === 1'b1) expect_known("cfg_bresp", cfg_bresp, 2);
      if (cfg_rvalid === 1'b1) expect_known("cfg_rdata", cfg_rdata, 32);
      if (cfg_rvalid === 1'b1) expect_known("cfg_rresp", cfg_rresp, 2);
    end
  end

  // AXI4-Lite read on clk_cfg
  // Inputs change at falling clk_core edges only. A falling clk_cfg edge is a rising clk_core edge, and the
  // netlist's flops would race the bench there.
  task automatic read(logic [15:0] address, output logic [31:0] data);
    int waited = 0;
    data = 'x;
    @(negedge clk_core);
    cfg_araddr = address;
    cfg_arvalid = 1;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (cfg_arready !== 1'b1 && waited < HANDSHAKE_CYCLES);
    @(negedge clk_core);
    cfg_arvalid = 0;
    while (cfg_rvalid !== 1'b1 && waited < HANDSHAKE_CYCLES) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= HANDSHAKE_CYCLES) begin
      $display("no read response at %0d ns for address %h", $time, address);
      faults++;
      return;
    end
    data = cfg_rdata;
    @(posedge clk_cfg);
  endtask

  // one packet of three beats, 40 bytes
  task automatic send_packet();
    int waited = 0;
    for (int beat = 0; beat < 3 && waited < HANDSHAKE_CYCLES; beat++) begin
      @(negedge clk_core);
      pkt_tdata = {4{32'h1234_5678 + beat}};
      pkt_tkeep = (beat == 2) ? 16'h00ff : 16'hffff;
      pkt_tlast = (beat == 2);
      pkt_tvalid = 1;
      do begin
        @(posedge clk_core);
        waited++;
      end while (pkt_tready !== 1'b1 && waited < HANDSHAKE_CYCLES);
    end
    if (waited >= HANDSHAKE_CYCLES) begin
      $display("packet not taken at %0d ns", $time);
      faults++;
    end
    @(negedge clk_core);
    pkt_tvalid = 0;
    pkt_tlast = 0;
  endtask

  initial begin
    logic [31:0] data;

    // both resets for the longer minimum, released between edges
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1;
    rst_cfg_n = 1;
    checking = 1;

    repeat (50) @(posedge clk_core);
    read(16'h0000, data);
    if (data !== 32'h4250_4601) begin
      $display("ID read %h, expected 42504601", data);
      faults++;
    end
    send_packet();
    read(16'h0008, data);
    $display("STATUS after one packet: %h", data);
    while (checks < CHECK_CYCLES) @(posedge clk_core);

    $display("xcheck_tb: %0d cycles checked, %0d X or Z outputs, %0d protocol errors", checks, errors, faults);
    $display("xcheck_tb: %s", (errors == 0 && faults == 0 && checks >= CHECK_CYCLES) ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #20000;
    $display("xcheck_tb: FAIL, timed out after %0d cycles checked, %0d X or Z outputs", checks, errors);
    $finish;
  end

endmodule
