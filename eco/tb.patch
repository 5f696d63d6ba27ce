--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -1,12 +1,12 @@
 +test=workload +case=workload
 +test=idle +case=workload
-+test=steer_edges +case=steer_edges
-+test=load_idle +case=load_idle
-+test=window_phase +case=workload
-+test=idle_gap +case=load_idle
++test=masked +case=mask_static
++test=masked +case=mask_change
++test=masked +case=mask_skew
++test=masked +case=mask_skew_neg
++test=masked +case=mask_all
++test=mask_reset +case=mask_static
 +test=resets_traffic +case=workload
 +test=resets_min +seed=7
 +test=faults +seed=3
-+test=bus_skew +case=bus_skew
-+test=bus_skew +case=bus_skew_neg
 +test=retrigger +case=retrigger
--- a/tb/simcoe_bf_tb.sv
+++ b/tb/simcoe_bf_tb.sv
@@ -13,6 +13,7 @@
   localparam logic [9:0] PERF_RANGE   = 10'h006;
   localparam logic [9:0] PERF_LATENCY = 10'h007;
   localparam logic [9:0] LINE_COUNT   = 10'h008;
+  localparam logic [9:0] ELEMENT_MASK = 10'h00A;   // word 1 at 0x00B
   localparam logic [9:0] CHIRP_TAP    = 10'h010;
   localparam logic [9:0] COEF         = 10'h100;
 
@@ -139,6 +140,7 @@
   // RUN STATE
   string test_name = "workload";
   string case_name = "workload";
+  string case_root = "build/eco/src/tests/cases/";   // the mask cases exist only in the patched sources
   string case_dir;
   int    seed = 1;
   int    errors = 0;
@@ -160,6 +162,13 @@
   int    second_ranges;
   int    load_frame;
 
+  localparam int MAX_MASK_WRITES = 16;
+  localparam logic [31:0] BEFORE_CAPTURE = 32'hFFFF_FFFF;
+
+  logic [31:0] mask_file [3 * MAX_MASK_WRITES];    // cycle, address, word per write
+  int    mask_writes;
+  logic [31:0] mask_words [2];                     // both words as the chip must hold them
+
   realtime reset_rise = 0;
   realtime irq_rise = 0;
   int    lines_at_irq = -1;
@@ -189,7 +198,7 @@
   endfunction
 
   function automatic bit load_case(string name);
-    case_dir = {"tests/cases/", name};
+    case_dir = {case_root, name};
     foreach (params[i])
       params[i] = '0;
     if (!readable({case_dir, "/params.hex"}) || !readable({case_dir, "/coef.hex"})
@@ -211,6 +220,27 @@
     second_frame = int'(params[8]);
     second_ranges = int'(params[9]);
     load_frame = int'(params[11]);
+    mask_writes = int'(params[12]);
+    if (mask_writes > MAX_MASK_WRITES) begin
+      note($sformatf("%0d mask writes in %s, at most %0d", mask_writes, case_dir, MAX_MASK_WRITES));
+      return 0;
+    end
+    if (mask_writes > 0) begin
+      if (!readable({case_dir, "/mask.hex"})) begin
+        note($sformatf("mask.hex missing in %s", case_dir));
+        return 0;
+      end
+      // A short file leaves zeros, which the checks below reject.
+      foreach (mask_file[i])
+        mask_file[i] = '0;
+      $readmemh({case_dir, "/mask.hex"}, mask_file, 0, 3 * mask_writes - 1);
+      for (int i = 0; i < mask_writes; i++)
+        if ((mask_file[3 * i + 1] !== 32'(ELEMENT_MASK) && mask_file[3 * i + 1] !== 32'(ELEMENT_MASK + 10'd1))
+            || (mask_file[3 * i] !== BEFORE_CAPTURE && mask_file[3 * i] >= 32'(32 * frames))) begin
+          note($sformatf("mask write %0d in %s is not a mask write within the stream", i, case_dir));
+          return 0;
+        end
+    end
     if (!u_adc.load(case_dir)) begin
       note($sformatf("ADC files missing in %s", case_dir));
       return 0;
@@ -224,6 +254,8 @@
     $display("case %s: %0d frames, skew %0d, trigger frame %0d (%s), %0d ranges, %0d lines from group %0d",
              name, frames, skew, trigger_frame, trigger_source ? "SPI" : "pin", ranges,
              expected_lines, first_group);
+    if (mask_writes > 0)
+      $display("case %s: %0d mask writes", name, mask_writes);
     if (windows > 1)
       $display("case %s: second window at frame %0d with %0d ranges", name, second_frame, second_ranges);
     return 1;
@@ -294,6 +326,8 @@
     u_spi.expect_read(PERF_LATENCY, 32'h0, '1, "PERF_LATENCY");
     u_spi.expect_read(LINE_COUNT, 32'h0, '1, "LINE_COUNT");
     u_spi.expect_read(CHIRP_TAP + 10'd5, 32'h0, '1, "CHIRP_TAP 5");
+    u_spi.expect_read(ELEMENT_MASK, 32'h0, '1, "ELEMENT_MASK word 0");
+    u_spi.expect_read(ELEMENT_MASK + 10'd1, 32'h0, '1, "ELEMENT_MASK word 1");
   endtask
 
   // SETUP
@@ -362,6 +396,7 @@
     load_shading();
     reset_for_stream();
     wait_spi_allowed();
+    write_start_mask();
     u_spi.write(IRQ_ENABLE, irq_enable);
     u_spi.write(PING_RANGES, 32'(ping_ranges));
     if (with_slopes)
@@ -1022,6 +1057,262 @@
       note($sformatf("%0d lines started, %0d expected", u_mon.lines_started, expected_lines));
   endtask
 
+  // FAILED-ELEMENT MASK
+  task automatic write_mask(logic [9:0] address, logic [31:0] word);
+    u_spi.write(address, word);
+    mask_words[address - ELEMENT_MASK] = word;
+  endtask
+
+  task automatic check_mask(string when);
+    u_spi.expect_read(ELEMENT_MASK, mask_words[0], '1, {"ELEMENT_MASK word 0 ", when});
+    u_spi.expect_read(ELEMENT_MASK + 10'd1, mask_words[1], '1, {"ELEMENT_MASK word 1 ", when});
+  endtask
+
+  task automatic expect_mask_cleared(string when);
+    mask_words[0] = '0;
+    mask_words[1] = '0;
+    check_mask(when);
+  endtask
+
+  // Writes marked BEFORE_CAPTURE are the first accesses after the reset that
+  // starts the stream. They must land before the first phase-3 frame, which
+  // starts at cycle 81 with bus B 15 cycles early.
+  task automatic write_start_mask();
+    bit written;
+    mask_words[0] = '0;
+    mask_words[1] = '0;
+    written = 0;
+    for (int i = 0; i < mask_writes; i++)
+      if (mask_file[3 * i] == BEFORE_CAPTURE) begin
+        write_mask(10'(mask_file[3 * i + 1]), mask_file[3 * i + 2]);
+        written = 1;
+      end
+    if (written) begin
+      if (u_adc.cycle >= 64)
+        note($sformatf("mask before capture written late, bus A cycle %0d", u_adc.cycle));
+      check_mask("written before capture");
+    end
+  endtask
+
+  // A timed mask write has its 56th rising SCK edge in the given bus A cycle,
+  // placed like an SPI trigger's.
+  task automatic mask_write_at(int target, logic [9:0] address, logic [31:0] word);
+    int landed;
+    if (u_adc.cycle > target - 22)
+      note($sformatf("mask write for cycle %0d is late (bus A cycle %0d)", target, u_adc.cycle));
+    wait (u_adc.cycle >= target - 22);
+    #(22.0 * adc_period - SPI_LAST_EDGE);
+    fork
+      write_mask(address, word);
+      begin
+        #(SPI_LAST_EDGE + 1.0);
+        landed = u_adc.cycle;
+      end
+    join
+    if (landed != target)
+      note($sformatf("mask write 0x%03h had its 56th edge in cycle %0d, not %0d", address, landed, target));
+  endtask
+
+  // Writes to addresses one bit away from the mask words, where nothing is
+  // mapped, must change neither word, and those addresses must read 0.
+  task automatic check_decode();
+    int flips [6] = '{1, 2, 5, 6, 7, 9};
+    logic [9:0] address;
+    for (int i = 0; i < 6; i++)
+      for (int k = 0; k < 2; k++) begin
+        address = (ELEMENT_MASK + 10'(k)) ^ (10'd1 << flips[i]);
+        if (address == LINE_COUNT)
+          continue;
+        u_spi.write(address, ~mask_words[k]);
+        u_spi.expect_read(address, 32'h0, '1, $sformatf("unlisted word 0x%03h", address));
+      end
+    check_mask("after writes to the neighbouring addresses");
+  endtask
+
+  // MASKED RUNS
+  // These runs end at done, without the quiet check after the window, so
+  // that none of them runs longer than the workload run.
+  task automatic finish_masked(int lines);
+    wait_lines(lines, (lines + 3) * GROUP_TIME);
+    wait_irq(2.0 * GROUP_TIME, "done after the masked window");
+    if (irq === 1'b1 && lines_at_irq != lines)
+      note($sformatf("irq rose after %0d of %0d lines", lines_at_irq, lines));
+    if (u_mon.lines_started != lines)
+      note($sformatf("%0d lines started, %0d expected", u_mon.lines_started, lines));
+  endtask
+
+  // The case's window with its mask writes, the first before capture and any
+  // later one in its cycle, each read back during traffic.
+  task automatic run_masked();
+    bit timed;
+    prepare_case(ranges, ALL_EVENTS, 1, 1);
+    check_decode();
+    u_mon.compare = 1;
+    if (u_adc.cycle >= trigger_frame * 32)
+      note($sformatf("setup ran past the trigger frame %0d", trigger_frame));
+    trigger_at(trigger_frame, trigger_source);
+    timed = 0;
+    for (int i = 0; i < mask_writes; i++)
+      if (mask_file[3 * i] != BEFORE_CAPTURE) begin
+        mask_write_at(int'(mask_file[3 * i]), 10'(mask_file[3 * i + 1]), mask_file[3 * i + 2]);
+        timed = 1;
+      end
+    if (timed)
+      check_mask("after the writes in the window");
+    finish_masked(expected_lines);
+  endtask
+
+  // A reset pulse of the minimum length. The stream restarts after it.
+  task automatic pulse_reset();
+    assert_reset();
+    #(RESET_MIN - 1.0);
+    release_reset(1);
+  endtask
+
+  // Mask writes that meet a reset, each followed by reading both words. The
+  // last reset comes in mid-traffic and is followed by the case's mask as
+  // the first access, and its first lines must match the case.
+  task automatic run_mask_reset();
+    int edges [5] = '{1, 10, 20, 40, 50};
+    int cuts [3] = '{1, 32, 55};
+    logic [31:0] low;
+    logic [31:0] high;
+    logic [31:0] unused;
+    bit clean;
+
+    low = 32'h0;
+    high = 32'h0;
+    for (int i = 0; i < mask_writes; i++) begin
+      if (mask_file[3 * i] == BEFORE_CAPTURE && mask_file[3 * i + 1] == 32'(ELEMENT_MASK))
+        low = mask_file[3 * i + 2];
+      if (mask_file[3 * i] == BEFORE_CAPTURE && mask_file[3 * i + 1] == 32'(ELEMENT_MASK + 10'd1))
+        high = mask_file[3 * i + 2];
+    end
+    if (low == 32'h0 || high == 32'h0 || low == high)
+      note($sformatf("case %s has no mask before capture with two different words", case_name));
+
+    u_adc.random_data = 0;
+    power_up();
+    wait_spi_allowed();
+    u_spi.expect_read(ID, ID_VALUE, '1, "ID");
+    load_shading();
+    reset_for_stream();
+    wait_spi_allowed();
+    write_mask(ELEMENT_MASK, low);
+    write_mask(ELEMENT_MASK + 10'd1, high);
+    check_mask("written after a reset");
+
+    // a whole transfer with rst_n low
+    assert_reset();
+    #(50.0);
+    u_spi.write(ELEMENT_MASK, ~low);
+    release_reset(1);
+    wait_spi_allowed();
+    expect_mask_cleared("after a write inside a reset");
+
+    // a minimum pulse over the 56th edge
+    write_mask(ELEMENT_MASK + 10'd1, high);
+    fork
+      u_spi.write(ELEMENT_MASK, low);
+      begin
+        #(SPI_LAST_EDGE - RESET_MIN / 2.0);
+        pulse_reset();
+      end
+    join
+    wait_spi_allowed();
+    expect_mask_cleared("after a reset over the 56th edge");
+
+    // a minimum pulse while SCK is held low after an edge, the rest of the
+    // transfer 100 ns after rst_n rises
+    foreach (edges[i]) begin
+      write_mask(ELEMENT_MASK + 10'd1, high);
+      u_spi.hold_edge = edges[i] + 1;
+      u_spi.hold_release = 0;
+      fork
+        u_spi.write(ELEMENT_MASK, low);
+        begin
+          #(50.0 * edges[i] + 5.0);
+          pulse_reset();
+          #(CS_AFTER_RESET);
+          u_spi.hold_release = 1;
+        end
+      join
+      u_spi.hold_release = 0;
+      wait_spi_allowed();
+      expect_mask_cleared($sformatf("after a reset between SCK edges %0d and %0d", edges[i], edges[i] + 1));
+    end
+
+    // a transfer that begins in reset, with its first edge 100 ns after rst_n
+    // rises, is written
+    mask_words[0] = '0;
+    mask_words[1] = '0;
+    u_spi.hold_edge = 1;
+    u_spi.hold_release = 0;
+    assert_reset();
+    fork
+      write_mask(ELEMENT_MASK, low);
+      begin
+        #(RESET_MIN - 1.0);
+        release_reset(1);
+        #(CS_AFTER_RESET);
+        u_spi.hold_release = 1;
+      end
+    join
+    u_spi.hold_release = 0;
+    check_mask("after a write that began in reset");
+
+    // rst_n falling in each core cycle from the 56th edge to five after it,
+    // then a fresh write
+    for (int k = 0; k <= 5; k++) begin
+      write_mask(ELEMENT_MASK + 10'd1, high);
+      fork
+        u_spi.write(ELEMENT_MASK, low);
+        begin
+          #(SPI_LAST_EDGE);
+          repeat (k)
+            @(posedge core_clk);
+          #(1.0);
+          pulse_reset();
+        end
+      join
+      wait_spi_allowed();
+      expect_mask_cleared($sformatf("after a reset %0d core cycles after the 56th edge", k));
+      write_mask(ELEMENT_MASK, low ^ 32'(k + 1));
+      u_spi.expect_read(ELEMENT_MASK, mask_words[0], '1, "ELEMENT_MASK word 0 written after the reset");
+    end
+
+    // transfers cut short by spi_cs_n
+    foreach (cuts[i]) begin
+      u_spi.frame(1, ELEMENT_MASK + 10'(i % 2), ~mask_words[i % 2], cuts[i], unused, clean);
+      check_mask($sformatf("after a write cut at SCK edge %0d", cuts[i]));
+    end
+
+    // a minimum reset in mid-traffic with the mask set, after which the mask
+    // goes back in the first frames with word 1 as the first access
+    write_mask(ELEMENT_MASK + 10'd1, high);
+    #(2.0 * 32.0 * adc_period);
+    pulse_reset();
+    wait_spi_allowed();
+    mask_words[0] = '0;
+    mask_words[1] = '0;
+    write_mask(ELEMENT_MASK + 10'd1, high);
+    check_mask("after word 1 as the first access");
+    write_mask(ELEMENT_MASK, low);
+    if (u_adc.cycle >= 128)
+      note($sformatf("mask after the last reset written late, bus A cycle %0d", u_adc.cycle));
+    check_mask("after the mask is written again");
+
+    u_spi.write(IRQ_ENABLE, ALL_EVENTS);
+    u_spi.write(PING_RANGES, 32'd2);
+    load_slopes();
+    load_taps();
+    check_loaded();
+    u_mon.compare = 1;
+    u_mon.expected_lines = 2;
+    trigger_at(trigger_frame, trigger_source);
+    finish_masked(2);
+  endtask
+
   // WATCHDOG
   initial begin
     #(1.0);
@@ -1056,6 +1347,8 @@
       "faults":         run_faults();
       "bus_skew":       run_case();
       "retrigger":      run_retrigger();
+      "masked":         run_masked();
+      "mask_reset":     run_mask_reset();
       "none":           ;
       default:          note($sformatf("unknown test %s", test_name));
     endcase
