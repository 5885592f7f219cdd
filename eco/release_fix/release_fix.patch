diff -ruN -x cases -x __pycache__ a/rtl/bpf_lsu.sv b/rtl/bpf_lsu.sv
--- a/rtl/bpf_lsu.sv
+++ b/rtl/bpf_lsu.sv
@@ -371,7 +371,8 @@
   assign m1_packet = m1_upper_zero && m1_address[17:11] == 7'h20;
   assign m1_stack = m1_upper_zero && m1_address[17:9] == 9'h100;
   assign m1_map = m1_carry ? m1_map_carry : m1_map_nocarry;
-  assign m1_map_top = (&m1_line) && m1_cross;
+  // Phase 2 of a crossing load reads the next line, so the check belongs to phase 1.
+  assign m1_map_top = (&m1_line) && m1_cross && !m1_phase2;
 
   always_comb begin
     m1_space = SPACE_STACK;
diff -ruN -x cases -x __pycache__ a/rtl/bpf_map_cache.sv b/rtl/bpf_map_cache.sv
--- a/rtl/bpf_map_cache.sv
+++ b/rtl/bpf_map_cache.sv
@@ -46,19 +46,26 @@
   logic [7:0]                 macro_index;
   logic                       macro_enable;
 
+  // The handshake outputs are gated by the reset, because their flops clear only at the edge after the
+  // synchronizer output falls.
+  logic req_valid_q;
+  logic rsp_ready_q;
+
+  assign map_req_valid = req_valid_q & rst_n;
+  assign map_rsp_ready = rsp_ready_q & rst_n;
   assign refill_busy = map_req_valid | map_rsp_ready | response_taken;
   assign writing = response_taken;
 
   // request and response
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      map_req_valid <= 1'b0;
-      map_rsp_ready <= 1'b0;
+      req_valid_q <= 1'b0;
+      rsp_ready_q <= 1'b0;
       response_taken <= 1'b0;
       refill_done <= 1'b0;
     end else begin
-      map_req_valid <= (refill_start & !refill_busy) | (map_req_valid & !map_req_ready);
-      map_rsp_ready <= (map_req_valid & map_req_ready) | (map_rsp_ready & !map_rsp_valid);
+      req_valid_q <= (refill_start & !refill_busy) | (map_req_valid & !map_req_ready);
+      rsp_ready_q <= (map_req_valid & map_req_ready) | (map_rsp_ready & !map_rsp_valid);
       response_taken <= map_rsp_ready & map_rsp_valid;
       refill_done <= response_taken;
     end
diff -ruN -x cases -x __pycache__ a/rtl/bpf_slots.sv b/rtl/bpf_slots.sv
--- a/rtl/bpf_slots.sv
+++ b/rtl/bpf_slots.sv
@@ -70,6 +70,12 @@
   logic [3:0][63:0]          even_words;
   logic [3:0][63:0]          odd_words;
 
+  // The ready output is gated by the reset, because its flop clears only at the edge after the synchronizer
+  // output falls.
+  logic tready_q;
+
+  assign pkt_tready = tready_q & rst_n;
+
   // acceptance and slot allocation
   assign accept = pkt_tvalid & pkt_tready;
   assign frame_active_next = accept ? !pkt_tlast : frame_active;
@@ -90,13 +96,13 @@
       frame_active <= 1'b0;
       ingress_slot <= 2'd0;
       taken <= 4'h0;
-      pkt_tready <= 1'b0;
+      tready_q <= 1'b0;
       release_slot <= 2'd0;
     end else begin
       frame_active <= frame_active_next;
       ingress_slot <= ingress_slot_next;
       taken <= taken_next;
-      pkt_tready <= frame_active_next | !taken_next[ingress_slot_next];
+      tready_q <= frame_active_next | !taken_next[ingress_slot_next];
       release_slot <= release_slot + 2'(verdict_taken);
     end
   end
diff -ruN -x cases -x __pycache__ a/rtl/bpf_verdict.sv b/rtl/bpf_verdict.sv
--- a/rtl/bpf_verdict.sv
+++ b/rtl/bpf_verdict.sv
@@ -17,12 +17,18 @@
   output logic        verdict_taken
 );
 
+  // The valid output is gated by the reset, because its flop clears only at the edge after the synchronizer
+  // output falls.
+  logic valid_q;
+
+  assign verdict_valid = valid_q & rst_n;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      verdict_valid <= 1'b0;
+      valid_q <= 1'b0;
       verdict_taken <= 1'b0;
     end else begin
-      verdict_valid <= prog_end | (verdict_valid & !verdict_ready);
+      valid_q <= prog_end | (verdict_valid & !verdict_ready);
       verdict_taken <= verdict_valid & verdict_ready;
     end
   end
diff -ruN -x cases -x __pycache__ a/tb/bpf_core_tb.sv b/tb/bpf_core_tb.sv
--- a/tb/bpf_core_tb.sv
+++ b/tb/bpf_core_tb.sv
@@ -28,6 +28,8 @@
   localparam int OP_NOTE     = 'h14;
   localparam int OP_READ_ANY = 'h15;
   localparam int OP_SCAN     = 'h16;
+  localparam int OP_HOLD     = 'h17;
+  localparam int OP_RESET_PORTS = 'h18;
 
   // expected responses
   localparam int RESP_OKAY = 0;
@@ -43,6 +45,12 @@
 
   localparam logic [15:0] CTRL = 16'h0004;
 
+  // core port bits of OP_RESET_PORTS
+  localparam int PORT_PKT_TREADY    = 0;
+  localparam int PORT_VERDICT_VALID = 1;
+  localparam int PORT_MAP_REQ_VALID = 2;
+  localparam int PORT_MAP_RSP_READY = 3;
+
   // ports
   logic         clk_core = 1'b0;
   logic         rst_core_n = 1'b0;
@@ -203,8 +211,11 @@
 
   // Sampled at a rising edge, these say that the flops were reset at the previous edge, so the
   // ports must show their reset values. The edge right after the domain enters reset is not
-  // judged, since a registered port may still show its last value there.
+  // judged here, since a registered port may still show its last value there.
   wire core_quiet = !core_sync2 && !core_sync3;
+  // Sampled at a rising edge, this says that the core domain has been in reset since the previous
+  // edge, so its handshakes must already be low at that first edge.
+  wire core_in_reset = !core_sync2;
   wire cfg_quiet = !cfg_sync2 && !cfg_sync3;
   wire core_running = rst_core_n && core_sync2;
   wire cfg_running = rst_cfg_n && cfg_sync2;
@@ -235,6 +246,9 @@
   int unsigned map_delay_min = 2;
   int unsigned map_delay_max = 2;
   int unsigned map_ready_percent = 100;
+  bit hold_verdict_ready = 1'b0;
+  bit hold_map_request = 1'b0;
+  bit hold_map_response = 1'b0;
 
   // frames: queued by the script, then in the core until their verdict
   typedef struct packed {
@@ -316,7 +330,7 @@
         frames_accepted++;
       end
     end
-    if (core_quiet && pkt_tready)
+    if (core_in_reset && pkt_tready)
       fail("pkt_tready high during core reset");
   end
 
@@ -361,7 +375,7 @@
   logic [63:0] verdict_data_last = '0;
 
   always @(posedge clk_core) begin : verdict_monitor
-    if (core_quiet && verdict_valid)
+    if (core_in_reset && verdict_valid)
       fail("verdict_valid high during core reset");
     if (core_quiet)
       verdict_shown = 1'b0;
@@ -404,7 +418,7 @@
   end
 
   always @(negedge clk_core)
-    verdict_ready = random_percent(verdict_ready_percent);
+    verdict_ready = random_percent(verdict_ready_percent) && !hold_verdict_ready;
 
   // map responder
   bit map_owed = 1'b0;
@@ -421,8 +435,9 @@
   endfunction
 
   always @(posedge clk_core) begin : map_monitor
-    if (core_quiet && (map_req_valid || map_rsp_ready))
-      fail("map port active during core reset");
+    if (core_in_reset && (map_req_valid || map_rsp_ready))
+      fail($sformatf("map port active during core reset (map_req_valid %b, map_rsp_ready %b)",
+                     map_req_valid, map_rsp_ready));
     if (core_reset_seen && core_sync2 && core_sync3 && rst_core_n && map_req_valid_last && !map_req_ready_last
         && (!map_req_valid || map_req_addr != map_req_addr_last))
       fail("map request changed before it was taken");
@@ -468,10 +483,10 @@
       map_rsp_valid = 1'b0;
       map_req_ready = 1'b0;
     end else begin
-      map_req_ready = random_percent(map_ready_percent);
+      map_req_ready = random_percent(map_ready_percent) && !hold_map_request;
       if (map_rsp_valid && !map_owed)
         map_rsp_valid = 1'b0;
-      if (map_owed && !map_rsp_valid) begin
+      if (map_owed && !map_rsp_valid && !hold_map_response) begin
         if (map_delay > 0)
           map_delay--;
         else begin
@@ -720,6 +735,62 @@
     wait (core_sync2 && cfg_sync2);
   endtask
 
+  function automatic logic [3:0] core_port_levels();
+    logic [3:0] levels;
+    levels[PORT_PKT_TREADY] = pkt_tready;
+    levels[PORT_VERDICT_VALID] = verdict_valid;
+    levels[PORT_MAP_REQ_VALID] = map_req_valid;
+    levels[PORT_MAP_RSP_READY] = map_rsp_ready;
+    return levels;
+  endfunction
+
+  function automatic string core_port_name(input int unsigned port);
+    case (port)
+      PORT_PKT_TREADY: return "pkt_tready";
+      PORT_VERDICT_VALID: return "verdict_valid";
+      PORT_MAP_REQ_VALID: return "map_req_valid";
+      default: return "map_rsp_ready";
+    endcase
+  endfunction
+
+  // Core reset once the given ports have been high together for a number of edges. The pin falls
+  // before edge E1, and the ports are judged between E2 and E3, where the domain is in reset and
+  // its flops have not yet been cleared.
+  task automatic reset_at_ports(input logic [3:0] ports, input int unsigned steady, input longint unsigned limit,
+                                input int unsigned length);
+    longint unsigned start;
+    int unsigned count;
+    logic [3:0] levels;
+    start = cycle;
+    count = 0;
+
+    while (count < steady) begin
+      @(posedge clk_core);
+      count = (core_port_levels() & ports) == ports ? count + 1 : 0;
+      if (cycle - start > limit) begin
+        fail($sformatf("core ports %b never high together for %0d cycles before a core reset", ports, steady));
+        return;
+      end
+    end
+
+    fork
+      apply_reset(1, length, 0);
+      begin
+        @(negedge rst_core_n);
+        levels = core_port_levels();
+        for (int unsigned port = 0; port < 4; port++)
+          if (ports[port] && !levels[port])
+            fail($sformatf("%s low when rst_core_n fell", core_port_name(port)));
+        repeat (2) @(posedge clk_core);
+        @(negedge clk_core);
+        levels = core_port_levels();
+        for (int unsigned port = 0; port < 4; port++)
+          if (levels[port])
+            fail($sformatf("%s still high after the second clk_core edge of a core reset", core_port_name(port)));
+      end
+    join
+  endtask
+
   // the caller counts the reset in resets_active before it starts
   task automatic delayed_reset(input int unsigned which, input int unsigned core_length, input int unsigned cfg_length,
                                input int unsigned delay);
@@ -969,6 +1040,17 @@
           scan_en = 1'b0;
         end
 
+        OP_HOLD: begin
+          hold_verdict_ready = a[0];
+          hold_map_request = a[1];
+          hold_map_response = a[2];
+        end
+
+        OP_RESET_PORTS: begin
+          core_epoch++;
+          reset_at_ports(a[3:0], b[31:0], c, d[31:0]);
+        end
+
         default:
           fail($sformatf("script line %0d: unknown opcode %h", pc - 1, op));
       endcase
diff -ruN -x cases -x __pycache__ a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -12,7 +12,7 @@
 import bpf_isa as isa  # noqa: E402
 from bpf_model import (Core, CTRL, STATUS, LOAD_STATUS, MAX_OFFSET, INSN_LIMIT, FAULT_VERDICT, ID, ID_VALUE,  # noqa: E402
                        COUNTER_ADDRESSES, PROGRAM_BASE, RUN, HALT, CLEAR, INVALIDATE, OKAY, SLVERR,
-                       MAP_BASE)
+                       MAP_BASE, MAP_END)
 
 CASES = ROOT / 'tests' / 'cases'
 HEADER = '// generated by tests/gen_cases.py, do not edit\n'
@@ -41,6 +41,8 @@
 OP_NOTE = 0x14
 OP_READ_ANY = 0x15
 OP_SCAN = 0x16
+OP_HOLD = 0x17
+OP_RESET_PORTS = 0x18
 
 RESP_EITHER = 0xFE
 RESP_ANY = 0xFF
@@ -49,6 +51,12 @@
 CFG = 2
 BOTH = 3
 
+# core ports of OP_RESET_PORTS
+PKT_TREADY = 0x1
+VERDICT_VALID = 0x2
+MAP_REQ_VALID = 0x4
+MAP_RSP_READY = 0x8
+
 # minimum reset lengths, in cycles of each domain's own clock
 CORE_RESET_CYCLES = 16
 CFG_RESET_CYCLES = 8
@@ -242,12 +250,26 @@
         self.op(OP_RESET, which | (0x100 if background else 0), core_cycles, cfg_cycles, delay[0], delay[1],
                 f'reset {which}')
         if which & CORE:
-            self.core.reset_core()
-            self.refills_seen = len(self.core.refill_log)
-            self.deferred = []
+            self.follow_core_reset()
         if which & CFG:
             self.core.reset_config()
 
+    def reset_at_ports(self, ports, steady=1, limit=2000, core_cycles=CORE_RESET_CYCLES):
+        """Core reset once the ports have been high together for steady cycles; every core port must be
+        low from the second clk_core edge after the pin falls."""
+        self.op(OP_RESET_PORTS, ports, steady, limit, core_cycles, comment=f'core reset at ports {ports:#x}')
+        self.follow_core_reset()
+
+    def follow_core_reset(self):
+        self.core.reset_core()
+        self.refills_seen = len(self.core.refill_log)
+        self.deferred = []
+
+    def hold(self, verdict_ready=False, map_request=False, map_response=False):
+        """Hold the bench's verdict_ready, map_req_ready or map_rsp_valid low until the next hold."""
+        held = (1 if verdict_ready else 0) | (2 if map_request else 0) | (4 if map_response else 0)
+        self.op(OP_HOLD, held, comment='inputs held low' if held else 'inputs released')
+
     def reset_wait(self):
         self.op(OP_RESET_WAIT)
 
@@ -1410,6 +1432,82 @@
     case.save()
 
 
+# test: map loads at the top of the map space
+
+LAST_LINE = MAP_END - 32
+TOP_WAIT = 5000
+
+# loads that cross into the last line
+TOP_CROSSING = [('h', LAST_LINE - 1), ('w', LAST_LINE - 1), ('dw', LAST_LINE - 1), ('w', LAST_LINE - 2),
+                ('dw', LAST_LINE - 2), ('dw', LAST_LINE - 7), ('w', LAST_LINE - 3), ('dw', LAST_LINE - 4)]
+TOP_INSIDE = [('b', LAST_LINE), ('dw', LAST_LINE), ('h', LAST_LINE + 7), ('dw', LAST_LINE + 17), ('w', LAST_LINE + 28),
+              ('dw', LAST_LINE + 24), ('h', LAST_LINE + 30), ('b', MAP_END - 1)]
+# crossing one line lower
+TOP_LOWER = [('h', LAST_LINE - 33), ('dw', LAST_LINE - 39)]
+# loads past the top
+TOP_PAST = [('h', MAP_END - 1), ('w', MAP_END - 3), ('dw', MAP_END - 7), ('dw', MAP_END - 1), ('b', MAP_END),
+            ('w', MAP_END - 2)]
+
+
+def top_program(size, base, offset=0, warm=()):
+    """Warm-up byte loads of some lines, then one map load at base + offset after a packet load."""
+    lines = []
+    for number, line in enumerate(warm):
+        lines += [f'lddw r3, {line:#x}', f'ldxb r{4 + number}, [r3+0]']
+    lines += [f'lddw r2, {base:#x}', 'ldabsb 0', f'ldx{size} r0, [r2{offset:+d}]', 'exit']
+    return asm('\n'.join(lines))
+
+
+def top_run(case, program, packets=1):
+    case.halt()
+    case.write(CTRL, INVALIDATE)
+    case.setup(program)
+    for _ in range(packets):
+        case.send(ether(random_bytes(case.random, 46)))
+    case.wait(TOP_WAIT)
+
+
+def case_map_top():
+    case = Case('map_top', 131)
+    case.map_mode(True)
+    case.traffic(map_delay=(2, 12))
+    for line in range(LAST_LINE - 96, MAP_END, 32):
+        case.map_line(line, random_bytes(case.random, 32))
+    case.write(FAULT_VERDICT, 0x0BAD_F00D)
+
+    case.note('2 bytes at the last byte of the second-to-last line, both lines cold')
+    top_run(case, top_program('h', LAST_LINE - 1))
+    case.read(COUNTER_ADDRESSES['OTHER_FAULTS'])
+    case.read(COUNTER_ADDRESSES['MAP_MISSES'])
+
+    case.note('loads into the last line: cold, then warm, then one line warm')
+    for size, address in TOP_CROSSING:
+        top_run(case, top_program(size, address), packets=2)
+        top_run(case, top_program(size, address, warm=[LAST_LINE - 32]))
+        top_run(case, top_program(size, address, warm=[LAST_LINE]))
+    case.counters()
+
+    case.note('the address formed by the offset add, from bases below, past and at the top')
+    top_run(case, top_program('h', LAST_LINE - 32, 31))
+    top_run(case, top_program('dw', MAP_END, -39))
+    top_run(case, top_program('w', MAP_END - 1, -34), packets=2)
+    case.counters()
+
+    case.note('loads inside the last line, and across the line below')
+    for size, address in TOP_INSIDE + TOP_LOWER:
+        top_run(case, top_program(size, address), packets=2)
+    case.counters()
+
+    case.note('loads that run past the top: access faults, no refill of the last line')
+    for size, address in TOP_PAST:
+        top_run(case, top_program(size, address))
+        top_run(case, top_program(size, address, warm=[LAST_LINE]), packets=2)
+    case.read(FAULT_VERDICT)
+    case.counters()
+    case.end()
+    case.save()
+
+
 # resets
 
 RESET_PROGRAM = asm(HEADER_FILTER)
@@ -1642,6 +1740,68 @@
     case.save()
 
 
+# test: core ports in the first cycle of a core reset
+
+def after_port_reset(case, packets):
+    case.hold()
+    case.read(STATUS, 0x3)
+    case.run()
+    for packet in packets:
+        case.send(packet)
+    case.wait()
+    case.counters()
+
+
+def case_reset_ports():
+    case = Case('reset_ports', 121)
+    generator = case.random
+    case.map_mode(True)
+
+    case.note('verdict held with slots free: pkt_tready and verdict_valid low from the second edge')
+    case.hold(verdict_ready=True)
+    case.setup(asm('mov64 r0, 5\nexit'))
+    case.send(random_bytes(generator, 20))
+    case.idle(60)
+    case.reset_at_ports(PKT_TREADY | VERDICT_VALID)
+    after_port_reset(case, [random_bytes(generator, 20) for _ in range(3)])
+
+    case.note('refill request held: map_req_valid low from the second edge')
+    line = MAP_BASE + 0x40
+    case.map_line(line, random_bytes(generator, 32))
+    case.halt()
+    case.setup(asm(f'lddw r2, {line:#x}\nldabsb 0\nldxdw r0, [r2+0]\nexit'))
+    case.hold(map_request=True)
+    case.send(ether(random_bytes(generator, 46)))
+    case.reset_at_ports(MAP_REQ_VALID, steady=3)
+    after_port_reset(case, [ether(random_bytes(generator, 46)) for _ in range(2)])
+
+    case.note('refill taken, response held back: map_rsp_ready low from the second edge')
+    case.halt()
+    case.write(CTRL, INVALIDATE)
+    case.run()
+    case.hold(map_response=True)
+    case.send(ether(random_bytes(generator, 46)))
+    case.reset_at_ports(MAP_RSP_READY, steady=3)
+    after_port_reset(case, [ether(random_bytes(generator, 46)) for _ in range(2)])
+
+    case.note('verdict held, the next refill held and a slot free, all at one reset')
+    base = MAP_BASE + 0x2000
+    for index in range(2):
+        case.map_line(base + 32 * index, random_bytes(generator, 32))
+    case.halt()
+    case.write(CTRL, INVALIDATE)
+    case.setup(asm(f'ldabsb 14\nlsh64 r0, 5\nlddw r2, {base:#x}\nadd64 r2, r0\nldxdw r0, [r2+0]\nexit'))
+    case.hold(verdict_ready=True)
+    case.send(ether(bytes([0]) + random_bytes(generator, 45)))
+    case.idle(100)
+    case.hold(verdict_ready=True, map_request=True)
+    case.send(ether(bytes([1]) + random_bytes(generator, 45)))
+    case.reset_at_ports(PKT_TREADY | VERDICT_VALID | MAP_REQ_VALID, steady=3)
+    after_port_reset(case, [ether(bytes([index]) + random_bytes(generator, 45)) for index in (1, 0, 1)])
+    case.end()
+    case.save()
+
+
 # test: fault verdict
 
 # each non-zero, most with upper bits set
@@ -2102,7 +2262,7 @@
 def main():
     for writer in (case_workload, case_latency, case_isa, case_isa_stress, case_faults, case_review, case_loader, case_map,
                    case_reset_core, case_reset_cfg, case_reset_sweep, case_fault_verdict, case_scan_clock,
-                   case_survivors):
+                   case_survivors, case_reset_ports, case_map_top):
         writer()
 
 
