// Scan shift bench for the stitched bpf_core netlist, run by scripts/scan_shift_sim.py
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam int DEPTH = 8192;

  logic clk_core = 0;
  logic clk_cfg = 0;
  logic scan_en = 1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  bpf_core dut (
    .clk_core(clk_core), .rst_core_n(1'b1), .clk_cfg(clk_cfg), .rst_cfg_n(1'b1),
    .pkt_tdata(128'b0), .pkt_tkeep(16'b0), .pkt_tlast(1'b0), .pkt_tvalid(1'b0), .pkt_tready(),
    .verdict_data(), .verdict_valid(), .verdict_ready(1'b0),
    .map_req_addr(), .map_req_valid(), .map_req_ready(1'b0),
    .map_rsp_data(256'b0), .map_rsp_valid(1'b0), .map_rsp_ready(),
    .cfg_awaddr(16'b0), .cfg_awvalid(1'b0), .cfg_awready(),
    .cfg_wdata(32'b0), .cfg_wstrb(4'b0), .cfg_wvalid(1'b0), .cfg_wready(),
    .cfg_bresp(), .cfg_bvalid(), .cfg_bready(1'b0),
    .cfg_araddr(16'b0), .cfg_arvalid(1'b0), .cfg_arready(),
    .cfg_rdata(), .cfg_rresp(), .cfg_rvalid(), .cfg_rready(1'b0),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  int shifts [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  bit sent [CHAINS][DEPTH];
  logic [31:0] lfsr [CHAINS];

  // alternating, then walking ones, then pseudo-random
  function automatic bit pattern(int chain, int count);
    if (count < 64) return bit'((count + chain) % 2);
    if (count < 64 + 512) return bit'((count - 64) % (41 + 2 * chain) == 0);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  // one shift cycle on the chosen clocks, then every chain against what it was sent
  task automatic shift(bit core, bit cfg);
    bit pulsed [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      pulsed[chain] = (chain == CHAINS - 1) ? cfg : core;
      if (pulsed[chain]) scan_in[chain] = pattern(chain, shifts[chain]);
    end
    #4;
    clk_core = core;
    clk_cfg = cfg;
    #5;
    clk_core = 0;
    clk_cfg = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (pulsed[chain]) begin
        sent[chain][shifts[chain]] = scan_in[chain];
        shifts[chain]++;
      end
    end
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (shifts[chain] >= length[chain]) begin
        logic expected;
        expected = sent[chain][shifts[chain] - length[chain]] ^ invert[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < 5)
            $display("MISMATCH chain %0d after %0d core and %0d cfg shifts: scan_out %b, expected %b",
                     chain, shifts[0], shifts[CHAINS - 1], scan_out[chain], expected);
          mismatches[chain]++;
        end
      end
    end
  endtask

  initial begin
    int longest_core;
    int steps;
    int failures;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("scan_shift_tb: FAIL, no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("scan_shift_tb: FAIL, no polarity for chain %0d", chain);
        $finish;
      end
      invert[chain] = value[0];
      if (length[chain] < 1 || 2 * length[chain] + 2 * MARGIN >= DEPTH) begin
        $display("scan_shift_tb: FAIL, chain %0d length %0d is out of range", chain, length[chain]);
        $finish;
      end
      lfsr[chain] = 32'h1 + 32'h9e37 * chain;
      if (chain < CHAINS - 1) longest_core = (length[chain] > longest_core) ? length[chain] : longest_core;
    end

    // Every chain is filled, then takes a pattern longer than itself, all of which must come out. clk_cfg
    // skips every fourth edge, so a flop on the wrong clock corrupts its chain.
    steps = 2 * longest_core + MARGIN;
    if ((2 * length[CHAINS - 1] + MARGIN) * 4 / 3 + 4 > steps) steps = (2 * length[CHAINS - 1] + MARGIN) * 4 / 3 + 4;
    for (int step = 0; step < steps; step++) shift(1, step % 4 != 3);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %s, %0d outputs checked, %0d mismatches", chain, length[chain],
               invert[chain] ? "inverting" : "not inverting", checked[chain], mismatches[chain]);
      failures += mismatches[chain];
      if (checked[chain] <= length[chain]) failures++;
    end
    $display("scan_shift_tb: %s", failures ? "FAIL" : "PASS");
    $finish;
  end

endmodule
