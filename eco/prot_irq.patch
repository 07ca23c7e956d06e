diff --git a/rtl/dme_regs.sv b/rtl/dme_regs.sv
index 0089bb3..8923787 100644
--- a/rtl/dme_regs.sv
+++ b/rtl/dme_regs.sv
@@ -87,9 +87,10 @@ module dme_regs (
   logic        write_strobe;
   logic [31:0] read_value;
   logic [31:0] read_data;
-  logic [2:0]  control;
+  logic [3:0]  control;
   logic        ue_irq_en;
   logic        ce_irq_en;
+  logic        prot_irq_en;
   logic        ecc_clear;
   logic        ecc_ce;
   logic        ecc_ue;
@@ -268,15 +269,16 @@ module dme_regs (
   // control and throttle
   always_ff @(posedge clk) begin
     if (!rst_n_sync) begin
-      control <= 3'd0;
+      control <= 4'd0;
     end else if (write_strobe & (access_address == OFFSET_CTRL)) begin
-      control <= access_data[2:0];
+      control <= access_data[3:0];
     end
   end
 
   assign demote_en = control[0];
   assign ue_irq_en = control[1];
   assign ce_irq_en = control[2];
+  assign prot_irq_en = control[3];
 
   always_ff @(posedge clk) begin
     if (!rst_n_sync) begin
@@ -327,7 +329,7 @@ module dme_regs (
     if (!rst_n_sync) begin
       irq_core <= 1'b0;
     end else begin
-      irq_core <= (ecc_ue & ue_irq_en) | (ecc_ce & ce_irq_en);
+      irq_core <= (ecc_ue & ue_irq_en) | (ecc_ce & ce_irq_en) | ((prot_answer | prot_ack) & prot_irq_en);
     end
   end
 
@@ -378,7 +380,7 @@ module dme_regs (
   always_comb begin
     read_value = 32'd0;
     if (access_address == OFFSET_CTRL) begin
-      read_value = {29'd0, control};
+      read_value = {28'd0, control};
     end else if (access_address == OFFSET_THROTTLE) begin
       read_value = {24'd0, throttle_gap};
     end else if (access_address == OFFSET_STATUS) begin
diff --git a/tb/dme_ref_pkg.sv b/tb/dme_ref_pkg.sv
index ea7b9f1..6b13f0f 100644
--- a/tb/dme_ref_pkg.sv
+++ b/tb/dme_ref_pkg.sv
@@ -165,7 +165,7 @@ package dme_ref_pkg;
     int          live_min;
     int          live_max;
     int          held;
-    bit [2:0]    ctrl;
+    bit [3:0]    ctrl;
     bit [7:0]    gap;
     bit          ce;
     bit          ue;
@@ -236,7 +236,7 @@ package dme_ref_pkg;
 
     // Registers
     int unsigned counts [COUNTERS];
-    bit [2:0]    ctrl;
+    bit [3:0]    ctrl;
     bit [7:0]    gap;
     bit [7:0]    gap_floor;
     bit [7:0]    gap_before;
@@ -375,7 +375,7 @@ package dme_ref_pkg;
 
     // Take register writes
     function void write_ctrl(bit [31:0] value);
-      ctrl = value[2:0];
+      ctrl = value[3:0];
     endfunction
 
     function void throttle_window(bit [7:0] value);
@@ -402,7 +402,7 @@ package dme_ref_pkg;
     endfunction
 
     function bit irq_expected();
-      return (ue && ctrl[1]) || (ce && ctrl[2]);
+      return (ue && ctrl[1]) || (ce && ctrl[2]) || (prot_err != 2'b00 && ctrl[3]);
     endfunction
 
     // Answer queries of the bench
@@ -1234,7 +1234,7 @@ package dme_ref_pkg;
         snapshot = history[int'(at % HISTORY)];
         if (snapshot.cycle != at) continue;
         case (offset)
-          REG_CTRL: matched |= value == {29'd0, snapshot.ctrl};
+          REG_CTRL: matched |= value == {28'd0, snapshot.ctrl};
           REG_THROTTLE: matched |= value == {24'd0, snapshot.gap};
           REG_STATUS: begin
             matched |= value[5:0] >= snapshot.live_min && value[5:0] <= snapshot.live_max &&
diff --git a/tb/dme_tb.sv b/tb/dme_tb.sv
index dc02601..238a3f3 100644
--- a/tb/dme_tb.sv
+++ b/tb/dme_tb.sv
@@ -90,6 +90,8 @@ module dme_tb;
   // Run control
 
   string  test_name = "";
+  string  run_text = "";
+  string  run_tests [$];
   bit     debug = 0;
   int     seed = 1;
   int     error_count = 0;
@@ -1421,7 +1423,7 @@ module dme_tb;
       wait_cycles(4);
     end
     if (offset == REG_THROTTLE) model.throttle_window(value[7:0]);
-    if (offset == REG_CTRL || offset == REG_ECC_STATUS) irq_settling = 1;
+    if (offset == REG_CTRL || offset == REG_ECC_STATUS || offset == REG_PROT_ERR) irq_settling = 1;
     ahb_access(1, offset, 3'd2, HTRANS_NONSEQ, value, ignored, outcome, first, last, served);
     if (served != ACCESS_DROPPED) apply_write(offset, value, last);
     irq_settling = 0;
@@ -1659,7 +1661,7 @@ module dme_tb;
   endtask
 
   task automatic compare_registers();
-    ahb_expect(REG_CTRL, {29'd0, model.ctrl}, "CTRL");
+    ahb_expect(REG_CTRL, {28'd0, model.ctrl}, "CTRL");
     ahb_expect(REG_THROTTLE, {24'd0, model.gap}, "THROTTLE");
     ahb_expect(REG_STATUS, model.status_quiet(), "STATUS");
     check_ecc_status();
@@ -1716,90 +1718,100 @@ module dme_tb;
   // Tests
   // Each test runs in a process of its own. The simulator inlines every
   // task into the process that calls it, and one process holding all the
-  // tests gave a function too large to compile in reasonable time.
-  bit test_started = 0;
-  bit test_ended = 0;
-
-  initial begin
-    wait (test_started);
+  // tests gave a function too large to compile in reasonable time. A run
+  // can name several tests, as in +test=registers,prot_irq, which then run
+  // one after the other before the block is drained.
+  event test_go;
+  bit   test_ended = 0;
+
+  initial forever begin
+    @(test_go);
     if (test_name == "workload") begin
       test_workload();
       test_ended = 1;
     end
   end
 
-  initial begin
-    wait (test_started);
+  initial forever begin
+    @(test_go);
     if (test_name == "reset_core") begin
       test_reset_core();
       test_ended = 1;
     end
   end
 
-  initial begin
-    wait (test_started);
+  initial forever begin
+    @(test_go);
     if (test_name == "reset_fabric") begin
       test_reset_fabric();
       test_ended = 1;
     end
   end
 
-  initial begin
-    wait (test_started);
+  initial forever begin
+    @(test_go);
     if (test_name == "ecc") begin
       test_ecc();
       test_ended = 1;
     end
   end
 
-  initial begin
-    wait (test_started);
+  initial forever begin
+    @(test_go);
     if (test_name == "races") begin
       test_races();
       test_ended = 1;
     end
   end
 
-  initial begin
-    wait (test_started);
+  initial forever begin
+    @(test_go);
     if (test_name == "hints") begin
       test_hints();
       test_ended = 1;
     end
   end
 
-  initial begin
-    wait (test_started);
+  initial forever begin
+    @(test_go);
     if (test_name == "credits") begin
       test_credits();
       test_ended = 1;
     end
   end
 
-  initial begin
-    wait (test_started);
+  initial forever begin
+    @(test_go);
     if (test_name == "registers") begin
       test_registers();
       test_ended = 1;
     end
   end
 
-  initial begin
-    wait (test_started);
+  initial forever begin
+    @(test_go);
     if (test_name == "port_reset") begin
       test_port_reset();
       test_ended = 1;
     end
   end
 
-  initial begin
-    wait (test_started);
+  initial forever begin
+    @(test_go);
     if (test_name == "random") begin
       test_random();
       test_ended = 1;
     end
   end
 
+  initial forever begin
+    @(test_go);
+    if (test_name == "prot_irq") begin
+      test_prot_irq();
+      test_ended = 1;
+    end
+  end
+
   // Watchdog
 
   initial begin
@@ -1816,14 +1828,25 @@ module dme_tb;
       cancel_log[tag] = -1;
     end
     foreach (snoop_records[id]) snoop_records[id].sent = -1;
-    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    if (!$value$plusargs("test=%s", run_text)) run_text = "workload";
+    begin
+      int from;
+      from = 0;
+      for (int index = 0; index <= run_text.len(); index++) begin
+        if (index == run_text.len() || run_text[index] == ",") begin
+          run_tests.push_back(run_text.substr(from, index - 1));
+          from = index + 1;
+        end
+      end
+    end
+    test_name = run_tests[0];
     debug = $test$plusargs("debug");
     model.debug = debug;
     if ($value$plusargs("seed=%d", seed)) begin
       core_random = scramble(core_random ^ 64'(seed) * 64'h1000_0001);
       fabric_random = scramble(fabric_random ^ 64'(seed) * 64'h2000_0003);
     end
-    $display("%s: seed %0d, clk period %0.3f ns", test_name, seed, 2.0 * clk_half);
+    $display("%s: seed %0d, clk period %0.3f ns", run_text, seed, 2.0 * clk_half);
 
     fork
       begin
@@ -1834,18 +1857,22 @@ module dme_tb;
     while (core_state != CORE_RUN) @(cycle_done);
     note("out of reset");
 
-    if (test_name inside {"workload", "reset_core", "reset_fabric", "ecc", "races", "hints", "credits",
-                          "registers", "port_reset", "random"}) begin
-      test_started = 1;
-      wait (test_ended);
-    end else begin
-      fail($sformatf("no test named %s", test_name));
+    foreach (run_tests[index]) begin
+      test_name = run_tests[index];
+      if (test_name inside {"workload", "reset_core", "reset_fabric", "ecc", "races", "hints", "credits",
+                            "registers", "port_reset", "random", "prot_irq"}) begin
+        test_ended = 0;
+        -> test_go;
+        wait (test_ended);
+      end else begin
+        fail($sformatf("no test named %s", test_name));
+      end
     end
 
     drain();
     compare_registers();
     $display("FIGURE cycles %0d", cycle);
-    $display("%s: %0d checks, %0d errors", test_name, model.checks, error_count);
+    $display("%s: %0d checks, %0d errors", run_text, model.checks, error_count);
     if (error_count == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
     $finish;
diff --git a/tb/dme_tb_tests.svh b/tb/dme_tb_tests.svh
index 623735c..046258a 100644
--- a/tb/dme_tb_tests.svh
+++ b/tb/dme_tb_tests.svh
@@ -1642,7 +1642,7 @@
   endtask
 
   task automatic test_registers();
-    bit [31:0] controls [4] = '{32'h7, 32'h2, 32'h4, 32'h0};
+    bit [31:0] controls [6] = '{32'hf, 32'h2, 32'h4, 32'h8, 32'h7, 32'h0};
     bit [31:0] gaps [4] = '{32'ha5, 32'h5a, 32'hff, 32'h0};
     bit [2:0] sizes [3] = '{3'd0, 3'd1, 3'd3};
     bit [31:0] value;
@@ -1678,10 +1678,10 @@
       ahb_write(REG_THROTTLE, gaps[index]);
       ahb_expect(REG_THROTTLE, gaps[index], "THROTTLE");
     end
-    ahb_write(REG_CTRL, 32'hffff_fff8);
+    ahb_write(REG_CTRL, 32'hffff_fff0);
     ahb_expect(REG_CTRL, 32'h0, "CTRL after a write of its unlisted bits");
     ahb_write(REG_CTRL, 32'hffff_ffff);
-    ahb_expect(REG_CTRL, 32'h7, "CTRL after a write of ones");
+    ahb_expect(REG_CTRL, 32'hf, "CTRL after a write of ones");
     ahb_write(REG_CTRL, 0);
     ahb_write(REG_THROTTLE, 32'hffff_ffff);
     ahb_expect(REG_THROTTLE, 32'hff, "THROTTLE after a write of ones");
@@ -2081,3 +2081,324 @@
                    model.counts[CNT_HINT], model.counts[CNT_DEMOTE], model.counts[CNT_CANCEL],
                    model.counts[CNT_SNOOP_HIT], model.counts[CNT_WB]));
   endtask
+
+  // Protocol-error interrupt (CTRL.PROT_IRQ_EN)
+  // The interface document makes irq high while (PROT_ERR.ANSWER or
+  // PROT_ERR.ACK) and CTRL.PROT_IRQ_EN, besides the ECC terms, and bounds
+  // the delay at four fclk cycles from the clk edge that changes a sticky
+  // bit or an enable. An answer in cycle R sets ANSWER from R+3, an
+  // acknowledgment in K sets ACK from K+3, a write carried out in cycle c
+  // acts from c+1, and a read carried out in c returns the values of c.
+
+  int      irq_rises = 0;
+  int      irq_falls = 0;
+  realtime irq_rise_at = -1.0;
+  realtime irq_fall_at = -1.0;
+
+  always @(posedge irq) begin
+    irq_rises++;
+    irq_rise_at = $realtime;
+  end
+
+  always @(negedge irq) begin
+    irq_falls++;
+    irq_fall_at = $realtime;
+  end
+
+  // The rising clk edge that begins cycle c
+  function realtime cycle_edge(longint c);
+    return real'(2 * c - 1) * clk_half;
+  endfunction
+
+  // Aligned accesses
+  // clk and fclk meet in the same phase every five clk and two fclk cycles,
+  // so the falling fclk edges that start accesses come at two phases. An
+  // access that starts at one phase is carried out the same number of clk
+  // cycles after the cycle in which it was aligned, which the calibration
+  // below finds with reads for each phase.
+  int align_phases [2] = '{-1, -1};
+  int access_delays [2] = '{-1, -1};
+  int phase_index = 0;
+
+  task automatic align_fclk(output longint base);
+    wait_ahb_settled();
+    if (align_phases[0] < 0) begin
+      align_phases[0] = int'(cycle % 5);
+      @(negedge fclk);
+      align_phases[1] = int'(cycle % 5);
+    end
+    while (cycle % 5 != align_phases[phase_index]) @(negedge fclk);
+    base = cycle;
+  endtask
+
+  task automatic aligned_access(input bit write, input bit [7:0] offset, input bit [31:0] data, output bit [31:0] value);
+    ahb_outcome_t outcome;
+    access_t served;
+    longint first;
+    longint last;
+    ahb_access(write, offset, 3'd2, HTRANS_NONSEQ, data, value, outcome, first, last, served);
+    if (served != ACCESS_SERVED) fail($sformatf("aligned %s of %02h ended with %s", write ? "write" : "read", offset,
+                                                outcome.name()));
+  endtask
+
+  // Make a protocol error at the pins in cycle at: an answer for the free
+  // tag 31 sets ANSWER (bit 0), and an acknowledgment of the current
+  // generation for the free tag 30 sets ACK (bit 1).
+  function void protocol_error(int which, longint at);
+    if (which == 0) rogue_answer[at] = make_header(IN_ANS_CLEAN, new_line(), 5'd31, 1'b0, 4'h0, 8'h00);
+    else ack_extra[at] = {10'd0, model.generation, 5'd30};
+  endfunction
+
+  function string prot_name(int which);
+    return which == 0 ? "ANSWER" : "ACK";
+  endfunction
+
+  // Check that irq made one edge in the given direction since the counts
+  // were taken, within four fclk cycles of the core-domain change. The
+  // path is one clk register and three fclk registers, so the edge cannot
+  // come before one clk and two fclk cycles.
+  function void expect_irq_edge(bit rise, int rises, int falls, realtime after, string what);
+    real delay;
+    real earliest;
+    int edges;
+    edges = rise ? irq_rises - rises : irq_falls - falls;
+    if (edges != 1 || (rise ? irq_falls - falls : irq_rises - rises) != 0) begin
+      fail($sformatf("%s: irq made %0d rises and %0d falls, expected one %s", what, irq_rises - rises,
+                     irq_falls - falls, rise ? "rise" : "fall"));
+      return;
+    end
+    delay = ((rise ? irq_rise_at : irq_fall_at) - after) / fclk_period();
+    earliest = 2.0 + 2.0 * clk_half / fclk_period();
+    if (delay < earliest - 0.01 || delay > 4.0) begin
+      fail($sformatf("%s: irq %s %0.2f fclk cycles after the core-domain change, expected %0.2f to 4", what,
+                     rise ? "rose" : "fell", delay, earliest));
+    end else begin
+      note($sformatf("%s: irq %s %0.2f fclk cycles after the core-domain change", what, rise ? "rose" : "fell",
+                     delay));
+    end
+  endfunction
+
+  function void expect_irq_steady(bit level, int rises, int falls, string what);
+    if (irq !== level || irq_rises != rises || irq_falls != falls) begin
+      fail($sformatf("%s: irq %b after %0d rises and %0d falls, expected %b throughout", what, irq, irq_rises - rises,
+                     irq_falls - falls, level));
+    end
+  endfunction
+
+  // Find how many clk cycles after its aligned cycle an access is carried
+  // out. A read carried out in cycle c sees an answer of cycle c-3 or
+  // earlier, so the first answer that the read misses is in c-2.
+  task automatic calibrate_access();
+    longint base;
+    bit [31:0] value;
+    int missed;
+    missed = -1;
+    for (int offset = 2; offset <= 30; offset++) begin
+      align_fclk(base);
+      protocol_error(0, base + offset);
+      aligned_access(0, REG_PROT_ERR, 0, value);
+      if (value[31:1] != 0) fail($sformatf("PROT_ERR reads %h with only ANSWER possible", value));
+      if (!value[0] && missed < 0) missed = offset;
+      if (value[0] && missed >= 0) fail($sformatf("a read saw the answer of offset %0d but not that of %0d", offset, missed));
+      wait_until(base + offset + 8);
+      ahb_expect(REG_PROT_ERR, 32'h1, $sformatf("PROT_ERR after the answer of offset %0d", offset));
+      ahb_write(REG_PROT_ERR, 32'h1);
+    end
+    if (missed <= 2) begin
+      fail($sformatf("no aligned read saw an earlier answer (first miss at offset %0d)", missed));
+      missed = 12;
+    end
+    access_delays[phase_index] = missed + 2;
+    note($sformatf("an access aligned at phase %0d is carried out %0d clk cycles after its aligned cycle",
+                   align_phases[phase_index], access_delays[phase_index]));
+  endtask
+
+  // Write CTRL at the aligned phase and give the clk edge from which the
+  // new value acts.
+  task automatic ctrl_aligned(input bit [31:0] value, output realtime change);
+    longint base;
+    bit [31:0] ignored;
+    align_fclk(base);
+    irq_settling = 1;
+    aligned_access(1, REG_CTRL, value, ignored);
+    model.write_ctrl(value);
+    irq_settling = 0;
+    change = cycle_edge(base + access_delays[phase_index] + 1);
+  endtask
+
+  // Set one PROT_ERR bit and wait until irq has followed
+  task automatic prot_set(int which);
+    protocol_error(which, cycle + 2);
+    wait_cycles(30);
+  endtask
+
+  // Clear PROT_ERR bits with a write at the aligned phase. With offset 0 no
+  // protocol error meets it, otherwise one of bit which is presented that
+  // many cycles before the cycle that is two before the write is carried
+  // out, so offset 1 puts it in the same core cycle as the write.
+  task automatic clear_aligned(input bit [31:0] value, input int which, input int offset, output realtime change);
+    longint base;
+    bit [31:0] ignored;
+    align_fclk(base);
+    if (offset > 0) protocol_error(which, base + access_delays[phase_index] - 2 - (offset - 1));
+    irq_settling = 1;
+    aligned_access(1, REG_PROT_ERR, value, ignored);
+    if (offset != 1) model.clear_prot_err(value);
+    irq_settling = 0;
+    change = cycle_edge(base + access_delays[phase_index] + 1);
+  endtask
+
+  task automatic test_prot_irq();
+    bit [41:0] line;
+    int tag;
+    longint requested;
+    longint at;
+    realtime change;
+    int rises;
+    int falls;
+
+    quiet_environment();
+    if (2.0 * clk_half != 1.0 || fclk_period() != 2.5) fail("prot_irq aligns clk and fclk at 1.0 and 2.5 ns");
+
+    // The test can follow another in the same run, so it starts from clear
+    // status bits and DEMOTE_EN alone.
+    ahb_write(REG_CTRL, 32'h1);
+    ahb_write(REG_ECC_STATUS, 32'h3);
+    ahb_write(REG_PROT_ERR, 32'h3);
+    wait_cycles(30);
+    if (irq !== 1'b0) fail("irq high with every status bit clear");
+
+    note("CTRL bit 3 reads back");
+    ahb_write(REG_CTRL, 32'h8);
+    ahb_expect(REG_CTRL, 32'h8, "CTRL with PROT_IRQ_EN alone");
+    ahb_write(REG_CTRL, 32'hffff_fff7);
+    ahb_expect(REG_CTRL, 32'h7, "CTRL with bit 3 written 0 and the others 1");
+    ahb_write(REG_CTRL, 32'hffff_ffff);
+    ahb_expect(REG_CTRL, 32'hf, "CTRL after a write of ones");
+    ahb_write(REG_CTRL, 32'h1);
+    ahb_expect(REG_CTRL, 32'h1, "CTRL with DEMOTE_EN alone");
+
+    // One demote, so that the generation of the acknowledgments is known
+    line = new_line();
+    l2_state[line] = LINE_MODIFIED;
+    request_log.delete(line);
+    hint_fifo.push_back('{address: line, shared: 0});
+    wait_request(line, tag, requested);
+    wait_idle(400);
+
+    for (phase_index = 0; phase_index < 2; phase_index++) calibrate_access();
+    phase_index = 0;
+
+    note("PROT_IRQ_EN off: both sticky bits set, irq stays low");
+    ahb_write(REG_CTRL, 32'h7);
+    rises = irq_rises;
+    falls = irq_falls;
+    prot_set(0);
+    ahb_expect(REG_PROT_ERR, 32'h1, "PROT_ERR after an answer for a free tag");
+    prot_set(1);
+    ahb_expect(REG_PROT_ERR, 32'h3, "PROT_ERR after an acknowledgment for a free tag");
+    wait_cycles(20);
+    expect_irq_steady(1'b0, rises, falls, "PROT_ERR 3 with PROT_IRQ_EN 0 and the ECC enables 1");
+
+    note("PROT_IRQ_EN on with both bits set");
+    rises = irq_rises;
+    falls = irq_falls;
+    ctrl_aligned(32'hf, change);
+    wait_cycles(30);
+    expect_irq_edge(1'b1, rises, falls, change, "PROT_IRQ_EN set with PROT_ERR 3");
+    ahb_expect(REG_CTRL, 32'hf, "CTRL with every enable");
+
+    note("PROT_IRQ_EN off with the bits still set");
+    rises = irq_rises;
+    falls = irq_falls;
+    ctrl_aligned(32'h7, change);
+    wait_cycles(30);
+    expect_irq_edge(1'b0, rises, falls, change, "PROT_IRQ_EN cleared with PROT_ERR 3");
+    ahb_expect(REG_PROT_ERR, 32'h3, "PROT_ERR after PROT_IRQ_EN was cleared");
+
+    phase_index = 1;
+    note("each sticky bit holds irq alone");
+    ctrl_aligned(32'h9, change);
+    wait_cycles(30);
+    if (irq !== 1'b1) fail("irq low with PROT_ERR 3 and PROT_IRQ_EN 1");
+    rises = irq_rises;
+    falls = irq_falls;
+    clear_aligned(32'h1, 0, 0, change);
+    wait_cycles(30);
+    ahb_expect(REG_PROT_ERR, 32'h2, "PROT_ERR after clearing ANSWER");
+    expect_irq_steady(1'b1, rises, falls, "ANSWER cleared with ACK still set");
+    clear_aligned(32'h2, 0, 0, change);
+    wait_cycles(30);
+    ahb_expect(REG_PROT_ERR, 32'h0, "PROT_ERR after clearing ACK");
+    expect_irq_edge(1'b0, rises, falls, change, "ACK cleared by a write of 1");
+
+    for (int round = 0; round < 4; round++) begin
+      int which;
+      which = round % 2;
+      phase_index = round / 2;
+      note($sformatf("%s alone raises irq, and a write of 1 clears it (phase %0d)", prot_name(which),
+                     align_phases[phase_index]));
+      rises = irq_rises;
+      falls = irq_falls;
+      at = cycle + 2;
+      protocol_error(which, at);
+      wait_until(at + 30);
+      expect_irq_edge(1'b1, rises, falls, cycle_edge(at + 3), $sformatf("%s set by a protocol error", prot_name(which)));
+      ahb_expect(REG_PROT_ERR, 32'(1 << which), $sformatf("PROT_ERR with %s alone", prot_name(which)));
+      rises = irq_rises;
+      falls = irq_falls;
+      clear_aligned(32'(2 >> which), 0, 0, change);
+      wait_cycles(30);
+      ahb_expect(REG_PROT_ERR, 32'(1 << which), "PROT_ERR after writing 1 to the other bit");
+      expect_irq_steady(1'b1, rises, falls, $sformatf("%s set, other bit cleared", prot_name(which)));
+      clear_aligned(32'(1 << which), 0, 0, change);
+      wait_cycles(30);
+      ahb_expect(REG_PROT_ERR, 32'h0, $sformatf("PROT_ERR after clearing %s", prot_name(which)));
+      expect_irq_edge(1'b0, rises, falls, change, $sformatf("%s cleared by a write of 1", prot_name(which)));
+
+      note($sformatf("a write of 1 to %s meets a new %s in the same core cycle", prot_name(which), prot_name(which)));
+      prot_set(which);
+      rises = irq_rises;
+      falls = irq_falls;
+      clear_aligned(32'(1 << which), which, 1, change);
+      wait_cycles(30);
+      expect_irq_steady(1'b1, rises, falls, $sformatf("%s cleared in the cycle of a new error", prot_name(which)));
+      ahb_expect(REG_PROT_ERR, 32'(1 << which), $sformatf("PROT_ERR after clearing %s in the cycle of a new error",
+                                                         prot_name(which)));
+
+      note($sformatf("a write of 1 to %s one cycle after a new %s", prot_name(which), prot_name(which)));
+      clear_aligned(32'(1 << which), which, 2, change);
+      wait_cycles(30);
+      expect_irq_edge(1'b0, rises, falls, change, $sformatf("%s cleared one cycle after a new error", prot_name(which)));
+      ahb_expect(REG_PROT_ERR, 32'h0, $sformatf("PROT_ERR after clearing %s one cycle after a new error",
+                                                prot_name(which)));
+    end
+
+    note("PROT_IRQ_EN does not enable the ECC terms");
+    rises = irq_rises;
+    falls = irq_falls;
+    send_write_back(new_line(), plan_of(3, 20, 0, 0, 1), at);
+    wait_cycles(30);
+    check_ecc_status();
+    expect_irq_steady(1'b0, rises, falls, "ECC_STATUS.CE with CTRL 9");
+    ahb_write(REG_CTRL, 32'hd);
+    wait_cycles(30);
+    if (irq !== 1'b1) fail("irq low with ECC_STATUS.CE and CE_IRQ_EN");
+    ahb_write(REG_ECC_STATUS, 32'h3);
+    wait_cycles(30);
+    if (irq !== 1'b0) fail("irq high after ECC_STATUS was cleared");
+
+    note("a core reset clears PROT_IRQ_EN");
+    ahb_write(REG_CTRL, 32'hf);
+    prot_set(0);
+    if (irq !== 1'b1) fail("irq low with ANSWER and PROT_IRQ_EN");
+    core_reset(48);
+    ahb_expect(REG_CTRL, 32'h0, "CTRL after a core reset");
+    ahb_expect(REG_PROT_ERR, 32'h0, "PROT_ERR after a core reset");
+    rises = irq_rises;
+    falls = irq_falls;
+    prot_set(0);
+    expect_irq_steady(1'b0, rises, falls, "ANSWER after a core reset");
+    ahb_write(REG_PROT_ERR, 32'h1);
+    ahb_write(REG_CTRL, 32'h1);
+  endtask
