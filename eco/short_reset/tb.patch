Bench runs of short rst_n and presetn pulses in mid-traffic

diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -6,7 +6,7 @@
 cd "$root"
 
 out=build/bench
-tests=(workload swap capture startstop reset_core reset_apb apb phase trim standby over_range flag_states)
+tests=(workload swap capture startstop reset_core,short_reset reset_apb,short_reset_apb apb phase trim standby over_range flag_states)
 period_ns=1.0
 jobs=${JOBS:-4}
 
@@ -75,7 +75,9 @@
   while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
     wait -n
   done
-  "$out/obj/bench" +verilator+seed+1 "+test=$test" "+period_ns=$period_ns" > "$out/run.$test.log" 2>&1 &
+  then=
+  [ "${test#*,}" != "$test" ] && then="+then=${test#*,}"
+  "$out/obj/bench" +verilator+seed+1 "+test=${test%%,*}" $then "+period_ns=$period_ns" > "$out/run.$test.log" 2>&1 &
 done
 wait
 run_end=$(date +%s.%N)
diff -ruN a/tb/tical_tb.sv b/tb/tical_tb.sv
--- a/tb/tical_tb.sv
+++ b/tb/tical_tb.sv
@@ -104,6 +104,9 @@
 
   // run settings
   string test_name = "";
+  // +then=NAME runs a second scenario in the same run, after the first
+  string then_name = "";
+  bit then_go = 1'b0;
   bit configured = 1'b0;
   bit started = 1'b0;
   real period = 1.0;
@@ -264,6 +267,7 @@
   int edges_b = 0;
 
   int marker_period = 16;
+  int marker_spread = 0;
   int next_marker = 8;
   int last_marker = -1000;
   bit marker_quiet = 1'b0;
@@ -365,6 +369,8 @@
     if (!marker_quiet && index >= next_marker) begin
       frame = 1'b1;
       next_marker = index + marker_period;
+      if (marker_spread > 0)
+        next_marker += random_between(0, marker_spread);
       last_marker = index;
       if (swap_waiting) begin
         swap_waiting = 1'b0;
@@ -566,6 +572,15 @@
 
   always @(negedge rst_n) reset_hit = 1'b1;
 
+  // With strict_restart set, out_valid must be low after the first core_clk edge that follows the fall of
+  // rst_n, however short the pulse, and a restart may use no vector captured before rst_n rose.
+  bit strict_restart = 1'b0;
+  realtime reset_fall = 0.0;
+  realtime reset_rise = 0.0;
+
+  always @(negedge rst_n) reset_fall = $realtime;
+  always @(posedge rst_n) reset_rise = $realtime;
+
   function automatic longint to_ps(realtime value);
     return longint'(value * 1000.0 + 0.5);
   endfunction
@@ -781,6 +796,9 @@
                      launch, candidates.size(), candidates[0], lanes_text(expected_output(candidates[0])), lanes_text(out_data)));
     if (chosen != candidates[0])
       later_frame_starts++;
+    if (strict_restart && earliest_capture(chosen - 1) < reset_rise)
+      fail($sformatf("first valid vector %0d launched at %0.3f ns follows alignment vector %0d, captured at %0.3f ns, before rst_n rose at %0.3f ns",
+                     chosen, launch, chosen - 1, earliest_capture(chosen - 1), reset_rise));
     streaming = 1'b1;
     stream_stopped = 1'b0;
     stream_offset = start_offset;
@@ -799,6 +817,9 @@
     was_hit = reset_hit;
     reset_hit = 1'b0;
 
+    if (strict_restart && reset_fall < launch && reset_fall > launch - period && out_valid !== 1'b0)
+      fail($sformatf("out_valid is not low after the core_clk edge at %0.3f ns, the first after rst_n fell at %0.3f ns", launch, reset_fall));
+
     // reset
     if (reset_now || was_hit) begin
       if (reset_now) begin
@@ -929,6 +950,7 @@
   bit apb_dropped = 1'b0;
   int apb_waits = 0;
   bit apb_in_access = 1'b0;
+  bit presetn_hit = 1'b0;
   realtime apb_done_time = 0.0;
   realtime apb_access_edge = 0.0;
   // pwdata driven in reads
@@ -940,6 +962,9 @@
   logic [11:0] request_address = '0;
   logic [31:0] request_data = '0;
 
+  // The master is reset by presetn as well, so a pulse between two samples drops the transfer too.
+  always @(negedge presetn) presetn_hit = 1'b1;
+
   // One master process serves every transfer, which keeps the compiled bench small.
   task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data, bit at_once = 1'b0);
     request_write = write;
@@ -960,6 +985,7 @@
         #(APB_DRIVE);
       end
       apb_dropped = 1'b0;
+      presetn_hit = 1'b0;
       apb_error = 1'b0;
       apb_rdata = '0;
       apb_waits = 0;
@@ -976,7 +1002,7 @@
       forever begin
         @(negedge pclk);
         #(PCLK_PERIOD / 2.0 - APB_SAMPLE);
-        if (!presetn) begin
+        if (!presetn || presetn_hit) begin
           apb_dropped = 1'b1;
           break;
         end
@@ -1192,6 +1218,9 @@
 
   task automatic bring_up();
     #(1.3);
+    // A follow-on scenario resets a channel that has already run
+    if (epoch_first.size() > 0)
+      core_reset_assert();
     rst_n = 1'b0;
     presetn = 1'b0;
     repeat (3) @(posedge pclk);
@@ -1203,7 +1232,8 @@
     expected_active = IDENTITY_SET;
     wait_core_answers();
     read_id();
-    add_epoch(0, 0);
+    if (epoch_first.size() == 0)
+      add_epoch(0, 0);
     reg_expect(ADDR_STATUS, STATUS_AFTER_RESET);
     reg_expect(ADDR_CONFIG, 32'h0);
     note($sformatf("out of reset, TAPS %0d", taps));
@@ -2523,11 +2553,284 @@
     note($sformatf("%0d STATUS reads, %0d decide TRIM_OVER_RANGE and %0d OUT_OVER_RANGE", flag_reads, flag_decided[0], flag_decided[1]));
   endtask
 
+  // short resets
+
+  // One rst_n pulse `fall` ns after a core_clk edge, acq_run held high. The valid vectors that follow
+  // rewrite every FIFO entry, so each pulse meets entries of the run it cuts. With a marker on every fourth
+  // vector, `shift` moves the next pulse against them, so that over four pulses the entries written
+  // before a reset hold a marker at each place.
+  task automatic restart_pulse(real fall, real width, int shift);
+    @(posedge core_clk);
+    #(fall);
+    core_reset_pulse(width);
+    wait_valid(70 + shift);
+  endtask
+
+  task automatic test_short_reset();
+    // Phases from core_clk, falls after a core_clk edge and widths in ns. No fall or rise of rst_n
+    // coincides with a clock edge, where the order of events in the simulator would decide.
+    real phase_pairs [4][2] = '{'{0.1, 0.3}, '{0.204, 0.37}, '{0.7, 0.25}, '{0.95, 0.45}};
+    real falls [4] = '{0.8, 0.725, 0.15, 0.55};
+    real widths [5] = '{1.0, 1.248, 0.21, 0.49, 2.0};
+    int offsets [3] = '{2, 1, 0};
+    int pulses = 0;
+
+    watchdog_limit = $realtime + 200_000.0;
+    strict_restart = 1'b1;
+    bring_up();
+    marker_period = 4;
+
+    foreach (offsets[position]) begin
+      set_config(offsets[position]);
+      foreach (phase_pairs[pair]) begin
+        set_adc_phases(phase_pairs[pair][0], phase_pairs[pair][1], 0, 0);
+        start_run();
+        wait_valid(70);
+        foreach (falls[place])
+          foreach (widths[width])
+            for (int shift = 0; shift < (offsets[position] > 0 ? 4 : 1); shift++) begin
+              restart_pulse(falls[place], widths[width], shift);
+              pulses++;
+            end
+        wait_core_answers();
+        reg_expect(ADDR_CONFIG, 32'(offsets[position]));
+        status_expect(RUNNING | LOCKED | (32'(IDENTITY_SET) << 8), RUNNING | LOCKED | SLIP | LOAD_BUSY | SET_FIELD);
+        stop_run();
+      end
+    end
+    note($sformatf("%0d short rst_n pulses, each followed by a restart", pulses));
+  endtask
+
+  // APB against short resets
+
+  int refused_edges_most = 0;
+  int answered_edge_least = 1000;
+
+  // A pulse `fall` ns after a pclk edge, then back-to-back CONFIG accesses from `gap` pclk cycles after it,
+  // the first of them a write when write_first is set. After rst_n an access may be refused, at once, until
+  // the core has answered once, and after presetn every access is served.
+  task automatic access_after_pulse(bit channel, real fall, real width, int gap, bit write_first);
+    int wanted;
+    int edge_number;
+    realtime released;
+    bit answered = 1'b0;
+    int extra = 0;
+    string kind = channel ? "rst_n" : "presetn";
+
+    @(posedge pclk);
+    #(fall);
+    if (channel) begin
+      core_reset_pulse(width);
+    end else begin
+      presetn = 1'b0;
+      #(width);
+      presetn = 1'b1;
+      config_offset = 0;
+    end
+    released = $realtime;
+    repeat (gap) @(posedge pclk);
+    if (gap > 0)
+      #(APB_DRIVE);
+
+    for (int attempt = 0; attempt < 20 && extra < 3; attempt++) begin
+      wanted = (config_offset == 1) ? 2 : 1;
+      apb_transfer(attempt == 0 && write_first, ADDR_CONFIG, 32'(wanted), 1'b1);
+      edge_number = int'($floor((apb_access_edge - released) / PCLK_PERIOD)) + 1;
+      if (apb_dropped)
+        fail($sformatf("bench: a CONFIG access after a %0.3f ns %s pulse was dropped", width, kind));
+      if (apb_error) begin
+        if (!channel || answered)
+          fail($sformatf("CONFIG %s with its access phase at %0.3f ns ended with pslverr, %0.3f ns after a %0.3f ns %s pulse%s", (attempt == 0 && write_first) ? "write" : "read",
+                         apb_access_edge, apb_access_edge - released, width, kind, answered ? " and after an access that was served" : ""));
+        if (apb_waits > AT_ONCE_WAITS)
+          fail($sformatf("CONFIG access refused after rst_n took %0d wait states", apb_waits));
+        if (edge_number > refused_edges_most)
+          refused_edges_most = edge_number;
+      end else begin
+        if (attempt == 0 && write_first)
+          config_offset = wanted;
+        else if (apb_rdata !== 32'(config_offset))
+          fail($sformatf("CONFIG reads 0x%08x %0.3f ns after a %0.3f ns %s pulse, expected %0d", apb_rdata, $realtime - released, width, kind, config_offset));
+        if (channel && !answered && edge_number < answered_edge_least)
+          answered_edge_least = edge_number;
+        answered = 1'b1;
+        extra++;
+      end
+    end
+    if (!answered)
+      fail($sformatf("core registers still refused 20 accesses after a %0.3f ns rst_n pulse", width));
+    repeat (4) @(posedge pclk);
+    reg_expect(ADDR_CONFIG, 32'(config_offset));
+  endtask
+
+  // The pulse falls `delay` ns after penable rises, so that the transfer waits for the core or is just
+  // taken. A transfer cut by presetn is dropped by the master too.
+  task automatic pulse_during_access(bit channel, bit write, logic [11:0] address, logic [31:0] data, real delay, real width);
+    realtime asserted;
+    fork
+      apb_transfer(write, address, data);
+      begin
+        wait (apb_in_access);
+        #(delay);
+        if (pready === 1'b1)
+          fail("bench: the transfer finished before the reset could meet it");
+        asserted = $realtime;
+        if (channel) begin
+          core_reset_assert();
+          #(width);
+          rst_n = 1'b1;
+        end else begin
+          presetn = 1'b0;
+          #(width);
+          presetn = 1'b1;
+          config_offset = 0;
+        end
+      end
+    join
+    if (channel) begin
+      if (apb_dropped || !apb_error)
+        fail($sformatf("an access to 0x%03x met by a %0.3f ns rst_n pulse did not end with pslverr", address, width));
+      if (apb_done_time - asserted > 3.0 * PCLK_PERIOD)
+        fail($sformatf("an access to 0x%03x met by rst_n ended %0.3f ns after it, more than three pclk cycles", address, apb_done_time - asserted));
+    end else if (!apb_dropped) begin
+      fail($sformatf("bench: an access to 0x%03x met by a %0.3f ns presetn pulse was not dropped", address, width));
+    end
+  endtask
+
+  // ARM cut by rst_n may have run before the reset, which ends capture, so capture must read idle afterwards.
+  task automatic arm_against_reset(real delay, real width);
+    pulse_during_access(1'b1, 1'b1, ADDR_COMMAND, CMD_ARM, delay, width);
+    wait_core_answers();
+    status_expect(32'(IDENTITY_SET) << 8, CAP_ARMED | CAP_DONE | LOAD_BUSY | SET_FIELD);
+    #(100.0);
+    status_expect(32'(IDENTITY_SET) << 8, CAP_ARMED | CAP_DONE | LOAD_BUSY | SET_FIELD);
+    reg_expect(ADDR_CONFIG, 32'(config_offset));
+  endtask
+
+  // A dropped CONFIG write is never carried out after presetn, which returns CONFIG to 0.
+  task automatic config_against_presetn(real delay, real width, bit write_after);
+    set_config(1);
+    pulse_during_access(1'b0, 1'b1, ADDR_CONFIG, 32'h2, delay, width);
+    if (write_after) begin
+      apb_transfer(1'b1, ADDR_CONFIG, 32'h1, 1'b1);
+      if (apb_dropped || apb_error)
+        fail($sformatf("CONFIG write in the first pclk cycle after a %0.3f ns presetn pulse ended with pslverr", width));
+      config_offset = 1;
+    end else begin
+      apb_transfer(1'b0, ADDR_CONFIG, 32'h0, 1'b1);
+      if (apb_dropped || apb_error || apb_rdata !== 32'h0)
+        fail($sformatf("CONFIG read in the first pclk cycle after a %0.3f ns presetn pulse: pslverr %0d, data 0x%08x, expected 0",
+                       width, apb_error, apb_rdata));
+    end
+    repeat (4) @(posedge pclk);
+    reg_expect(ADDR_CONFIG, 32'(config_offset));
+    reg_expect(ADDR_COEF_ADDR, 32'h0);
+    reg_expect(ADDR_CONFIG, 32'(config_offset));
+  endtask
+
+  // A COEF_HI write cut by presetn may have reached its word, but never another one, and never after
+  // the reset, when COEF_ADDR and the staged word are 0.
+  task automatic coef_against_presetn(int address, real delay, real width);
+    logic [63:0] original [3];
+    logic [63:0] written;
+    logic [31:0] low;
+    logic [31:0] high;
+    int words [3];
+
+    words[0] = address;
+    words[1] = (address + 1) & 255;
+    words[2] = 0;
+    for (int position = 0; position < 3; position++)
+      original[position] = macro_mirror[words[position]];
+    written = {32'hFACE_0000 | 32'(address), 32'h0FED_0000 | 32'(address)};
+    reg_write(ADDR_COEF_ADDR, 32'(address));
+    reg_write(ADDR_COEF_LO, written[31:0]);
+    pulse_during_access(1'b0, 1'b1, ADDR_COEF_HI, written[63:32], delay, width);
+
+    apb_transfer(1'b0, ADDR_COEF_ADDR, 32'h0, 1'b1);
+    if (apb_dropped || apb_error || apb_rdata !== 32'h0)
+      fail($sformatf("COEF_ADDR read in the first pclk cycle after a %0.3f ns presetn pulse: pslverr %0d, data 0x%08x, expected 0",
+                     width, apb_error, apb_rdata));
+    repeat (4) @(posedge pclk);
+    reg_expect(ADDR_COEF_ADDR, 32'h0);
+    reg_expect(ADDR_CONFIG, 32'(config_offset));
+    for (int position = 0; position < 3; position++) begin
+      reg_write(ADDR_COEF_ADDR, 32'(words[position]));
+      reg_read(ADDR_COEF_LO, low);
+      reg_read(ADDR_COEF_HI, high);
+      if (position == 0 && {high, low} === written)
+        macro_mirror[address] = written;
+      else if ({high, low} !== original[position])
+        fail($sformatf("word %0d is 0x%016x after a COEF_HI write met by presetn, expected 0x%016x", words[position], {high, low}, original[position]));
+    end
+  endtask
+
+  task automatic test_short_reset_apb();
+    // Falls and rises stay off the clock edges, as in short_reset.
+    real widths [5] = '{0.21, 0.49, 1.0, 1.248, 2.0};
+    real falls [3] = '{0.3, 4.85, 9.9};
+    real delays [6] = '{0.3, 8.75, 9.45, 10.6, 12.35, 16.3};
+    logic [31:0] data;
+    int id_waits;
+    int core_waits;
+
+    watchdog_limit = $realtime + 200_000.0;
+    strict_restart = 1'b1;
+    marker_period = 5;
+    marker_spread = 1;
+    bring_up();
+    for (int word = 0; word < 2; word++)
+      write_word(word, {32'h5A5A_0000 | 32'(word), 32'hA5A5_0000 | 32'(word)});
+    for (int word = 200; word < 212; word++)
+      write_word(word, {32'h3C3C_0000 | 32'(word), 32'hC3C3_0000 | 32'(word)});
+
+    // wait states at 100 MHz pclk and 1 GHz core_clk
+    reg_read(ADDR_ID, data);
+    id_waits = apb_waits;
+    reg_read(ADDR_STATUS, data);
+    core_waits = apb_waits;
+
+    // accesses in the first pclk cycles after each reset, channel stopped
+    set_config(2);
+    foreach (widths[width])
+      foreach (falls[place])
+        for (int gap = 0; gap < 3; gap++) begin
+          access_after_pulse(1'b1, falls[place], widths[width], gap, gap == 1);
+          access_after_pulse(1'b0, falls[place], widths[width], gap, gap != 1);
+        end
+
+    // CONFIG write cut by presetn
+    foreach (widths[width])
+      foreach (delays[place])
+        config_against_presetn(delays[place], widths[width], place % 2 == 1);
+
+    // accesses cut by either reset in mid-traffic
+    set_config(1);
+    start_run();
+    wait_valid(70);
+    foreach (widths[width])
+      foreach (delays[place]) begin
+        interrupted_coef_write(200 + 2 * (place % 3), delays[place], widths[width]);
+        arm_against_reset(delays[place], widths[width]);
+        coef_against_presetn(207 + 2 * (place % 2), delays[place], widths[width]);
+        wait_valid(70);
+      end
+    stop_run();
+    verify_words(0, 2);
+    verify_words(200, 12);
+
+    $display("FIGURE id_access_waits %0d", id_waits);
+    $display("FIGURE core_access_waits %0d", core_waits);
+    $display("FIGURE refused_pclk_edges_after_rst_n %0d", refused_edges_most);
+    $display("FIGURE first_answered_pclk_edge_after_rst_n %0d", answered_edge_least);
+  endtask
+
   // main
 
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    void'($value$plusargs("then=%s", then_name));
     if (!$value$plusargs("period_ns=%f", period))
       period = 1.0;
     if ($value$plusargs("seed=%d", seed))
@@ -2554,12 +2857,21 @@
     join_none
 
     note($sformatf("test %s, core_clk period %0.3f ns", test_name, period));
-    if (!(test_name inside {"workload", "swap", "capture", "startstop", "reset_core", "reset_apb", "apb", "phase", "trim", "standby", "over_range", "flag_states"}))
+    if (!(test_name inside {"workload", "swap", "capture", "startstop", "reset_core", "reset_apb", "apb", "phase", "trim", "standby", "over_range", "flag_states",
+                          "short_reset", "short_reset_apb"}))
       fail($sformatf("unknown test %s", test_name));
+    if (!(then_name inside {"", "short_reset", "short_reset_apb"}))
+      fail($sformatf("unknown follow-on test %s", then_name));
     started = 1'b1;
   end
 
   task automatic finish_run();
+    if (then_name != "" && !then_go) begin
+      note($sformatf("test %s done, test %s follows", test_name, then_name));
+      test_name = then_name;
+      then_go = 1'b1;
+      wait (1'b0);
+    end
     repeat (20) @(posedge core_clk);
     if (latency_samples == 0)
       fail("no sample latency was measured");
@@ -2666,5 +2978,25 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (started);
+    if (then_name == "short_reset")
+      wait (then_go);
+    if (test_name == "short_reset") begin
+      test_short_reset();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (then_name == "short_reset_apb")
+      wait (then_go);
+    if (test_name == "short_reset_apb") begin
+      test_short_reset_apb();
+      finish_run();
+    end
+  end
 
 endmodule
