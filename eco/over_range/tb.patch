Testbench runs of register map version 2: the over-range flags

diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -6,7 +6,7 @@
 cd "$root"
 
 out=build/bench
-tests=(workload swap capture startstop reset_core reset_apb apb phase trim standby)
+tests=(workload swap capture startstop reset_core reset_apb apb phase trim standby over_range flag_states)
 period_ns=1.0
 jobs=${JOBS:-4}
 
@@ -69,9 +69,12 @@
 fi
 echo "built in $(( $(date +%s) - build_start )) s"
 
-# runs, side by side
+# runs, side by side, at most $jobs at a time
 run_start=$(date +%s.%N)
 for test in "${tests[@]}"; do
+  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
+    wait -n
+  done
   "$out/obj/bench" +verilator+seed+1 "+test=$test" "+period_ns=$period_ns" > "$out/run.$test.log" 2>&1 &
 done
 wait
diff -ruN a/tb/tical_tb.sv b/tb/tical_tb.sv
--- a/tb/tical_tb.sv
+++ b/tb/tical_tb.sv
@@ -20,6 +20,8 @@
   localparam logic [31:0] LOAD_BUSY = 32'h08;
   localparam logic [31:0] CAP_ARMED = 32'h10;
   localparam logic [31:0] CAP_DONE  = 32'h20;
+  localparam logic [31:0] TRIM_OVER_RANGE = 32'h40;
+  localparam logic [31:0] OUT_OVER_RANGE  = 32'h80;
   localparam logic [31:0] SET_FIELD = 32'h1F00;
   localparam logic [31:0] STATUS_AFTER_RESET = 32'h1F00;
 
@@ -28,6 +30,7 @@
   localparam logic [31:0] CMD_DISARM     = 32'h04;
   localparam logic [31:0] CMD_CLEAR_SLIP = 32'h08;
   localparam logic [31:0] CMD_STANDBY    = 32'h10;
+  localparam logic [31:0] CMD_CLEAR_OVER_RANGE = 32'h20;
 
   localparam int IDENTITY_SET = 31;
   localparam int CAPTURE_VECTORS = 512;
@@ -305,11 +308,44 @@
     return 12'($urandom_range(600, 0) - 300);
   endfunction
 
+  // Vector sources of the over-range runs
+  localparam int MIXED = 0;
+  localparam int IN_RANGE = 1;
+  localparam int FULL_SCALE = 2;
+
+  int sample_mode = MIXED;
+  int mode_switch_index = -1;
+  int mode_after_switch = MIXED;
+  int range_limit = 2046;
+  bit near_rail = 1'b0;
+  logic [95:0] forced_vector [int];
+
+  // Near-rail samples are full scale with one bit inverted, so that a detector with a wrong constant sees its value.
+  function automatic logic [11:0] in_range_sample();
+    logic [11:0] rail;
+    if (near_rail && $urandom_range(1, 0) == 1) begin
+      rail = ($urandom_range(1, 0) == 1) ? 12'h7FF : 12'h800;
+      return rail ^ (12'h1 << $urandom_range(11, 0));
+    end
+    return 12'(random_between(-range_limit, range_limit));
+  endfunction
+
+  function automatic logic [11:0] mode_sample(int index, int lane);
+    if (sample_mode == FULL_SCALE)
+      return ((index + lane) % 2 == 0) ? 12'h7FF : 12'h800;
+    return in_range_sample();
+  endfunction
+
   function automatic void make_vector();
     int index = made;
     logic [95:0] value;
     bit frame = 1'b0;
 
+    if (mode_switch_index >= 0 && index >= mode_switch_index) begin
+      sample_mode = mode_after_switch;
+      mode_switch_index = -1;
+    end
+
     if (inject_queue.size() > 0) begin
       value = inject_queue.pop_front();
       if (inject_checked.pop_front()) begin
@@ -318,9 +354,12 @@
       end else begin
         void'(inject_expect.pop_front());
       end
+    end else if (forced_vector.exists(index)) begin
+      value = forced_vector[index];
+      forced_vector.delete(index);
     end else begin
       for (int lane = 0; lane < 8; lane++)
-        value[12 * lane +: 12] = random_sample();
+        value[12 * lane +: 12] = (sample_mode == MIXED) ? random_sample() : mode_sample(index, lane);
     end
 
     if (!marker_quiet && index >= next_marker) begin
@@ -620,6 +659,79 @@
     boundary_vector = -1;
   endfunction
 
+  // over-range flags
+
+  // Set edges counted from the edge that launches the vector with out_valid high
+  localparam int TRIM_SET_EDGE = -2;
+  localparam int OUT_SET_EDGE = 2;
+
+  bit flag_watch = 1'b0;
+  realtime trim_set_edges [$];
+  realtime out_set_edges [$];
+  realtime clear_first [$];
+  realtime clear_last [$];
+
+  function automatic bit full_scale(int value);
+    return value == 2047 || value == -2048;
+  endfunction
+
+  function automatic void note_full_scale(int index, realtime launch);
+    int value = set_of(index);
+    bit trim_hit = 1'b0;
+    bit out_hit = 1'b0;
+    for (int lane = 0; lane < 8; lane++) begin
+      if (full_scale(trim_sample(sample_of(index, lane), table_offset[value][lane], table_gain[value][lane])))
+        trim_hit = 1'b1;
+      if (full_scale(signed12(out_data[12 * lane +: 12])))
+        out_hit = 1'b1;
+    end
+    if (trim_hit)
+      trim_set_edges.push_back(launch + real'(TRIM_SET_EDGE) * period);
+    if (out_hit)
+      out_set_edges.push_back(launch + real'(OUT_SET_EDGE) * period);
+  endfunction
+
+  always @(negedge rst_n) begin
+    trim_set_edges.delete();
+    out_set_edges.delete();
+    clear_first.delete();
+    clear_last.delete();
+  end
+
+  // What a STATUS read between the pclk edges first and last must return: 1, 0, or -1 when either value
+  // is right. A clear or a read acts at an unknown core_clk edge between its own two pclk edges, and the
+  // latest set edge before each bound decides, since a later set survives every clear that an earlier one does.
+  function automatic int flag_wanted(bit out_flag, realtime first, realtime last);
+    int count = out_flag ? out_set_edges.size() : trim_set_edges.size();
+    realtime set_edge;
+    realtime surely = 0.0;
+    realtime maybe = 0.0;
+    bit surely_found = 1'b0;
+    bit maybe_found = 1'b0;
+
+    for (int position = count - 1; position >= 0 && !surely_found; position--) begin
+      set_edge = out_flag ? out_set_edges[position] : trim_set_edges[position];
+      if (!maybe_found && set_edge < last) begin
+        maybe = set_edge;
+        maybe_found = 1'b1;
+      end
+      if (set_edge < first) begin
+        surely = set_edge;
+        surely_found = 1'b1;
+      end
+    end
+
+    foreach (clear_first[clear]) begin
+      if (surely_found && clear_first[clear] < last && surely < clear_last[clear])
+        surely_found = 1'b0;
+      if (maybe_found && clear_last[clear] < first && maybe < clear_first[clear])
+        maybe_found = 1'b0;
+    end
+    if (surely_found)
+      return 1;
+    return maybe_found ? -1 : 0;
+  endfunction
+
   function automatic void check_vector(int index, realtime launch);
     logic [95:0] wanted;
     int latency;
@@ -648,6 +760,8 @@
                          index, 4 * half, 4 * half + 3, latency, low, low + LATENCY_SPAN, stream_offset));
       end
     end
+    if (flag_watch)
+      note_full_scale(index, launch);
     valid_log.push_back(index);
     valid_time.push_back(launch);
     valid_count++;
@@ -816,6 +930,9 @@
   int apb_waits = 0;
   bit apb_in_access = 1'b0;
   realtime apb_done_time = 0.0;
+  realtime apb_access_edge = 0.0;
+  // pwdata driven in reads
+  logic [31:0] read_pwdata = '0;
 
   bit request_pending = 1'b0;
   bit request_write = 1'b0;
@@ -850,11 +967,12 @@
       penable = 1'b0;
       pwrite = request_write;
       paddr = request_address;
-      pwdata = request_write ? request_data : 32'h0;
+      pwdata = request_write ? request_data : read_pwdata;
       @(posedge pclk);
       #(APB_DRIVE);
       penable = 1'b1;
       apb_in_access = 1'b1;
+      apb_access_edge = $realtime - APB_DRIVE + PCLK_PERIOD;
       forever begin
         @(negedge pclk);
         #(PCLK_PERIOD / 2.0 - APB_SAMPLE);
@@ -1065,8 +1183,8 @@
   task automatic read_id();
     logic [31:0] data;
     reg_read(ADDR_ID, data);
-    if (data[31:8] !== 24'h71CA01)
-      fail($sformatf("ID reads 0x%08x, expected 0x71CA01xx", data));
+    if (data[31:8] !== 24'h71CA02)
+      fail($sformatf("ID reads 0x%08x, expected 0x71CA02xx", data));
     if (data[7:0] < 3 || data[7:0] > 5)
       fail($sformatf("ID reports TAPS %0d, expected 3 to 5", data[7:0]));
     taps = int'(data[7:0]);
@@ -2028,6 +2146,383 @@
     stop_run();
   endtask
 
+  // over-range runs
+
+  realtime read_length = 0.0;
+  realtime write_length = 0.0;
+  int flag_reads = 0;
+  int flag_decided [2] = '{0, 0};
+  int stop_depth = -1;
+
+  function automatic string flag_name(int flag);
+    if (flag == 1)
+      return "OUT_OVER_RANGE";
+    return "TRIM_OVER_RANGE";
+  endfunction
+
+  // Each step plans what its reads must return (1, 0, or -1 for either). The model has to agree with the
+  // plan, so that a step whose vectors miss their place stops the run instead of checking nothing.
+  task automatic expect_flags(string step, int trim_plan, int out_plan, bit at_once = 1'b0);
+    logic [31:0] data;
+    realtime first;
+    realtime last;
+    logic [31:0] field [2] = '{TRIM_OVER_RANGE, OUT_OVER_RANGE};
+    int plan [2];
+    int wanted;
+    bit value;
+
+    apb_transfer(1'b0, ADDR_STATUS, 32'h0, at_once);
+    if (apb_dropped || apb_error)
+      fail($sformatf("STATUS read (%s) ended with pslverr", step));
+    data = apb_rdata;
+    first = apb_access_edge;
+    last = apb_done_time;
+    read_length = last - first;
+
+    // A trim set edge is known only from the launch two edges later, so let those launches pass.
+    repeat (4) @(posedge core_clk);
+    plan[0] = trim_plan;
+    plan[1] = out_plan;
+    flag_reads++;
+    for (int flag = 0; flag < 2; flag++) begin
+      wanted = flag_wanted(flag == 1, first, last);
+      if (wanted != plan[flag])
+        fail($sformatf("bench: %s, the flag model gives %0d for %s where %0d was planned", step, wanted, flag_name(flag), plan[flag]));
+      value = (data & field[flag]) != 32'h0;
+      if (wanted >= 0) begin
+        flag_decided[flag]++;
+        if (value != wanted[0])
+          fail($sformatf("%s: STATUS.%s reads %0d, expected %0d (STATUS 0x%08x, pclk edges %0.3f and %0.3f ns)", step, flag_name(flag),
+                         value, wanted, data, first, last));
+      end
+    end
+  endtask
+
+  task automatic clear_flags(logic [31:0] command = CMD_CLEAR_OVER_RANGE);
+    reg_write(ADDR_COMMAND, command);
+    clear_first.push_back(apb_access_edge);
+    clear_last.push_back(apb_done_time);
+    write_length = apb_done_time - apb_access_edge;
+  endtask
+
+  function automatic logic [95:0] lane_vector(int lane, logic [11:0] value);
+    logic [95:0] vector;
+    for (int other = 0; other < 8; other++)
+      vector[12 * other +: 12] = in_range_sample();
+    vector[12 * lane +: 12] = value;
+    return vector;
+  endfunction
+
+  function automatic logic [95:0] pair_vector(int lane, logic [11:0] value, logic [11:0] neighbour);
+    logic [95:0] vector = lane_vector(lane, value);
+    vector[12 * (lane + 1) +: 12] = neighbour;
+    return vector;
+  endfunction
+
+  task automatic send_vector(logic [95:0] vector);
+    int index = made + 1;
+    forced_vector[index] = vector;
+    while (valid_count == 0 || valid_log[valid_count - 1] < index)
+      @(posedge core_clk);
+  endtask
+
+  // Places the vector whose set edge for the flag is the last core_clk edge before edge_time, or the first
+  // after it, counting launches on from the running stream.
+  task automatic place_full_scale(bit out_flag, realtime edge_time, bit after, logic [95:0] vector);
+    int last = valid_count - 1;
+    realtime launch_limit = edge_time - real'(out_flag ? OUT_SET_EDGE : TRIM_SET_EDGE) * period;
+    int index = valid_log[last] + int'((to_ps(launch_limit) - to_ps(valid_time[last])) / to_ps(period)) + (after ? 1 : 0);
+    if (!streaming || stream_stopped || index <= made)
+      fail("bench: no room to place a full-scale vector");
+    forced_vector[index] = vector;
+  endtask
+
+  // The set edge falls one core_clk edge before the access phase of a read (kind 0) or after the read's end
+  // (kind 1), or before the access phase of a clear (kind 2) or after its end (kind 3). The ends are taken
+  // from the last transfer of each kind, because every core register transfer takes the same number of pclk cycles.
+  task automatic edge_trial(int kind, bit out_flag, logic [95:0] vector);
+    string step = {flag_name(out_flag), " set edge just after"};
+    realtime access;
+
+    if (kind % 2 == 0)
+      step = {flag_name(out_flag), " set edge just before"};
+
+    if (kind < 2)
+      clear_flags();
+    @(posedge pclk);
+    access = $realtime + 3.0 * PCLK_PERIOD;
+    case (kind)
+      0: begin
+        place_full_scale(out_flag, access, 1'b0, vector);
+        expect_flags({step, " the access phase of a read"}, 1, out_flag ? 1 : -1);
+      end
+      1: begin
+        place_full_scale(out_flag, access + read_length, 1'b1, vector);
+        expect_flags({step, " the end of a read"}, out_flag ? -1 : 0, 0);
+        expect_flags({step, " a read, next read"}, 1, 1);
+      end
+      2: begin
+        place_full_scale(out_flag, access, 1'b0, vector);
+        clear_flags();
+        expect_flags({step, " the access phase of a clear"}, 0, out_flag ? 0 : -1);
+      end
+      default: begin
+        place_full_scale(out_flag, access + write_length, 1'b1, vector);
+        clear_flags();
+        expect_flags({step, " the end of a clear"}, out_flag ? -1 : 1, 1);
+      end
+    endcase
+  endtask
+
+  task automatic flag_trial(string step, logic [95:0] vector, int trim_plan, int out_plan);
+    clear_flags();
+    send_vector(vector);
+    expect_flags(step, trim_plan, out_plan);
+  endtask
+
+  // Twice the gain on lane 3, and lane 5 takes half of lane 6 through its +1 tap.
+  function automatic int over_range_set();
+    int number = new_set();
+    table_gain[number][3] = 4095;
+    table_tap[number][5][1] = (tap_max() + 1) / 2;
+    return number;
+  endfunction
+
+  // Quiet lead, then a start whose input is at full scale up to the alignment vector plus `shift`.
+  task automatic start_turning(int shift);
+    int first = valid_count;
+    int alignment;
+    marker_quiet = 1'b1;
+    repeat (12) @(posedge core_clk);
+    @(posedge core_clk);
+    #(RUN_DRIVE);
+    alignment = made + 2;
+    next_marker = alignment;
+    mode_switch_index = alignment + 1 + shift;
+    mode_after_switch = IN_RANGE;
+    marker_quiet = 1'b0;
+    start_allowance = 0;
+    acq_run = 1'b1;
+    wait (valid_count > first);
+    if (valid_log[first] != alignment + 1)
+      fail($sformatf("bench: the first valid vector is %0d, planned %0d", valid_log[first], alignment + 1));
+  endtask
+
+  // Vectors ahead of the alignment stage at the stop edge, taken from a plain stop
+  task automatic measure_stop_depth();
+    for (int position = valid_count - 1; position >= 0 && stop_depth < 0; position--)
+      if (valid_time[position] > last_stop_edge - 0.001 && valid_time[position] < last_stop_edge + 0.001)
+        stop_depth = stream_next - valid_log[position];
+    if (stop_depth < 0)
+      fail("bench: no vector was launched at the stop edge");
+    note($sformatf("acq_run sampled low stops the vector %0d after the one launched at that edge", stop_depth));
+  endtask
+
+  // The input turns to full scale at vector `turn`, and acq_run is sampled low while vector turn + shift is
+  // aligned, so that shift 0 leaves the whole full-scale stretch to the drain.
+  task automatic stop_turning(int shift);
+    int turn = made + 24;
+    int last = valid_count - 1;
+    realtime stop_edge = valid_time[last] + real'(turn + shift - stop_depth - valid_log[last]) * period;
+    realtime delay = stop_edge - period + RUN_DRIVE - $realtime;
+    if (delay <= 0.0)
+      fail("bench: the planned stop edge has passed");
+    mode_switch_index = turn;
+    mode_after_switch = FULL_SCALE;
+    #(delay);
+    acq_run = 1'b0;
+    wait (!streaming);
+    if (stream_next != turn + shift)
+      fail($sformatf("bench: the last valid vector is %0d, planned %0d", stream_next - 1, turn + shift - 1));
+    wait_status(32'h0, RUNNING | LOCKED);
+  endtask
+
+  task automatic test_over_range();
+    watchdog_limit = 40_000.0;
+    flag_watch = 1'b1;
+    sample_mode = IN_RANGE;
+    near_rail = 1'b1;
+    bring_up();
+
+    // COMMAND bit 5, bits above 5 ignored
+    clear_flags();
+    clear_flags(CMD_CLEAR_OVER_RANGE | 32'h8000_0000);
+    expect_flags("after reset", 0, 0);
+    start_run();
+    wait_valid(20);
+    expect_flags("in range", 0, 0);
+
+    // every lane at each rail, set edges next to the reads
+    for (int trial = 0; trial < 16; trial++)
+      edge_trial((trial % 3 == 0) ? 0 : 1, trial % 3 != 1, lane_vector(trial / 2, (trial % 2 == 0) ? 12'h7FF : 12'h800));
+
+    // set edges next to the clears
+    edge_trial(0, 1'b0, lane_vector(2, 12'h800));
+    edge_trial(2, 1'b1, lane_vector(5, 12'h7FF));
+    edge_trial(2, 1'b0, lane_vector(7, 12'h800));
+    edge_trial(3, 1'b1, lane_vector(1, 12'h800));
+    edge_trial(3, 1'b0, lane_vector(6, 12'h7FF));
+
+    // refused encodings and other commands leave the flags
+    reg_refused(1'b1, ADDR_COMMAND, CMD_CLEAR_OVER_RANGE | CMD_LOAD);
+    reg_refused(1'b1, ADDR_COMMAND, CMD_CLEAR_OVER_RANGE | CMD_LOAD | (32'd5 << 8));
+    reg_refused(1'b1, ADDR_COMMAND, CMD_CLEAR_OVER_RANGE | CMD_CLEAR_SLIP);
+    reg_refused(1'b1, ADDR_COMMAND, CMD_CLEAR_OVER_RANGE | CMD_STANDBY);
+    reg_write(ADDR_COMMAND, CMD_CLEAR_SLIP);
+    reg_write(ADDR_COMMAND, CMD_DISARM);
+    reg_write(ADDR_COEF_ADDR, CMD_CLEAR_OVER_RANGE);
+    read_pwdata = CMD_CLEAR_OVER_RANGE;
+    reg_expect(ADDR_COMMAND, 32'h0);
+    read_pwdata = 32'h0;
+    expect_flags("after refused COMMAND writes, other commands, a COEF_ADDR write and a COMMAND read", 1, 1);
+    status_expect(RUNNING | LOCKED | (32'(IDENTITY_SET) << 8), RUNNING | LOCKED | LOAD_BUSY | SET_FIELD);
+
+    // clear while full-scale vectors keep coming, then in range again
+    mode_switch_index = made;
+    mode_after_switch = FULL_SCALE;
+    wait_valid(20);
+    clear_flags();
+    expect_flags("clear at full scale", 1, 1);
+    mode_switch_index = made;
+    mode_after_switch = IN_RANGE;
+    wait_valid(20);
+    clear_flags();
+    expect_flags("clear in range", 0, 0);
+    expect_flags("clear in range, next read", 0, 0);
+
+    // gain and tap
+    write_set(14, over_range_set());
+    range_limit = 1000;
+    near_rail = 1'b0;
+    stop_run();
+    load_stopped(14);
+    start_run();
+    wait_valid(20);
+    expect_flags("in range with gain and tap", 0, 0);
+    flag_trial("lane 3 over full scale through its gain", lane_vector(3, 12'd1100), 1, 1);
+    flag_trial("lane 3 under full scale through its gain", lane_vector(3, -12'sd1100), 1, 1);
+    flag_trial("trimmed lane 5 at 2047, its output pulled back by the tap", pair_vector(5, 12'h7FF, -12'sd1200), 1, 0);
+    flag_trial("trimmed lane 5 at -2048, its output pulled back by the tap", pair_vector(5, 12'h800, 12'd1200), 1, 0);
+    flag_trial("output lane 5 pushed over full scale by the tap", pair_vector(5, 12'd1500, 12'd1500), 0, 1);
+    flag_trial("output lane 5 pushed under full scale by the tap", pair_vector(5, -12'sd1500, -12'sd1500), 0, 1);
+    flag_trial("output lane 5 on 2047 without clipping", pair_vector(5, 12'd1365, 12'd1364), 0, 1);
+    stop_run();
+    note($sformatf("%0d STATUS reads, %0d decide TRIM_OVER_RANGE and %0d OUT_OVER_RANGE", flag_reads, flag_decided[0], flag_decided[1]));
+  endtask
+
+  task automatic test_flag_states();
+    watchdog_limit = 40_000.0;
+    flag_watch = 1'b1;
+    sample_mode = FULL_SCALE;
+    near_rail = 1'b1;
+    bring_up();
+
+    // vectors before lock and the drain after a stop
+    start_turning(0);
+    expect_flags("full scale up to the alignment vector", 0, 0);
+    stop_run();
+    measure_stop_depth();
+    expect_flags("stopped", 0, 0);
+    sample_mode = FULL_SCALE;
+    start_turning(1);
+    expect_flags("first valid vector at full scale", 1, 1);
+    clear_flags();
+    expect_flags("cleared", 0, 0);
+    stop_turning(0);
+    expect_flags("drain at full scale", 0, 0);
+    start_turning(-1);
+    expect_flags("full scale up to the vector before alignment", 0, 0);
+    stop_turning(1);
+    expect_flags("last valid vector at full scale", 1, 1);
+
+    // cleared while stopped, with full-scale input
+    clear_flags();
+    expect_flags("cleared while stopped", 0, 0);
+    repeat (200) @(posedge core_clk);
+    expect_flags("200 cycles after a clear while stopped", 0, 0);
+    start_turning(0);
+    expect_flags("restart", 0, 0);
+
+    // presetn alone
+    send_vector(lane_vector(4, 12'h7FF));
+    expect_flags("before presetn", 1, 1);
+    @(posedge pclk);
+    #(APB_DRIVE + 2.3);
+    presetn = 1'b0;
+    #(27.0);
+    @(posedge pclk);
+    #(APB_DRIVE);
+    presetn = 1'b1;
+    expect_flags("first access after presetn", 1, 1, 1'b1);
+
+    // short rst_n at full scale across a core_clk edge, acq_run kept high
+    // Markers stay away until the input is back in range, so that no full-scale vector can be valid after the reset.
+    mode_switch_index = made;
+    mode_after_switch = FULL_SCALE;
+    wait_valid(30);
+    expect_flags("full scale", 1, 1);
+    marker_quiet = 1'b1;
+    repeat (20) @(posedge core_clk);
+    #(0.75);
+    mode_switch_index = made;
+    mode_after_switch = IN_RANGE;
+    core_reset_pulse(0.5);
+    next_marker = made + 16;
+    marker_quiet = 1'b0;
+    wait_core_answers();
+    expect_flags("after a short rst_n", 0, 0);
+    wait_valid(40);
+    expect_flags("running after a short rst_n", 0, 0);
+    send_vector(lane_vector(3, 12'h800));
+    expect_flags("full-scale vector after a short rst_n", 1, 1);
+
+    // short rst_n at full scale between edges, acq_run low with it
+    mode_switch_index = made;
+    mode_after_switch = FULL_SCALE;
+    wait_valid(30);
+    expect_flags("full scale", 1, 1);
+    @(posedge core_clk);
+    #(RUN_DRIVE);
+    acq_run = 1'b0;
+    core_reset_pulse(0.5);
+    wait_core_answers();
+    expect_flags("stopped by a short rst_n", 0, 0);
+    repeat (100) @(posedge core_clk);
+    expect_flags("100 cycles after a short rst_n", 0, 0);
+    start_turning(0);
+    expect_flags("first run after a short rst_n", 0, 0);
+    wait_valid(40);
+    expect_flags("first run after a short rst_n, later", 0, 0);
+    send_vector(lane_vector(6, 12'h7FF));
+    expect_flags("full-scale vector in the first run after a short rst_n", 1, 1);
+
+    // standby from set flags, ended by rst_n
+    stop_run();
+    expect_flags("stopped before standby", 1, 1);
+    reg_write(ADDR_COMMAND, CMD_STANDBY);
+    in_standby = 1'b1;
+    reg_refused(1'b0, ADDR_STATUS, 32'h0, 1'b1);
+    reg_refused(1'b1, ADDR_COMMAND, CMD_CLEAR_OVER_RANGE, 1'b1);
+    sample_mode = FULL_SCALE;
+    @(posedge core_clk);
+    #(RUN_DRIVE);
+    acq_run = 1'b1;
+    repeat (200) @(posedge core_clk);
+    marker_quiet = 1'b1;
+    mode_switch_index = made;
+    mode_after_switch = IN_RANGE;
+    core_reset_pulse(31.0);
+    next_marker = made + 16;
+    marker_quiet = 1'b0;
+    wait_core_answers();
+    wait_valid(20);
+    expect_flags("after standby and rst_n", 0, 0);
+    send_vector(lane_vector(0, 12'h800));
+    expect_flags("full-scale vector after standby", 1, 1);
+    stop_run();
+    note($sformatf("%0d STATUS reads, %0d decide TRIM_OVER_RANGE and %0d OUT_OVER_RANGE", flag_reads, flag_decided[0], flag_decided[1]));
+  endtask
+
   // main
 
   initial begin
@@ -2059,7 +2554,7 @@
     join_none
 
     note($sformatf("test %s, core_clk period %0.3f ns", test_name, period));
-    if (!(test_name inside {"workload", "swap", "capture", "startstop", "reset_core", "reset_apb", "apb", "phase", "trim", "standby"}))
+    if (!(test_name inside {"workload", "swap", "capture", "startstop", "reset_core", "reset_apb", "apb", "phase", "trim", "standby", "over_range", "flag_states"}))
       fail($sformatf("unknown test %s", test_name));
     started = 1'b1;
   end
@@ -2155,5 +2650,21 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (started);
+    if (test_name == "over_range") begin
+      test_over_range();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "flag_states") begin
+      test_flag_states();
+      finish_run();
+    end
+  end
 
 endmodule
