--- a/tb/mud_tb.sv
+++ b/tb/mud_tb.sv
@@ -575,7 +575,8 @@
     if (u_smp.sent != u_smp.limit || u_chn.sent != u_chn.limit)
       fail($sformatf("inputs left over: samples %0d of %0d, channel %0d of %0d",
                      u_smp.sent, u_smp.limit, u_chn.sent, u_chn.limit));
-    expect_register(ADDR_STATUS, status, 32'h1F);
+    // The detector has drained after the traffic, so DRAINED is set.
+    expect_register(ADDR_STATUS, status | 32'h20, 32'h3F);
     expect_register(ADDR_SLOT_COUNT, slots_sent, 32'hFFFF);
     expect_register(ADDR_FREE_SLOTS, PHYSICAL_SLOTS, 32'h7F);
     if (irq !== 1'b0 && status == 0)
@@ -1189,7 +1190,7 @@
     write_register(ADDR_STATUS, 32'h5);
     write_register(ADDR_IRQ_EN, 32'h1F);
     expect_register(ADDR_STATUS, 32'h0, 32'h1F);
-    expect_register(ADDR_IRQ_EN, 32'h1F, 32'h1F);
+    expect_register(ADDR_IRQ_EN, 32'h1F, 32'h3F);
     expect_register(ADDR_SLOT_CFG, (symbols << 16) | subcarriers, 32'h000F_0FFF);
 
     // Clearing DET_EN holds both inputs off, and SLOT_CFG stays locked while a bundle slot is in use.
@@ -1679,6 +1680,256 @@
     end_checks(slots);
   endtask
 
+  // DRAINED
+
+  realtime core_rise_time = 0;
+  realtime irq_rise_time = 0;
+  always @(posedge clk_core)
+    core_rise_time = $realtime;
+  always @(posedge irq)
+    irq_rise_time = $realtime;
+
+  // Fail if irq rises before output beat last has been accepted.
+  task automatic expect_no_irq_until(input int last, input string what);
+    while (u_sym.received < last && !finished) begin
+      @(posedge pclk);
+      if (irq !== 1'b0 && u_sym.received < last) begin
+        fail($sformatf("irq high at output beat %0d of %0d, while %s was in flight", u_sym.received, last, what));
+        return;
+      end
+    end
+  endtask
+
+  task automatic wait_irq(input logic level, input int cycles, output int waited);
+    waited = 0;
+    while (irq !== level && waited < cycles) begin
+      @(posedge pclk);
+      waited++;
+    end
+  endtask
+
+  // Hold m_axis_sym_tready low with only the last output beat of a slot still to come, and that beat
+  // offered. The sink takes hold at each edge, so one more beat can pass after it is set.
+  task automatic hold_last_beat(input int last);
+    int waited;
+    @(posedge clk_core);
+    #(core_period / 4.0);
+    while (u_sym.received < last - 2) begin
+      @(posedge clk_core);
+      #(core_period / 4.0);
+    end
+    u_sym.hold = 1;
+    wait_core(4);
+    #(core_period / 4.0);
+
+    // let one beat through
+    if (u_sym.received == last - 2) begin
+      while (m_axis_sym_tvalid !== 1'b1) begin
+        @(posedge clk_core);
+        #(core_period / 4.0);
+      end
+      u_sym.hold = 0;
+      @(posedge clk_core);
+      #(core_period / 4.0);
+      u_sym.hold = 1;
+      wait_core(2);
+    end
+
+    waited = 0;
+    while (m_axis_sym_tvalid !== 1'b1 && waited < 4000) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    if (u_sym.received != last - 1 || m_axis_sym_tvalid !== 1'b1)
+      fail($sformatf("output beat %0d of %0d not held with the slot's last beat offered", u_sym.received, last));
+  endtask
+
+  // Release the held last beat offset clk_core cycles after the first pclk edge of an APB access to
+  // STATUS, a read or a write of one to DRAINED, and return DRAINED as the read saw it or as the write
+  // left it. The access starts at a pclk edge in the first 70% of a clk_core cycle, because the pclk
+  // edges drift by 4 ps a cycle against clk_core, and near the end of a cycle the bridge can take the
+  // access one clk_core cycle later.
+  task automatic drain_race(input int offset, input bit write, output bit drained);
+    logic [31:0] data;
+    bit done;
+    done = 0;
+    @(posedge pclk);
+    while ($realtime - core_rise_time > 0.7 * core_period)
+      @(posedge pclk);
+    fork
+      begin
+        if (write)
+          write_register(ADDR_STATUS, 32'h20);
+        else
+          read_register(ADDR_STATUS, data);
+        done = 1;
+      end
+    join_none
+    @(posedge pclk);
+    repeat (offset) @(posedge clk_core);
+    #(core_period / 4.0);
+    u_sym.hold = 0;
+    @(posedge clk_core);
+    #(core_period / 4.0);
+    u_sym.hold = 1;
+    wait (done);
+    wait_core(100);
+    if (write)
+      read_register(ADDR_STATUS, data);
+    drained = data[5];
+  endtask
+
+  // Run one slot with the channel sender stopped after it, and race its drain against an access.
+  task automatic drain_slot(input int slot, input int offset, input bit write, output bit drained);
+    write_register(ADDR_STATUS, 32'h20);
+    expect_register(ADDR_STATUS, 32'h0, 32'h20);
+    u_sym.hold = 0;
+    u_smp.limit = smp_slot_start(slot + 1);
+    u_sym.expect_limit = sym_slot_start(slot + 1);
+    feed_channel(chn_slot_start(slot + 1));
+    hold_last_beat(sym_slot_start(slot + 1));
+    wait_channel(chn_slot_start(slot + 1), 1000, $sformatf("channel of slot %0d", slot));
+    wait_samples(smp_slot_start(slot + 1), 1000, $sformatf("samples of slot %0d", slot));
+    wait_core(50);
+    expect_register(ADDR_STATUS, 32'h0, 32'h20);
+    drain_race(offset, write, drained);
+    if (u_sym.received != sym_slot_start(slot + 1))
+      fail($sformatf("last output beat of slot %0d not accepted after its release", slot));
+    note($sformatf("slot %0d: last beat released %0d clk_core cycles into a %s of STATUS, DRAINED %0d",
+                   slot, offset, write ? string'("clearing write") : string'("read"), drained));
+  endtask
+
+  // DRAINED after each drain, never in flight, against a clearing write, on irq and not at reset
+  task automatic test_drained();
+    logic [31:0] data;
+    int waited;
+    int polls;
+    int slot;
+    int low;
+    int high;
+    int middle;
+    bit drained;
+    realtime delay;
+    if (slots < 12)
+      fail("drained needs twelve slots");
+
+    // nothing at reset
+    note("no DRAINED from reset");
+    check_reset_values();
+    write_register(ADDR_IRQ_EN, 32'hFFFF_FFFF);
+    expect_register(ADDR_IRQ_EN, 32'h3F);
+    repeat (20) @(posedge pclk);
+    if (irq !== 1'b0)
+      fail("irq high after reset with IRQ_EN all ones");
+    reset_core(16);
+    u_smp.hold = 0;
+    u_chn.hold = 0;
+    expect_register(ADDR_STATUS, 32'h0);
+    expect_register(ADDR_IRQ_EN, 32'h0);
+    write_register(ADDR_IRQ_EN, 32'h20);
+    repeat (20) @(posedge pclk);
+    if (irq !== 1'b0)
+      fail("irq high after rst_core_n on an idle detector with IRQ_EN.DRAINED set");
+    expect_register(ADDR_STATUS, 32'h0);
+
+    // two slots back to back, then the channel sender stops
+    note("slots 0 and 1 with the channel sent ahead, then the channel sender stopped");
+    program_registers(0);
+    u_sym.expect_limit = sym_slot_start(2);
+    u_sym.enable = 1;
+    u_smp.limit = smp_slot_start(2);
+    fork
+      expect_no_irq_until(sym_slot_start(2), "slot 0 or 1");
+    join_none
+    feed_channel(chn_slot_start(2));
+    polls = 0;
+    while (u_sym.received < sym_slot_start(2) - 1 && polls < 400) begin
+      read_register(ADDR_STATUS, data);
+      if (data[5] && u_sym.received < sym_slot_start(2))
+        fail($sformatf("STATUS.DRAINED set at output beat %0d of %0d", u_sym.received, sym_slot_start(2)));
+      polls++;
+    end
+    wait_symbols(sym_slot_start(2), 20000, "slots 0 and 1");
+    wait_irq(1'b1, 20, waited);
+    if (irq !== 1'b1) begin
+      fail("irq low after the drain with IRQ_EN.DRAINED set");
+    end else begin
+      delay = irq_rise_time - u_sym.accept_time[sym_slot_start(2) - 1];
+      if (delay > 10.0 * pclk_period)
+        fail($sformatf("irq rose %0.1f ns after the last output beat, expected within 10 pclk cycles", delay));
+      else
+        note($sformatf("STATUS clear in %0d reads during the slots; irq %0.1f ns after the last output beat",
+                       polls, delay));
+    end
+    expect_register(ADDR_STATUS, 32'h20);
+
+    // irq follows IRQ_EN.DRAINED and the clear
+    note("irq with and without IRQ_EN.DRAINED");
+    write_register(ADDR_IRQ_EN, 32'h1F);
+    repeat (20) @(posedge pclk);
+    if (irq !== 1'b0)
+      fail("irq high with only STATUS.DRAINED set and IRQ_EN 1F");
+    write_register(ADDR_IRQ_EN, 32'h20);
+    wait_irq(1'b1, 20, waited);
+    if (irq !== 1'b1)
+      fail("irq low with STATUS.DRAINED set and IRQ_EN 20");
+    write_register(ADDR_STATUS, 32'h20);
+    wait_irq(1'b0, 20, waited);
+    if (irq !== 1'b0)
+      fail("irq high after STATUS.DRAINED was cleared");
+    expect_register(ADDR_STATUS, 32'h0);
+    write_register(ADDR_IRQ_EN, 32'h0);
+
+    // reconfigure in the drained state
+    note("DET_EN cleared and SLOT_CFG written after the drain");
+    write_register(ADDR_CTRL, 32'h0);
+    write_register(ADDR_SLOT_CFG, (symbols << 16) | subcarriers);
+    streams_off = 0;
+    write_register(ADDR_CTRL, 32'h1);
+
+    // Find the release offset at which the read sees DRAINED still clear, in the cycle of its set.
+    note("STATUS reads against the drain, to find the clk_core cycle of the set");
+    slot = 2;
+    low = 0;
+    high = 64;
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      drain_slot(slot, middle, 1'b0, drained);
+      slot++;
+      if (drained)
+        low = middle;
+      else
+        high = middle;
+    end
+    if (low == 0 || high == 64)
+      fail($sformatf("the reads place the set of DRAINED at offset %0d, outside the 1 to 63 searched", high));
+
+    // A clearing write one cycle after the set clears the bit, and one in the cycle of the set loses.
+    note($sformatf("clearing writes of STATUS.DRAINED at offsets %0d and %0d", low, high));
+    drain_slot(slot, low, 1'b1, drained);
+    slot++;
+    if (drained)
+      fail($sformatf("STATUS.DRAINED still set after a clearing write one cycle after its set (offset %0d)", low));
+    drain_slot(slot, high, 1'b1, drained);
+    slot++;
+    if (!drained)
+      fail($sformatf("STATUS.DRAINED cleared by a write in the cycle of its set (offset %0d)", high));
+    end_checks(slot);
+
+    // rst_core_n in mid-slot sets nothing
+    note($sformatf("rst_core_n in the middle of slot %0d", slot));
+    write_register(ADDR_STATUS, 32'h20);
+    u_sym.hold = 0;
+    u_smp.limit = smp_slot_start(slot + 1);
+    u_sym.expect_limit = sym_slot_start(slot + 1);
+    feed_channel(chn_slot_start(slot + 1));
+    wait_symbols(sym_slot_start(slot) + 8, 4000, $sformatf("first beats of slot %0d", slot));
+    reset_core(16);
+    expect_register(ADDR_STATUS, 32'h0);
+    wait_core(100);
+    expect_register(ADDR_STATUS, 32'h0);
+  endtask
+
   // run the test that the plusargs name
   initial begin
     string text;
@@ -1753,6 +2004,7 @@
       "errors": test_errors();
       "mbist": test_mbist();
       "workload": test_workload();
+      "drained": test_drained();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
--- a/design.json
+++ b/design.json
@@ -100,7 +100,8 @@
       "+test=resets +case=slots +verilator+rand+reset+2 +verilator+seed+5 +verilator+quiet",
       "+test=errors +case=basic +verilator+quiet",
       "+test=mbist +case=slots +verilator+quiet",
-      "+test=workload +case=full41 +verilator+quiet"
+      "+test=workload +case=full41 +verilator+quiet",
+      "+test=drained +case=ahead +verilator+quiet"
     ],
     "timescale": "1ns/1ps"
   },
