// Self-checking top-level testbench of tical, one scenario per +test=NAME
`timescale 1ns/1ps

module tical_tb;

  // register map
  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CONFIG    = 12'h004;
  localparam logic [11:0] ADDR_STATUS    = 12'h008;
  localparam logic [11:0] ADDR_COMMAND   = 12'h00C;
  localparam logic [11:0] ADDR_COEF_ADDR = 12'h010;
  localparam logic [11:0] ADDR_COEF_LO   = 12'h014;
  localparam logic [11:0] ADDR_COEF_HI   = 12'h018;
  localparam logic [11:0] ADDR_CAP_ADDR  = 12'h01C;
  localparam logic [11:0] ADDR_CAP_DATA  = 12'h020;

  localparam logic [31:0] RUNNING   = 32'h01;
  localparam logic [31:0] LOCKED    = 32'h02;
  localparam logic [31:0] SLIP      = 32'h04;
  localparam logic [31:0] LOAD_BUSY = 32'h08;
  localparam logic [31:0] CAP_ARMED = 32'h10;
  localparam logic [31:0] CAP_DONE  = 32'h20;
  localparam logic [31:0] SET_FIELD = 32'h1F00;
  localparam logic [31:0] STATUS_AFTER_RESET = 32'h1F00;

  localparam logic [31:0] CMD_LOAD       = 32'h01;
  localparam logic [31:0] CMD_ARM        = 32'h02;
  localparam logic [31:0] CMD_DISARM     = 32'h04;
  localparam logic [31:0] CMD_CLEAR_SLIP = 32'h08;
  localparam logic [31:0] CMD_STANDBY    = 32'h10;

  localparam int IDENTITY_SET = 31;
  localparam int CAPTURE_VECTORS = 512;

  // bench timing (ns)
  localparam real PCLK_PERIOD = 10.0;
  localparam real ADC_DRIVE = 0.4;
  localparam real RUN_DRIVE = 0.45;
  localparam real APB_DRIVE = 1.0;
  localparam real APB_SAMPLE = 0.1;
  localparam int APB_TIMEOUT_CYCLES = 100;
  localparam int AT_ONCE_WAITS = 2;

  // latency (core cycles)
  localparam int LATENCY_MIN = 11;
  localparam int LATENCY_SPAN = 2;
  localparam int LATENCY_LIMIT = 15;
  localparam int STOP_CYCLES = 12;
  localparam int DRAIN_EDGES = 9;

  // ports
  logic core_clk = 1'b0;
  logic adc_clk_a = 1'b0;
  logic adc_clk_b = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic acq_run = 1'b0;
  logic [47:0] adc_a_data = '0;
  logic [47:0] adc_b_data = '0;
  logic adc_a_frame = 1'b0;
  logic adc_b_frame = 1'b0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire [95:0] out_data;
  wire out_valid;

  tical dut (
    .adc_clk_a   (adc_clk_a),
    .adc_a_data  (adc_a_data),
    .adc_a_frame (adc_a_frame),
    .adc_clk_b   (adc_clk_b),
    .adc_b_data  (adc_b_data),
    .adc_b_frame (adc_b_frame),
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .acq_run     (acq_run),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .pclk        (pclk),
    .presetn     (presetn),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    ()
  );

  // run settings
  string test_name = "";
  bit configured = 1'b0;
  bit started = 1'b0;
  real period = 1.0;
  int seed = 1;
  int taps = 4;
  realtime watchdog_limit = 1000.0;

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(string what);
    $display("BENCH FAIL %s (%s, test %s)", what, now_text(), test_name);
    $fatal(1, "stopped at the first failure");
  endfunction

  function automatic void note(string what);
    $display("[%s] %s", now_text(), what);
  endfunction

  // coefficient sets

  // Sets live in tables and are passed by number, set 0 being the identity.
  localparam int SET_TABLE = 128;
  localparam int TAP_OFFSET [5] = '{-1, 1, -2, 2, -3};

  int table_offset [SET_TABLE][8];
  int table_gain [SET_TABLE][8];
  int table_tap [SET_TABLE][8][5];
  int sets_made = 0;
  logic [63:0] macro_mirror [256];
  bit macro_known [256];
  logic [63:0] slot_words [10];

  function automatic int tap_bits();
    return (taps == 5) ? 12 : 16;
  endfunction

  function automatic int tap_shift();
    return (taps == 5) ? 11 : 15;
  endfunction

  function automatic int tap_max();
    return (1 << (tap_bits() - 1)) - 1;
  endfunction

  function automatic int signed12(logic [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic int new_set();
    int number = sets_made;
    if (number >= SET_TABLE)
      fail("bench: set table full");
    for (int lane = 0; lane < 8; lane++) begin
      table_offset[number][lane] = 0;
      table_gain[number][lane] = 2048;
      for (int index = 0; index < 5; index++)
        table_tap[number][lane][index] = 0;
    end
    sets_made++;
    return number;
  endfunction

  function automatic int random_between(int low, int high);
    return low + int'($urandom_range(high - low, 0));
  endfunction

  // Wrap taps get a quarter of full scale so that a wrong neighbour moves the output by many LSB.
  function automatic int random_set(bit strong_wrap);
    int number = new_set();
    int limit = tap_max() / 8;
    int lane_big = random_between(0, 7);
    for (int lane = 0; lane < 8; lane++) begin
      table_offset[number][lane] = random_between(-64, 64);
      table_gain[number][lane] = random_between(1700, 2400);
    end
    table_offset[number][lane_big] = random_between(-2048, 2047);
    table_gain[number][lane_big] = random_between(0, 4095);
    for (int lane = 1; lane < 8; lane++)
      for (int index = 0; index < taps; index++)
        table_tap[number][lane][index] = random_between(-limit, limit);
    if (strong_wrap) begin
      table_tap[number][1][2] = tap_max() / 4;
      table_tap[number][7][1] = -(tap_max() / 4);
      if (taps >= 4) begin
        table_tap[number][6][3] = tap_max() / 5;
        table_tap[number][7][3] = tap_max() / 6;
      end
      if (taps == 5) begin
        table_tap[number][1][4] = -(tap_max() / 4);
        table_tap[number][2][4] = tap_max() / 4;
      end
    end
    return number;
  endfunction

  function automatic logic [63:0] set_word(int number, int word);
    logic [191:0] block = '0;
    logic [63:0] value = '0;
    if (word < 3) begin
      for (int lane = 0; lane < 8; lane++) begin
        block[24 * lane +: 12] = 12'(table_offset[number][lane]);
        block[24 * lane + 12 +: 12] = 12'(table_gain[number][lane]);
      end
      return block[64 * word +: 64];
    end
    for (int index = 0; index < taps; index++)
      if (taps == 5)
        value[12 * index +: 12] = 12'(table_tap[number][word - 2][index]);
      else
        value[16 * index +: 16] = 16'(table_tap[number][word - 2][index]);
    return value;
  endfunction

  function automatic int set_from_mirror(int first_word);
    int number = new_set();
    logic [191:0] block = {macro_mirror[first_word + 2], macro_mirror[first_word + 1], macro_mirror[first_word]};
    logic [63:0] word;
    for (int lane = 0; lane < 8; lane++) begin
      table_offset[number][lane] = signed12(block[24 * lane +: 12]);
      table_gain[number][lane] = int'({20'd0, block[24 * lane + 12 +: 12]});
    end
    for (int lane = 1; lane < 8; lane++) begin
      word = macro_mirror[first_word + 2 + lane];
      for (int index = 0; index < taps; index++)
        table_tap[number][lane][index] = (taps == 5) ? signed12(word[12 * index +: 12]) : int'($signed(word[16 * index +: 16]));
    end
    return number;
  endfunction

  // reference arithmetic

  function automatic int saturate12(longint value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return int'(value);
  endfunction

  function automatic int trim_sample(int x, int offset, int gain);
    longint product = longint'(x - offset) * longint'(gain);
    return saturate12((product + 1024) >>> 11);
  endfunction

  // input vectors

  localparam int DEPTH = 1 << 18;
  localparam int INDEX_MASK = DEPTH - 1;

  logic [95:0] raw_vector [DEPTH];
  bit frame_marker [DEPTH];
  realtime capture_a [DEPTH];
  realtime capture_b [DEPTH];
  int made = 0;
  int edges_a = 0;
  int edges_b = 0;

  int marker_period = 16;
  int next_marker = 8;
  int last_marker = -1000;
  bit marker_quiet = 1'b0;

  logic [95:0] inject_queue [$];
  logic [95:0] inject_expect [$];
  bit inject_checked [$];
  logic [95:0] file_expect [int];
  int file_expected = 0;
  int file_checked = 0;

  // Vector k is trimmed with the set of the last epoch that starts at or before k, and output k uses its taps.
  int epoch_first [$];
  int epoch_set [$];

  bit swap_waiting = 1'b0;
  int swap_set = 0;
  int swap_slot = 0;
  int swap_vector = -1;
  int expected_active = IDENTITY_SET;

  function automatic void add_epoch(int first, int value);
    if (epoch_first.size() > 0 && first < epoch_first[epoch_first.size() - 1])
      fail("bench: epochs out of order");
    epoch_first.push_back(first);
    epoch_set.push_back(value);
  endfunction

  function automatic int set_of(int index);
    for (int epoch = epoch_first.size() - 1; epoch >= 0; epoch--)
      if (epoch_first[epoch] <= index)
        return epoch_set[epoch];
    return 0;
  endfunction

  function automatic logic [11:0] random_sample();
    int choice = int'($urandom_range(7, 0));
    if (choice == 0)
      return ($urandom_range(1, 0) == 1) ? 12'h7FF : 12'h800;
    if (choice < 4)
      return 12'($urandom);
    return 12'($urandom_range(600, 0) - 300);
  endfunction

  function automatic void make_vector();
    int index = made;
    logic [95:0] value;
    bit frame = 1'b0;

    if (inject_queue.size() > 0) begin
      value = inject_queue.pop_front();
      if (inject_checked.pop_front()) begin
        file_expect[index] = inject_expect.pop_front();
        file_expected++;
      end else begin
        void'(inject_expect.pop_front());
      end
    end else begin
      for (int lane = 0; lane < 8; lane++)
        value[12 * lane +: 12] = random_sample();
    end

    if (!marker_quiet && index >= next_marker) begin
      frame = 1'b1;
      next_marker = index + marker_period;
      last_marker = index;
      if (swap_waiting) begin
        swap_waiting = 1'b0;
        swap_vector = index;
        add_epoch(index, swap_set);
        expected_active = swap_slot;
      end
    end

    raw_vector[index & INDEX_MASK] = value;
    frame_marker[index & INDEX_MASK] = frame;
    made++;
  endfunction

  function automatic int sample_of(int index, int lane);
    return signed12(raw_vector[index & INDEX_MASK][12 * lane +: 12]);
  endfunction

  function automatic logic [95:0] expected_output(int index);
    int trimmed [24];
    logic [95:0] result;
    int value;
    longint total;
    int shift = tap_shift();

    for (int position = 0; position < 3; position++) begin
      value = set_of(index - 1 + position);
      for (int lane = 0; lane < 8; lane++)
        trimmed[8 * position + lane] = trim_sample(sample_of(index - 1 + position, lane), table_offset[value][lane], table_gain[value][lane]);
    end

    value = set_of(index);
    result[11:0] = trimmed[8][11:0];
    for (int lane = 1; lane < 8; lane++) begin
      total = 0;
      for (int index_tap = 0; index_tap < taps; index_tap++)
        total += longint'(table_tap[value][lane][index_tap]) * longint'(trimmed[8 + lane + TAP_OFFSET[index_tap]]);
      result[12 * lane +: 12] = 12'(saturate12(longint'(trimmed[8 + lane]) + ((total + (longint'(1) << (shift - 1))) >>> shift)));
    end
    return result;
  endfunction

  // clocks

  // Phases are unwrapped offsets from the core_clk rising edges, so that edge k of each half-bank stays vector k.
  real phase_a = 0.3;
  real phase_b = 0.45;
  real stretch_a = 0.0;
  real stretch_b = 0.0;
  int jitter_a_ps = 0;
  int jitter_b_ps = 0;

  // A jittered edge k sits +jitter from its place for even k and -jitter for odd k.
  function automatic int edge_offset(int jitter_ps, int index);
    return (index % 2 == 0) ? jitter_ps : -jitter_ps;
  endfunction

  int offset_a_ps = 0;
  int offset_b_ps = 0;
  real low_a = 0.0;
  real low_b = 0.0;

  initial begin
    wait (configured);
    #(0.5);
    forever begin
      core_clk = 1'b1;
      #(period / 2.0);
      core_clk = 1'b0;
      #(period / 2.0);
    end
  end

  initial begin
    wait (configured);
    #(0.5 + phase_a);
    forever begin
      adc_clk_a = 1'b1;
      #(period / 2.0);
      adc_clk_a = 1'b0;
      low_a = period / 2.0 + stretch_a + real'(edge_offset(jitter_a_ps, edges_a) - offset_a_ps) / 1000.0;
      offset_a_ps = edge_offset(jitter_a_ps, edges_a);
      stretch_a = 0.0;
      #(low_a);
    end
  end

  initial begin
    wait (configured);
    #(0.5 + phase_b);
    forever begin
      adc_clk_b = 1'b1;
      #(period / 2.0);
      adc_clk_b = 1'b0;
      low_b = period / 2.0 + stretch_b + real'(edge_offset(jitter_b_ps, edges_b) - offset_b_ps) / 1000.0;
      offset_b_ps = edge_offset(jitter_b_ps, edges_b);
      stretch_b = 0.0;
      #(low_b);
    end
  end

  initial begin
    wait (configured);
    #(3.3);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // A phase change stretches one low phase of each half-bank clock and keeps the vector numbering.
  task automatic set_adc_phases(real wanted_a, real wanted_b, int jitter_a, int jitter_b);
    real base = 0.0;
    while (wanted_a + base < phase_a || wanted_b + base < phase_b)
      base += 1.0;
    stretch_a = wanted_a + base - phase_a;
    stretch_b = wanted_b + base - phase_b;
    phase_a = wanted_a + base;
    phase_b = wanted_b + base;
    jitter_a_ps = jitter_a;
    jitter_b_ps = jitter_b;
    repeat (4) @(posedge core_clk);
    note($sformatf("adc_clk_a at +%0.3f ns and adc_clk_b at +%0.3f ns from core_clk, jitter %0d and %0d ps", wanted_a, wanted_b, jitter_a, jitter_b));
  endtask

  // half-bank drivers

  always @(posedge adc_clk_a) begin
    capture_a[edges_a & INDEX_MASK] = $realtime;
    edges_a = edges_a + 1;
    #(ADC_DRIVE);
    while (made <= edges_a)
      make_vector();
    adc_a_data = raw_vector[edges_a & INDEX_MASK][47:0];
    adc_a_frame = frame_marker[edges_a & INDEX_MASK];
  end

  always @(posedge adc_clk_b) begin
    capture_b[edges_b & INDEX_MASK] = $realtime;
    edges_b = edges_b + 1;
    #(ADC_DRIVE);
    while (made <= edges_b)
      make_vector();
    adc_b_data = raw_vector[edges_b & INDEX_MASK][95:48];
    adc_b_frame = frame_marker[edges_b & INDEX_MASK];
  end

  // output checker

  bit checking = 1'b0;
  bit reset_hit = 1'b0;
  bit after_reset = 1'b0;
  bit in_standby = 1'b0;
  bit run_on = 1'b0;
  int config_offset = 0;
  int start_allowance = 0;

  bit start_pending = 1'b0;
  realtime start_low = 0.0;
  realtime start_high = 0.0;
  int start_offset = 0;

  bit streaming = 1'b0;
  bit stream_stopped = 1'b0;
  realtime stream_stop_edge = 0.0;
  int stream_next = 0;
  int stream_offset = 0;
  int streams = 0;
  int later_frame_starts = 0;
  realtime last_stop_edge = 0.0;
  realtime last_start_edge = 0.0;

  bit suspend_data = 1'b0;

  // drain after a stop
  bit drain_watch = 1'b0;
  int drain_edges = 0;
  int drain_next = -1;
  logic [95:0] drain_hold = '0;
  int drains_checked = 0;
  realtime drain_end = 0.0;

  // A swap vector whose outcome the output decides. Outputs V-1 and V are compared with the swap at V
  // and without it. With swap_required set, the pending bank was full before V, so a valid V must swap.
  int boundary_vector = -1;
  bit swap_required = 1'b0;
  bit boundary_seen = 1'b0;
  bit boundary_with = 1'b0;
  bit boundary_without = 1'b0;
  int boundary_outcome = -1;

  int valid_count = 0;
  int worst_latency = 0;
  int latency_samples = 0;
  int valid_log [$];
  realtime valid_time [$];

  always @(negedge rst_n) reset_hit = 1'b1;

  function automatic longint to_ps(realtime value);
    return longint'(value * 1000.0 + 0.5);
  endfunction

  function automatic int latency_of(realtime launch, realtime capture);
    longint cycle_ps = to_ps(period);
    return int'((to_ps(launch) - to_ps(capture) + cycle_ps - 1) / cycle_ps);
  endfunction

  function automatic realtime earliest_capture(int index);
    return (capture_a[index & INDEX_MASK] < capture_b[index & INDEX_MASK]) ? capture_a[index & INDEX_MASK] : capture_b[index & INDEX_MASK];
  endfunction

  function automatic realtime latest_capture(int index);
    return (capture_a[index & INDEX_MASK] > capture_b[index & INDEX_MASK]) ? capture_a[index & INDEX_MASK] : capture_b[index & INDEX_MASK];
  endfunction

  // The first vector that each side reads was captured before the start edge and at most 7 + READ_OFFSET
  // cycles earlier. The alignment vector is a marker inside that window or the first marker after it.
  function automatic void start_candidates(realtime low, realtime high, int offset, ref int candidates [$]);
    realtime window_low = low - real'(7 + offset) * period;
    int index;
    int captured = (edges_a < edges_b) ? edges_a : edges_b;
    candidates.delete();
    index = captured - 1;
    while (index > 0 && index > captured - DEPTH / 2 && latest_capture(index) >= window_low)
      index--;
    for (; index < captured; index++) begin
      if (!frame_marker[index & INDEX_MASK] || latest_capture(index) < window_low)
        continue;
      candidates.push_back(index + 1);
      if (earliest_capture(index) > high)
        break;
    end
  endfunction

  function automatic string lanes_text(logic [95:0] value);
    string text = "";
    for (int lane = 0; lane < 8; lane++)
      text = {text, $sformatf(" %0d", signed12(value[12 * lane +: 12]))};
    return text;
  endfunction

  function automatic logic [95:0] expected_without_last(int index);
    int first = epoch_first.pop_back();
    int value = epoch_set.pop_back();
    logic [95:0] result = expected_output(index);
    epoch_first.push_back(first);
    epoch_set.push_back(value);
    return result;
  endfunction

  function automatic void check_boundary(int index);
    bit with_swap;
    bit without_swap;
    if (epoch_first[epoch_first.size() - 1] != boundary_vector)
      fail("bench: the last epoch is not the boundary swap vector");
    with_swap = (out_data === expected_output(index));
    without_swap = (out_data === expected_without_last(index));
    if (index == boundary_vector - 1) begin
      if (!with_swap && !without_swap)
        fail($sformatf("output of vector %0d matches neither a swap at vector %0d nor no swap (with%s, without%s, got%s)", index, boundary_vector,
                       lanes_text(expected_output(index)), lanes_text(expected_without_last(index)), lanes_text(out_data)));
      boundary_seen = 1'b1;
      boundary_with = with_swap;
      boundary_without = without_swap;
      return;
    end
    with_swap = with_swap && (boundary_with || !boundary_seen);
    without_swap = without_swap && (boundary_without || !boundary_seen) && !swap_required;
    if (with_swap) begin
      boundary_outcome = 1;
    end else if (without_swap) begin
      boundary_outcome = 0;
      void'(epoch_first.pop_back());
      void'(epoch_set.pop_back());
    end else begin
      fail($sformatf("outputs of vectors %0d and %0d do not show a whole swap at vector %0d%s (got%s)", index - 1, index, index,
                     swap_required ? "" : " or no swap", lanes_text(out_data)));
    end
    boundary_vector = -1;
  endfunction

  // A stop before V leaves the swap to the next run, and output V-1 must then show no swap.
  function automatic void close_boundary();
    if (boundary_vector < 0 || stream_next > boundary_vector)
      return;
    if (boundary_seen && !boundary_without)
      fail($sformatf("vector %0d was not valid, yet output %0d shows a swap at it", boundary_vector, boundary_vector - 1));
    boundary_outcome = 0;
    boundary_vector = -1;
  endfunction

  function automatic void check_vector(int index, realtime launch);
    logic [95:0] wanted;
    int latency;
    int low = LATENCY_MIN + stream_offset;

    if (!suspend_data && boundary_vector >= 0 && (index == boundary_vector - 1 || index == boundary_vector)) begin
      check_boundary(index);
    end else if (!suspend_data) begin
      wanted = expected_output(index);
      if (out_data !== wanted)
        fail($sformatf("output of vector %0d launched at %0.3f ns: expected%s, got%s", index, launch, lanes_text(wanted), lanes_text(out_data)));
    end
    if (!suspend_data) begin
      if (file_expect.exists(index)) begin
        if (out_data !== file_expect[index])
          fail($sformatf("output of vector %0d against tests/cases: expected%s, got%s", index, lanes_text(file_expect[index]), lanes_text(out_data)));
        file_checked++;
      end
      for (int half = 0; half < 2; half++) begin
        latency = latency_of(launch, half == 0 ? capture_a[index & INDEX_MASK] : capture_b[index & INDEX_MASK]);
        if (latency > worst_latency)
          worst_latency = latency;
        latency_samples += 4;
        if (latency > LATENCY_LIMIT || latency < low || latency > low + LATENCY_SPAN)
          fail($sformatf("latency of vector %0d lanes %0d to %0d is %0d cycles, expected %0d to %0d at READ_OFFSET %0d",
                         index, 4 * half, 4 * half + 3, latency, low, low + LATENCY_SPAN, stream_offset));
      end
    end
    valid_log.push_back(index);
    valid_time.push_back(launch);
    valid_count++;
  endfunction

  function automatic void first_vector(realtime launch);
    int candidates [$];
    int chosen = -1;
    start_candidates(start_low, start_high, start_offset, candidates);
    if (candidates.size() == 0)
      fail("bench: no marker found after the start");
    foreach (candidates[position])
      if (chosen < 0 && (suspend_data || out_data === expected_output(candidates[position])))
        chosen = candidates[position];
    if (chosen < 0)
      fail($sformatf("first valid vector launched at %0.3f ns matches none of the %0d vectors that may follow a marker pair (first %0d: expected%s, got%s)",
                     launch, candidates.size(), candidates[0], lanes_text(expected_output(candidates[0])), lanes_text(out_data)));
    if (chosen != candidates[0])
      later_frame_starts++;
    streaming = 1'b1;
    stream_stopped = 1'b0;
    stream_offset = start_offset;
    stream_next = chosen;
    streams++;
    start_pending = 1'b0;
  endfunction

  task automatic check_edge();
    realtime launch = $realtime;
    bit reset_now = !rst_n;
    bit run_sample = acq_run;
    bit was_hit;

    #(period / 4.0);
    was_hit = reset_hit;
    reset_hit = 1'b0;

    // reset
    if (reset_now || was_hit) begin
      if (reset_now) begin
        checking = 1'b1;
        if (out_valid !== 1'b0)
          fail("out_valid is not low after a core_clk edge in reset");
      end
      streaming = 1'b0;
      start_pending = 1'b0;
      run_on = 1'b0;
      in_standby = 1'b0;
      drain_watch = 1'b0;
      drain_end = 0.0;
      after_reset = 1'b1;
      return;
    end
    if (!checking)
      return;

    // starts and stops as the core samples acq_run
    if (after_reset) begin
      after_reset = 1'b0;
      if (run_sample) begin
        run_on = 1'b1;
        start_pending = 1'b1;
        start_low = launch;
        start_high = launch + 8.0 * period;
        start_offset = config_offset;
        last_start_edge = launch;
      end
    end else if (!in_standby) begin
      if (run_sample && !run_on) begin
        // A start sampled while the channel drains counts from the drain's last edge.
        run_on = 1'b1;
        start_pending = 1'b1;
        start_low = (launch < drain_end) ? drain_end : launch;
        start_high = start_low + real'(start_allowance) * period;
        start_offset = config_offset;
        last_start_edge = launch;
      end else if (!run_sample && run_on) begin
        run_on = 1'b0;
        last_stop_edge = launch;
        drain_end = launch + real'(DRAIN_EDGES) * period;
        if (streaming && !stream_stopped) begin
          stream_stopped = 1'b1;
          stream_stop_edge = launch;
          drain_watch = 1'b1;
          drain_edges = 0;
          drain_next = -1;
        end
        if (start_pending && !streaming)
          fail("bench: the channel was stopped before its first valid vector");
      end
    end

    // drain, then a steady out_data until the next start
    // While a swap is undecided the model does not know the set of the vectors after the stop, so
    // that drain goes unchecked.
    if (drain_watch && launch > stream_stop_edge + 0.001) begin
      drain_edges++;
      if (drain_edges <= DRAIN_EDGES) begin
        if (out_valid === 1'b0 && drain_next < 0) begin
          drain_next = stream_next;
          if (suspend_data || boundary_vector >= 0 || swap_waiting)
            drain_watch = 1'b0;
        end
        if (drain_watch && drain_next >= 0) begin
          if (out_data !== expected_output(drain_next))
            fail($sformatf("edge %0d of the drain after the stop at %0.3f ns: expected vector %0d%s, got%s", drain_edges, stream_stop_edge,
                           drain_next, lanes_text(expected_output(drain_next)), lanes_text(out_data)));
          drain_next++;
        end
        if (drain_watch && drain_edges == DRAIN_EDGES) begin
          if (drain_next < 0)
            fail($sformatf("out_valid still high on the last edge of the drain after the stop at %0.3f ns", stream_stop_edge));
          drain_hold = out_data;
          drains_checked++;
        end
      end else if (run_on && launch > start_low + period + 0.001) begin
        drain_watch = 1'b0;
      end else if (out_data !== drain_hold) begin
        fail($sformatf("out_data changed %0d edges after the stop at %0.3f ns, before the channel started again (held%s, got%s)", drain_edges,
                       stream_stop_edge, lanes_text(drain_hold), lanes_text(out_data)));
      end
    end

    // output stream
    if (streaming) begin
      if (out_valid === 1'b1) begin
        if (stream_stopped && launch >= stream_stop_edge + real'(STOP_CYCLES) * period - 0.001)
          fail($sformatf("out_valid still high %0d cycles after acq_run was sampled low at %0.3f ns", STOP_CYCLES, stream_stop_edge));
        check_vector(stream_next, launch);
        stream_next++;
      end else begin
        if (out_valid !== 1'b0)
          fail("out_valid is unknown");
        if (!suspend_data && (!stream_stopped || launch <= stream_stop_edge + 0.001))
          fail($sformatf("out_valid fell after vector %0d while the channel runs", stream_next - 1));
        close_boundary();
        streaming = 1'b0;
      end
    end else if (out_valid === 1'b1) begin
      if (in_standby)
        fail("out_valid high in standby");
      if (!start_pending)
        fail("out_valid high with no run started");
      first_vector(launch);
      check_vector(stream_next, launch);
      stream_next++;
    end else if (out_valid !== 1'b0) begin
      fail("out_valid is unknown");
    end else if (start_pending && launch > start_high + real'(marker_period + 32) * period) begin
      fail($sformatf("no valid vector %0d cycles after the start at %0.3f ns", marker_period + 32, start_low));
    end
  endtask

  always @(posedge core_clk) check_edge();

  task automatic wait_valid(int count);
    int target = valid_count + count;
    wait (valid_count >= target);
  endtask

  // APB master

  logic [31:0] apb_rdata = '0;
  bit apb_error = 1'b0;
  bit apb_dropped = 1'b0;
  int apb_waits = 0;
  bit apb_in_access = 1'b0;
  realtime apb_done_time = 0.0;

  bit request_pending = 1'b0;
  bit request_write = 1'b0;
  bit request_at_once = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;

  // One master process serves every transfer, which keeps the compiled bench small.
  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data, bit at_once = 1'b0);
    request_write = write;
    request_address = address;
    request_data = data;
    request_at_once = at_once;
    request_pending = 1'b1;
    wait (!request_pending);
  endtask

  // Outputs are sampled 100 ps ahead of the pclk edge, so an asynchronous pslverr is seen at the edge that ends the transfer.
  initial begin
    wait (configured);
    forever begin
      wait (request_pending);
      if (!request_at_once) begin
        @(posedge pclk);
        #(APB_DRIVE);
      end
      apb_dropped = 1'b0;
      apb_error = 1'b0;
      apb_rdata = '0;
      apb_waits = 0;
      psel = 1'b1;
      penable = 1'b0;
      pwrite = request_write;
      paddr = request_address;
      pwdata = request_write ? request_data : 32'h0;
      @(posedge pclk);
      #(APB_DRIVE);
      penable = 1'b1;
      apb_in_access = 1'b1;
      forever begin
        @(negedge pclk);
        #(PCLK_PERIOD / 2.0 - APB_SAMPLE);
        if (!presetn) begin
          apb_dropped = 1'b1;
          break;
        end
        if (pready === 1'b1) begin
          apb_error = (pslverr === 1'b1);
          if (pslverr !== 1'b0 && pslverr !== 1'b1)
            fail($sformatf("pslverr unknown at address 0x%03x", request_address));
          apb_rdata = prdata;
          break;
        end
        if (pready !== 1'b0)
          fail($sformatf("pready unknown at address 0x%03x", request_address));
        apb_waits++;
        if (apb_waits > APB_TIMEOUT_CYCLES)
          fail($sformatf("pready still low %0d pclk cycles into an access to 0x%03x", APB_TIMEOUT_CYCLES, request_address));
      end
      if (!apb_dropped)
        @(posedge pclk);
      apb_done_time = $realtime;
      apb_in_access = 1'b0;
      if (apb_dropped) begin
        psel = 1'b0;
        penable = 1'b0;
      end else begin
        #(APB_DRIVE);
        psel = 1'b0;
        penable = 1'b0;
        if (apb_error && !request_write && apb_rdata !== 32'h0)
          fail($sformatf("read of 0x%03x ended with pslverr but prdata 0x%08x", request_address, apb_rdata));
      end
      request_pending = 1'b0;
    end
  end

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, 32'h0);
    if (apb_dropped || apb_error)
      fail($sformatf("read of 0x%03x ended with pslverr", address));
    data = apb_rdata;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    apb_transfer(1'b1, address, data);
    if (apb_dropped || apb_error)
      fail($sformatf("write of 0x%08x to 0x%03x ended with pslverr", data, address));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] wanted, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (wanted & mask))
      fail($sformatf("read of 0x%03x: expected 0x%08x, got 0x%08x (mask 0x%08x)", address, wanted & mask, data & mask, mask));
  endtask

  task automatic reg_refused(bit write, logic [11:0] address, logic [31:0] data, bit at_once_check = 1'b0);
    apb_transfer(write, address, data);
    if (!apb_error)
      fail($sformatf("%s 0x%03x (data 0x%08x) was accepted, expected pslverr", write ? "write to" : "read of", address, data));
    if (at_once_check && apb_waits > AT_ONCE_WAITS)
      fail($sformatf("refused access to 0x%03x took %0d wait states", address, apb_waits));
  endtask

  task automatic status_expect(logic [31:0] wanted, logic [31:0] mask);
    reg_expect(ADDR_STATUS, wanted, mask);
  endtask

  task automatic wait_status(logic [31:0] wanted, logic [31:0] mask, int tries = 400);
    logic [31:0] data;
    for (int attempt = 0; attempt < tries; attempt++) begin
      reg_read(ADDR_STATUS, data);
      if ((data & mask) == (wanted & mask))
        return;
    end
    fail($sformatf("STATUS did not reach 0x%08x under mask 0x%08x, last 0x%08x", wanted, mask, data));
  endtask

  task automatic wait_core_answers();
    for (int attempt = 0; attempt < 40; attempt++) begin
      apb_transfer(1'b0, ADDR_STATUS, 32'h0);
      if (!apb_error)
        return;
    end
    fail("core registers still answer with pslverr 40 accesses after reset");
  endtask

  // coefficient macro and sets

  task automatic write_word(int address, logic [63:0] word);
    reg_write(ADDR_COEF_ADDR, 32'(address));
    reg_write(ADDR_COEF_LO, word[31:0]);
    reg_write(ADDR_COEF_HI, word[63:32]);
    macro_mirror[address] = word;
    macro_known[address] = 1'b1;
  endtask

  task automatic write_slot_words(int slot);
    reg_write(ADDR_COEF_ADDR, 32'(10 * slot));
    for (int word = 0; word < 10; word++) begin
      reg_write(ADDR_COEF_LO, slot_words[word][31:0]);
      reg_write(ADDR_COEF_HI, slot_words[word][63:32]);
      macro_mirror[10 * slot + word] = slot_words[word];
      macro_known[10 * slot + word] = 1'b1;
    end
    reg_expect(ADDR_COEF_ADDR, 32'(10 * slot + 10));
  endtask

  task automatic write_set(int slot, int number);
    for (int word = 0; word < 10; word++)
      slot_words[word] = set_word(number, word);
    write_slot_words(slot);
  endtask

  task automatic verify_words(int first, int count);
    logic [31:0] low;
    logic [31:0] high;
    reg_write(ADDR_COEF_ADDR, 32'(first));
    for (int word = first; word < first + count; word++) begin
      reg_read(ADDR_COEF_LO, low);
      reg_read(ADDR_COEF_HI, high);
      if (macro_known[word & 255] && {high, low} !== macro_mirror[word & 255])
        fail($sformatf("coefficient word %0d: expected 0x%016x, got 0x%016x", word & 255, macro_mirror[word & 255], {high, low}));
    end
    reg_expect(ADDR_COEF_ADDR, 32'((first + count) & 255));
  endtask

  // With the channel stopped the set is active at once, so every vector of the next run uses it.
  task automatic load_stopped(int slot);
    int first = made;
    int value = set_from_mirror(10 * slot);
    reg_write(ADDR_COMMAND, CMD_LOAD | (32'(slot) << 8));
    wait_status(32'(slot) << 8, LOAD_BUSY | SET_FIELD);
    add_epoch(first, value);
    expected_active = slot;
  endtask

  // Markers are held back while the load is in flight, so the swap vector is the first marker vector after it.
  task automatic load_running(int slot, bit release_markers = 1'b1);
    marker_quiet = 1'b1;
    #(3.0);
    reg_write(ADDR_COMMAND, CMD_LOAD | (32'(slot) << 8));
    status_expect(LOAD_BUSY | RUNNING | LOCKED | (32'(expected_active) << 8), LOAD_BUSY | RUNNING | LOCKED | SET_FIELD);
    swap_set = set_from_mirror(10 * slot);
    swap_slot = slot;
    swap_vector = -1;
    if (release_markers) begin
      swap_waiting = 1'b1;
      #(20.0);
      marker_quiet = 1'b0;
    end
  endtask

  // channel control

  // A quiet lead keeps markers out of the start window, so exactly one marker pair can align the run.
  task automatic start_run(bit quiet_lead = 1'b1, int allowance = 0);
    if (quiet_lead) begin
      marker_quiet = 1'b1;
      repeat (12) @(posedge core_clk);
    end
    @(posedge core_clk);
    #(RUN_DRIVE);
    if (quiet_lead) begin
      next_marker = made + 2;
      marker_quiet = 1'b0;
    end
    start_allowance = allowance;
    acq_run = 1'b1;
  endtask

  task automatic stop_run(bit wait_closed = 1'b1);
    @(posedge core_clk);
    #(RUN_DRIVE);
    acq_run = 1'b0;
    wait (!streaming);
    if (wait_closed) begin
      wait_status(32'h0, RUNNING | LOCKED);
      note($sformatf("stopped after %0d valid vectors in all, clock regions closed", valid_count));
    end
  endtask

  task automatic start_at(realtime edge_time, int allowance = 0);
    if ($realtime > edge_time - period)
      fail("bench: start time already passed");
    #(edge_time - $realtime - period + RUN_DRIVE);
    next_marker = made + 2;
    marker_quiet = 1'b0;
    start_allowance = allowance;
    acq_run = 1'b1;
  endtask

  task automatic set_config(int offset);
    reg_write(ADDR_CONFIG, 32'(offset));
    config_offset = offset;
  endtask

  task automatic inject(logic [95:0] value, bit checked, logic [95:0] wanted);
    inject_queue.push_back(value);
    inject_checked.push_back(checked);
    inject_expect.push_back(wanted);
  endtask

  // resets

  task automatic read_id();
    logic [31:0] data;
    reg_read(ADDR_ID, data);
    if (data[31:8] !== 24'h71CA01)
      fail($sformatf("ID reads 0x%08x, expected 0x71CA01xx", data));
    if (data[7:0] < 3 || data[7:0] > 5)
      fail($sformatf("ID reports TAPS %0d, expected 3 to 5", data[7:0]));
    taps = int'(data[7:0]);
  endtask

  task automatic bring_up();
    #(1.3);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #(APB_DRIVE);
    presetn = 1'b1;
    #(7.37);
    rst_n = 1'b1;
    config_offset = 0;
    expected_active = IDENTITY_SET;
    wait_core_answers();
    read_id();
    add_epoch(0, 0);
    reg_expect(ADDR_STATUS, STATUS_AFTER_RESET);
    reg_expect(ADDR_CONFIG, 32'h0);
    note($sformatf("out of reset, TAPS %0d", taps));
  endtask

  // rst_n ends the run and returns the active set to the identity for every later vector.
  function automatic void core_reset_assert();
    int first = made - 3;
    rst_n = 1'b0;
    if (epoch_first.size() > 0 && first < epoch_first[epoch_first.size() - 1])
      first = epoch_first[epoch_first.size() - 1];
    add_epoch(first, 0);
    expected_active = IDENTITY_SET;
    swap_waiting = 1'b0;
  endfunction

  task automatic core_reset_pulse(real width);
    core_reset_assert();
    #(width);
    rst_n = 1'b1;
  endtask

  // runs

  task automatic test_workload();
    int busy_cycles = 5000;
    int first_valid;
    realtime busy_start;
    realtime busy_end;
    realtime idle_start;
    int count;
    real rate;

    watchdog_limit = 40_000.0;
    bring_up();
    write_set(0, random_set(1'b1));
    load_stopped(0);
    reg_write(ADDR_COMMAND, CMD_ARM);
    first_valid = valid_count;
    start_run();
    wait (valid_count > first_valid);
    busy_start = valid_time[first_valid];
    wait_valid(busy_cycles);
    stop_run(1'b0);
    count = valid_count - first_valid;
    busy_end = valid_time[valid_count - 1];
    rate = 8.0 * real'(count) / ((busy_end - busy_start) / period + 1.0);
    if (rate < 8.0)
      fail($sformatf("%0.3f samples per cycle over the busy window", rate));
    wait_status(CAP_DONE, RUNNING | LOCKED | CAP_ARMED | CAP_DONE);

    idle_start = $realtime;
    repeat (5000) @(posedge core_clk);
    if (valid_count != first_valid + count)
      fail("valid vectors during the idle stretch");

    $display("FIGURE samples_per_cycle %0.3f", rate);
    $display("FIGURE busy_start_ns %0.3f", busy_start);
    $display("FIGURE busy_end_ns %0.3f", busy_end);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
  endtask

  // Swap marker on the next vector but one, none after it
  task automatic place_swap_marker(bit required);
    swap_vector = -1;
    swap_waiting = 1'b1;
    next_marker = made + 1;
    marker_quiet = 1'b0;
    wait (swap_vector >= 0);
    marker_quiet = 1'b1;
    swap_required = required;
    boundary_seen = 1'b0;
    boundary_outcome = -1;
    boundary_vector = swap_vector;
  endtask

  // The stop follows the capture of the swap vector by `delay` cycles, which can leave its swap flag
  // in the pipeline when acq_run is sampled low.
  task automatic swap_then_stop(int slot, int delay);
    load_running(slot, 1'b0);
    place_swap_marker(1'b1);
    wait (edges_a > swap_vector && edges_b > swap_vector);
    repeat (delay) @(posedge core_clk);
    stop_run();
    wait_status(32'(slot) << 8, LOAD_BUSY | SET_FIELD, 4);
    if (boundary_vector >= 0)
      fail("bench: the swap vector was neither checked nor dropped at the stop");
    start_run();
    wait_valid(30);
  endtask

  // A stop leaves a swap pending, and the next run sees no marker after its alignment marker until
  // one comes `delay` cycles into a LOAD write. Across the calls that marker falls before, during and
  // after the reading of the ten words, and it may swap only once the bank is full.
  task automatic swap_during_load(int pending_slot, int load_slot, int delay);
    load_running(pending_slot, 1'b0);
    stop_run();
    wait_status(32'(pending_slot) << 8, LOAD_BUSY | SET_FIELD, 4);
    add_epoch(made, swap_set);
    expected_active = pending_slot;

    marker_period = 1 << 20;
    start_run();
    wait_valid(8);
    swap_set = set_from_mirror(10 * load_slot);
    swap_slot = load_slot;
    @(posedge pclk);
    fork
      reg_write(ADDR_COMMAND, CMD_LOAD | (32'(load_slot) << 8));
      begin
        repeat (delay) @(posedge core_clk);
        place_swap_marker(1'b0);
      end
    join
    wait (boundary_vector < 0);
    if (boundary_outcome == 0) begin
      swap_vector = -1;
      swap_waiting = 1'b1;
      next_marker = made + 2;
      marker_quiet = 1'b0;
      wait (swap_vector >= 0);
    end
    marker_period = 16;
    marker_quiet = 1'b0;
    wait_valid(30);
    status_expect(RUNNING | LOCKED | (32'(load_slot) << 8), RUNNING | LOCKED | LOAD_BUSY | SET_FIELD);
  endtask

  task automatic test_swap();
    int first_set;
    int second_set;

    watchdog_limit = 60_000.0;
    bring_up();
    first_set = random_set(1'b1);
    second_set = random_set(1'b1);
    write_set(3, first_set);
    write_set(17, second_set);
    verify_words(30, 10);
    verify_words(170, 10);
    load_stopped(3);
    start_run();
    wait_valid(150);

    // swap mid-traffic, and back
    load_running(17);
    wait (swap_vector >= 0);
    note($sformatf("swap to set 17 at vector %0d", swap_vector));
    wait_valid(100);
    status_expect(RUNNING | LOCKED | (32'd17 << 8), RUNNING | LOCKED | LOAD_BUSY | SET_FIELD);
    marker_period = 5;
    load_running(3);
    wait (swap_vector >= 0);
    note($sformatf("swap to set 3 at vector %0d", swap_vector));
    wait_valid(60);
    status_expect(RUNNING | LOCKED | (32'd3 << 8), RUNNING | LOCKED | LOAD_BUSY | SET_FIELD);
    marker_period = 16;

    // stop while the swap waits for its marker
    load_running(17, 1'b0);
    wait_valid(20);
    stop_run();
    wait_status(32'd17 << 8, LOAD_BUSY | SET_FIELD);
    add_epoch(made, swap_set);
    expected_active = 17;
    start_run();
    wait_valid(80);

    // stop while the load may still read its words
    marker_quiet = 1'b1;
    #(3.0);
    reg_write(ADDR_COMMAND, CMD_LOAD | (32'd3 << 8));
    stop_run();
    wait_status(32'd3 << 8, LOAD_BUSY | SET_FIELD);
    add_epoch(made, set_from_mirror(10 * 3));
    expected_active = 3;
    start_run();
    wait_valid(80);
    stop_run();

    // acq_run rises while the load reads its words
    marker_quiet = 1'b1;
    repeat (12) @(posedge core_clk);
    add_epoch(made, set_from_mirror(10 * 17));
    expected_active = 17;
    reg_write(ADDR_COMMAND, CMD_LOAD | (32'd17 << 8));
    start_run(1'b0, 20);
    next_marker = made + 24;
    marker_quiet = 1'b0;
    wait_valid(80);
    status_expect(RUNNING | LOCKED | (32'd17 << 8), RUNNING | LOCKED | LOAD_BUSY | SET_FIELD);

    // stop with the swap vector at each place near the end of the run
    for (int delay = 0; delay < 8; delay++)
      swap_then_stop(delay % 2 == 0 ? 3 : 17, delay);

    // a marker at each point of a LOAD write, in the first run after a stop left a swap pending
    for (int delay = 0; delay < 100; delay += 4)
      swap_during_load(3, 17, delay);
    stop_run();
  endtask

  task automatic test_capture();
    int first;
    logic [31:0] data;
    logic [31:0] wanted;
    int index;

    watchdog_limit = 400_000.0;
    bring_up();
    write_set(2, random_set(1'b1));
    load_stopped(2);

    // armed while stopped
    reg_write(ADDR_COMMAND, CMD_ARM);
    status_expect(CAP_ARMED, RUNNING | CAP_ARMED | CAP_DONE);
    first = valid_count;
    repeat (200) @(posedge core_clk);
    reg_write(ADDR_CAP_ADDR, 32'h0001_0007);
    reg_refused(1'b0, ADDR_CAP_DATA, 32'h0);
    reg_expect(ADDR_CAP_ADDR, 32'h0001_0007);

    // two runs, capture pauses between them
    start_run();
    wait_valid(300);
    stop_run();
    status_expect(CAP_ARMED, CAP_ARMED | CAP_DONE);
    start_run();
    wait (valid_count >= first + CAPTURE_VECTORS + 40);
    wait_status(CAP_DONE, CAP_ARMED | CAP_DONE);
    stop_run();

    // read back all 1,536 words in order
    reg_write(ADDR_CAP_ADDR, 32'h0);
    for (int vector = 0; vector < CAPTURE_VECTORS; vector++) begin
      index = valid_log[first + vector];
      for (int word = 0; word < 3; word++) begin
        reg_read(ADDR_CAP_DATA, data);
        wanted = raw_vector[index & INDEX_MASK][32 * word +: 32];
        if (data !== wanted)
          fail($sformatf("capture entry %0d word %0d (vector %0d): expected 0x%08x, got 0x%08x", vector, word, index, wanted, data));
      end
    end
    reg_expect(ADDR_CAP_ADDR, 32'h0);
    note("1536 capture words read back");

    // ARM then DISARM while stopped, at three spacings
    for (int gap = 0; gap < 3; gap++) begin
      reg_write(ADDR_COMMAND, CMD_ARM);
      repeat (gap) @(posedge pclk);
      reg_write(ADDR_COMMAND, CMD_DISARM);
      status_expect(32'h0, CAP_ARMED | CAP_DONE);
      reg_write(ADDR_CAP_ADDR, 32'h0001_0005 + 32'(gap));
      reg_expect(ADDR_CAP_DATA, raw_vector[valid_log[first + 5 + gap] & INDEX_MASK][63:32]);
      reg_expect(ADDR_CAP_ADDR, 32'h0002_0005 + 32'(gap));
    end
  endtask

  task automatic test_startstop();
    localparam int RESTART_EDGES [5] = '{1, 5, 8, 9, 10};
    realtime stop_edge;
    int chosen_later;

    watchdog_limit = 60_000.0;
    bring_up();
    write_set(4, random_set(1'b1));
    load_stopped(4);

    // idle stretches of 1,000 and 1,022 cycles, regions closed in between
    start_run();
    wait_valid(60);
    stop_run();
    stop_edge = last_stop_edge;
    marker_quiet = 1'b1;
    start_at(stop_edge + 1000.0 * period);
    wait_valid(60);
    if (last_start_edge - stop_edge > 1000.0 * period + 0.001 || last_start_edge - stop_edge < 1000.0 * period - 0.001)
      fail("bench: idle stretch is not 1,000 cycles");
    stop_run();
    stop_edge = last_stop_edge;
    marker_quiet = 1'b1;
    start_at(stop_edge + 1022.0 * period);
    wait_valid(60);
    if (last_start_edge - stop_edge > 1022.0 * period + 0.001 || last_start_edge - stop_edge < 1022.0 * period - 0.001)
      fail("bench: idle stretch is not 1,022 cycles");

    // restarts sampled on edges 1, 5, 8, 9 and 10 after the stop, the drain ending on edge 9
    foreach (RESTART_EDGES[position]) begin
      @(posedge core_clk);
      #(RUN_DRIVE);
      acq_run = 1'b0;
      repeat (RESTART_EDGES[position]) @(posedge core_clk);
      #(RUN_DRIVE);
      start_allowance = 0;
      acq_run = 1'b1;
      wait_valid(40);
    end
    stop_run();

    // starts at every position of an 8-vector frame, half-banks 0.5 ns apart
    // In the last two arrangements a core_clk edge falls between the half-banks. One side's marker
    // then reaches the read side a cycle early, and some starts see it alone.
    marker_period = 8;
    marker_quiet = 1'b0;
    chosen_later = later_frame_starts;
    for (int arrangement = 0; arrangement < 4; arrangement++) begin
      case (arrangement)
        0: set_adc_phases(0.2, 0.7, 0, 0);
        1: set_adc_phases(0.7, 0.2, 0, 0);
        2: set_adc_phases(0.7, 1.2, 0, 0);
        default: set_adc_phases(1.2, 0.7, 0, 0);
      endcase
      for (int position = 0; position < 8; position++) begin
        wait (made - last_marker == position + 1);
        start_run(1'b0);
        wait_valid(30);
        stop_run();
      end
    end
    note($sformatf("%0d of 32 starts paired a later frame than the first possible one", later_frame_starts - chosen_later));
  endtask

  // A core write met by rst_n may or may not have reached the macro, but it must never run twice.
  task automatic interrupted_coef_write(int address, real delay, real width);
    logic [63:0] original [3];
    logic [63:0] written;
    logic [31:0] low;
    logic [31:0] high;
    realtime asserted;
    int words [3];

    words[0] = address;
    words[1] = (address + 1) & 255;
    words[2] = 0;
    for (int position = 0; position < 3; position++)
      original[position] = macro_mirror[words[position]];
    written = {32'hC0DE_0000 | 32'(address), 32'h0BAD_0000 | 32'(address)};
    reg_write(ADDR_COEF_ADDR, 32'(address));
    reg_write(ADDR_COEF_LO, written[31:0]);
    fork
      apb_transfer(1'b1, ADDR_COEF_HI, written[63:32]);
      begin
        wait (apb_in_access);
        #(delay);
        if (pready === 1'b1)
          fail("bench: COEF_HI write finished before rst_n could meet it");
        asserted = $realtime;
        core_reset_assert();
        if (width > 0.0) begin
          #(width);
          rst_n = 1'b1;
        end
      end
    join
    if (!apb_error)
      fail("a COEF_HI write met by rst_n did not end with pslverr");
    if (apb_done_time - asserted > 3.0 * PCLK_PERIOD)
      fail($sformatf("a COEF_HI write met by rst_n ended %0.3f ns after it, more than three pclk cycles", apb_done_time - asserted));
    if (width == 0.0) begin
      reg_refused(1'b0, ADDR_STATUS, 32'h0, 1'b1);
      reg_refused(1'b1, ADDR_COEF_ADDR, 32'h5, 1'b1);
      read_id();
      #(100.0);
      @(posedge pclk);
      #(APB_DRIVE);
      rst_n = 1'b1;
      apb_transfer(1'b0, ADDR_CONFIG, 32'h0, 1'b1);
      if (!apb_error && apb_rdata !== 32'(config_offset))
        fail($sformatf("CONFIG read in the first pclk cycle after rst_n returned 0x%08x", apb_rdata));
    end
    wait_core_answers();
    reg_expect(ADDR_CONFIG, 32'(config_offset));
    for (int position = 0; position < 3; position++) begin
      reg_write(ADDR_COEF_ADDR, 32'(words[position]));
      reg_read(ADDR_COEF_LO, low);
      reg_read(ADDR_COEF_HI, high);
      if (position == 0 && {high, low} === written) begin
        macro_mirror[address] = written;
        note($sformatf("the COEF_HI write met by rst_n reached word %0d", address));
      end else if ({high, low} !== original[position]) begin
        fail($sformatf("word %0d is 0x%016x after a COEF_HI write met by rst_n, expected 0x%016x", words[position], {high, low}, original[position]));
      end
    end
    reg_write(ADDR_COEF_ADDR, 32'd77);
    reg_expect(ADDR_COEF_ADDR, 32'd77);
    reg_expect(ADDR_CONFIG, 32'(config_offset));
    reg_expect(ADDR_COEF_ADDR, 32'd77);
  endtask

  task automatic test_reset_core();
    watchdog_limit = 60_000.0;
    bring_up();
    write_set(5, random_set(1'b1));
    write_word(0, 64'h0123_4567_89AB_CDEF);
    write_word(200, 64'h1111_2222_3333_4444);
    write_word(201, 64'h5555_6666_7777_8888);
    write_word(230, 64'h9999_AAAA_BBBB_CCCC);
    write_word(231, 64'hDDDD_EEEE_FFFF_0000);
    load_stopped(5);
    set_config(1);
    start_run();
    wait_valid(100);

    // rst_n alone in mid-traffic, acq_run kept high
    #(0.37);
    core_reset_pulse(23.7);
    wait_valid(100);
    wait_core_answers();
    reg_expect(ADDR_CONFIG, 32'h1);
    status_expect(RUNNING | LOCKED | (32'(IDENTITY_SET) << 8), RUNNING | LOCKED | SLIP | LOAD_BUSY | CAP_ARMED | CAP_DONE | SET_FIELD);

    // rst_n during a COEF_HI write, access right after release
    interrupted_coef_write(200, 3.0, 0.0);
    wait_valid(60);

    // 5 ns rst_n pulse between two pclk edges
    interrupted_coef_write(230, 2.0, 5.0);
    wait_valid(60);

    // rst_n during a pending swap and capture
    reg_write(ADDR_COMMAND, CMD_ARM);
    load_running(5, 1'b0);
    core_reset_pulse(30.0);
    marker_quiet = 1'b0;
    wait_core_answers();
    status_expect(32'(IDENTITY_SET) << 8, LOAD_BUSY | CAP_ARMED | CAP_DONE | SET_FIELD);
    wait_valid(200);
    status_expect(RUNNING | LOCKED | (32'(IDENTITY_SET) << 8), RUNNING | LOCKED | LOAD_BUSY | SET_FIELD);
    stop_run();

    // memories keep their contents
    verify_words(50, 10);
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    int first;
    int candidate;
    int entry;

    watchdog_limit = 60_000.0;
    bring_up();
    write_set(9, random_set(1'b1));
    write_set(12, random_set(1'b1));
    load_stopped(9);
    set_config(2);
    start_run();
    wait_valid(60);

    // capture and swap in flight
    first = valid_count;
    reg_write(ADDR_COMMAND, CMD_ARM);
    load_running(12, 1'b0);
    reg_write(ADDR_COEF_ADDR, 32'd33);
    reg_write(ADDR_COEF_LO, 32'hDEAD_BEEF);
    reg_write(ADDR_CAP_ADDR, 32'h0002_0009);

    // presetn in the middle of a CONFIG read
    fork
      apb_transfer(1'b0, ADDR_CONFIG, 32'h0);
      begin
        wait (apb_in_access);
        #(2.0);
        presetn = 1'b0;
      end
    join
    if (!apb_dropped)
      fail("bench: the CONFIG read was not met by presetn");
    config_offset = 0;
    #(35.0);
    @(posedge pclk);
    #(APB_DRIVE);
    presetn = 1'b1;

    // access in the first pclk cycle after release
    apb_transfer(1'b0, ADDR_CONFIG, 32'h0, 1'b1);
    if (apb_error || apb_rdata !== 32'h0)
      fail($sformatf("CONFIG read in the first cycle after presetn: pslverr %0d, data 0x%08x, expected 0", apb_error, apb_rdata));
    reg_expect(ADDR_COEF_ADDR, 32'h0);
    reg_expect(ADDR_CAP_ADDR, 32'h0);
    status_expect(RUNNING | LOCKED | LOAD_BUSY | (32'd9 << 8), RUNNING | LOCKED | LOAD_BUSY | SET_FIELD);

    // staged coefficient word cleared
    reg_write(ADDR_COEF_ADDR, 32'd240);
    reg_write(ADDR_COEF_HI, 32'h1234_5678);
    macro_mirror[240] = 64'h1234_5678_0000_0000;
    macro_known[240] = 1'b1;
    verify_words(240, 1);

    // swap after presetn, run still at READ_OFFSET 2
    swap_waiting = 1'b1;
    marker_quiet = 1'b0;
    wait (swap_vector >= 0);
    wait_valid(40);
    status_expect(RUNNING | LOCKED | (32'd12 << 8), RUNNING | LOCKED | LOAD_BUSY | SET_FIELD);

    // presetn alone with the bus idle
    @(posedge pclk);
    #(APB_DRIVE + 2.3);
    presetn = 1'b0;
    #(27.0);
    @(posedge pclk);
    #(APB_DRIVE);
    presetn = 1'b1;
    reg_refused(1'b1, ADDR_CONFIG, 32'h1);
    reg_expect(ADDR_CONFIG, 32'h0);

    // capture finishes across both resets
    wait (valid_count >= first + CAPTURE_VECTORS + 200);
    wait_status(CAP_DONE, CAP_ARMED | CAP_DONE);
    stop_run();
    reg_write(ADDR_CAP_ADDR, 32'h0);
    reg_read(ADDR_CAP_DATA, data);
    candidate = -1;
    for (int position = first; position < first + 200; position++)
      if (candidate < 0 && raw_vector[valid_log[position] & INDEX_MASK][31:0] === data)
        candidate = position;
    if (candidate < 0)
      fail("capture entry 0 is none of the valid vectors after ARM");
    reg_write(ADDR_CAP_ADDR, 32'h0);
    for (int vector = 0; vector < 16; vector++) begin
      entry = (vector < 8) ? vector : vector + 496;
      reg_write(ADDR_CAP_ADDR, 32'(entry));
      for (int word = 0; word < 3; word++) begin
        reg_read(ADDR_CAP_DATA, data);
        if (data !== raw_vector[valid_log[candidate + entry] & INDEX_MASK][32 * word +: 32])
          fail($sformatf("capture entry %0d word %0d after presetn: expected 0x%08x, got 0x%08x", entry, word,
                         raw_vector[valid_log[candidate + entry] & INDEX_MASK][32 * word +: 32], data));
      end
    end
  endtask

  task automatic test_apb();
    logic [31:0] data;
    int stored;

    watchdog_limit = 60_000.0;
    bring_up();

    // identification and reset values
    reg_refused(1'b1, ADDR_ID, 32'h0);
    read_id();
    reg_expect(ADDR_COMMAND, 32'h0);
    reg_expect(ADDR_COEF_ADDR, 32'h0);
    reg_expect(ADDR_CAP_ADDR, 32'h0);

    // addresses outside the map, misaligned addresses, read-only registers
    reg_refused(1'b0, 12'h024, 32'h0);
    reg_refused(1'b1, 12'h024, 32'h1);
    reg_refused(1'b0, 12'h100, 32'h0);
    reg_refused(1'b0, 12'hFFC, 32'h0);
    reg_refused(1'b0, 12'h001, 32'h0);
    reg_refused(1'b1, 12'h005, 32'h1);
    reg_refused(1'b0, 12'h006, 32'h0);
    reg_refused(1'b1, 12'h013, 32'h5);
    reg_refused(1'b1, ADDR_STATUS, 32'h0);
    reg_refused(1'b1, ADDR_CAP_DATA, 32'h0);
    reg_expect(ADDR_CONFIG, 32'h0);
    reg_expect(ADDR_COEF_ADDR, 32'h0);

    // CONFIG
    set_config(2);
    reg_expect(ADDR_CONFIG, 32'h2);
    reg_refused(1'b1, ADDR_CONFIG, 32'h3);
    reg_expect(ADDR_CONFIG, 32'h2);
    reg_write(ADDR_CONFIG, 32'hFFFF_FFF1);
    config_offset = 1;
    reg_expect(ADDR_CONFIG, 32'h1);
    set_config(0);

    // COMMAND encodings
    reg_refused(1'b1, ADDR_COMMAND, 32'h0);
    reg_refused(1'b1, ADDR_COMMAND, CMD_LOAD | CMD_ARM);
    reg_refused(1'b1, ADDR_COMMAND, CMD_CLEAR_SLIP | CMD_STANDBY);
    reg_refused(1'b1, ADDR_COMMAND, CMD_LOAD | (32'd24 << 8));
    reg_refused(1'b1, ADDR_COMMAND, CMD_LOAD | (32'd31 << 8));
    status_expect(STATUS_AFTER_RESET, 32'hFFFF_FFFF);
    reg_write(ADDR_COMMAND, CMD_CLEAR_SLIP);
    reg_write(ADDR_COMMAND, CMD_DISARM | 32'h8000_0000);
    status_expect(STATUS_AFTER_RESET, 32'hFFFF_FFFF);

    // COEF_ADDR, COEF_LO and COEF_HI, with the address wrapping at 255
    reg_write(ADDR_COEF_ADDR, 32'hFFFF_FFFE);
    reg_expect(ADDR_COEF_ADDR, 32'hFE);
    reg_write(ADDR_COEF_LO, 32'h0123_4567);
    reg_expect(ADDR_COEF_ADDR, 32'hFE);
    reg_write(ADDR_COEF_HI, 32'h89AB_CDEF);
    macro_mirror[254] = 64'h89AB_CDEF_0123_4567;
    macro_known[254] = 1'b1;
    reg_expect(ADDR_COEF_ADDR, 32'hFF);
    write_word(255, 64'hFEDC_BA98_7654_3210);
    reg_expect(ADDR_COEF_ADDR, 32'h0);
    write_word(0, 64'h0F0F_0F0F_F0F0_F0F0);
    verify_words(254, 3);
    reg_write(ADDR_COEF_ADDR, 32'd255);
    reg_expect(ADDR_COEF_LO, 32'h7654_3210);
    reg_expect(ADDR_COEF_ADDR, 32'd255);
    reg_expect(ADDR_COEF_HI, 32'hFEDC_BA98);
    reg_expect(ADDR_COEF_ADDR, 32'd0);
    reg_expect(ADDR_COEF_HI, 32'hFEDC_BA98);
    reg_expect(ADDR_COEF_ADDR, 32'd1);

    // CAP_ADDR and its advance
    reg_write(ADDR_CAP_ADDR, 32'hFC02_FFFF);
    reg_expect(ADDR_CAP_ADDR, 32'h0002_01FF);
    reg_read(ADDR_CAP_DATA, data);
    reg_expect(ADDR_CAP_ADDR, 32'h0);
    reg_write(ADDR_CAP_ADDR, 32'h0001_0005);
    reg_read(ADDR_CAP_DATA, data);
    reg_expect(ADDR_CAP_ADDR, 32'h0002_0005);
    reg_read(ADDR_CAP_DATA, data);
    reg_expect(ADDR_CAP_ADDR, 32'h0000_0006);

    // A macro write that arrives during a load waits, so the load reads the old word.
    write_set(6, random_set(1'b1));
    stored = 10 * 6 + 3;
    reg_write(ADDR_COEF_ADDR, 32'(stored));
    reg_write(ADDR_COEF_LO, 32'h0000_7FFF);
    add_epoch(made, set_from_mirror(10 * 6));
    expected_active = 6;
    reg_write(ADDR_COMMAND, CMD_LOAD | (32'd6 << 8));
    reg_write(ADDR_COEF_HI, 32'h8000_7FFF);
    macro_mirror[stored] = 64'h8000_7FFF_0000_7FFF;
    wait_status(32'd6 << 8, LOAD_BUSY | SET_FIELD);
    verify_words(stored, 1);
    start_run();
    wait_valid(60);

    // refused while running or while a swap waits
    reg_refused(1'b1, ADDR_CONFIG, 32'h1);
    reg_expect(ADDR_CONFIG, 32'h0);
    reg_refused(1'b1, ADDR_COMMAND, CMD_STANDBY);
    write_set(7, random_set(1'b0));
    load_running(7, 1'b0);
    reg_refused(1'b1, ADDR_COMMAND, CMD_LOAD | (32'd6 << 8));
    reg_refused(1'b1, ADDR_COMMAND, CMD_STANDBY);
    status_expect(RUNNING | LOCKED | LOAD_BUSY | (32'd6 << 8), RUNNING | LOCKED | LOAD_BUSY | SET_FIELD);
    swap_waiting = 1'b1;
    marker_quiet = 1'b0;
    wait (swap_vector >= 0);
    wait_valid(20);
    status_expect(RUNNING | LOCKED | (32'd7 << 8), RUNNING | LOCKED | LOAD_BUSY | SET_FIELD);

    // ARM while armed, then DISARM
    first_capture_check();

    // CAP_DATA read while armed
    reg_write(ADDR_CAP_ADDR, 32'h0001_0003);
    reg_write(ADDR_COMMAND, CMD_ARM);
    reg_refused(1'b0, ADDR_CAP_DATA, 32'h0);
    reg_expect(ADDR_CAP_ADDR, 32'h0001_0003);
    reg_write(ADDR_COMMAND, CMD_DISARM);
    stop_run();

    // CONFIG write against a start
    config_start_sweep();
  endtask

  task automatic first_capture_check();
    int second_arm;
    int last;
    logic [31:0] data;
    int candidate = -1;

    reg_write(ADDR_COMMAND, CMD_ARM);
    wait_valid(30);
    second_arm = valid_count;
    reg_write(ADDR_COMMAND, CMD_ARM);
    wait_valid(12);
    reg_write(ADDR_COMMAND, CMD_DISARM);
    last = valid_count;
    status_expect(RUNNING, CAP_ARMED | CAP_DONE | RUNNING);
    reg_write(ADDR_CAP_ADDR, 32'h0);
    reg_read(ADDR_CAP_DATA, data);
    for (int position = second_arm; position < last; position++)
      if (candidate < 0 && raw_vector[valid_log[position] & INDEX_MASK][31:0] === data)
        candidate = position;
    if (candidate < 0)
      fail("after a second ARM, capture entry 0 is none of the valid vectors that followed it");
    for (int vector = 0; vector < 4; vector++) begin
      reg_write(ADDR_CAP_ADDR, 32'(vector));
      for (int word = 0; word < 3; word++) begin
        reg_read(ADDR_CAP_DATA, data);
        if (data !== raw_vector[valid_log[candidate + vector] & INDEX_MASK][32 * word +: 32])
          fail($sformatf("capture entry %0d word %0d after a second ARM: expected 0x%08x, got 0x%08x", vector, word,
                         raw_vector[valid_log[candidate + vector] & INDEX_MASK][32 * word +: 32], data));
      end
    end
    note($sformatf("second ARM: capture started at the %0d-th of the %0d valid vectors during and after it", candidate - second_arm, last - second_arm));
  endtask

  // CONFIG write against a start

  int reference_low [3][2];
  int reference_high [3][2];

  function automatic void latency_span(int first, int half, output int low, output int high);
    int latency;
    low = 1000;
    high = 0;
    for (int position = first; position < valid_count; position++) begin
      latency = latency_of(valid_time[position], half == 0 ? capture_a[valid_log[position] & INDEX_MASK] : capture_b[valid_log[position] & INDEX_MASK]);
      if (latency < low)
        low = latency;
      if (latency > high)
        high = latency;
    end
  endfunction

  task automatic reference_latency(int offset);
    int first;
    int low;
    int high;
    set_config(offset);
    first = valid_count;
    start_run();
    wait_valid(40);
    stop_run();
    for (int half = 0; half < 2; half++) begin
      latency_span(first, half, low, high);
      reference_low[offset][half] = low;
      reference_high[offset][half] = high;
    end
  endtask

  // acq_run rises run_delay ns after psel of a CONFIG write (before it when negative). Markers are held
  // back until the write has ended, so no vector is judged before its outcome sets the expected offset.
  task automatic config_against_start(real run_delay, int old_offset, output bit refused);
    int new_offset = 3 - old_offset;
    int offset;
    int first;
    int low;
    int high;
    realtime setup;

    if (config_offset != old_offset)
      set_config(old_offset);
    marker_quiet = 1'b1;
    first = valid_count;
    @(posedge pclk);
    setup = $realtime + 4.0 * PCLK_PERIOD + APB_DRIVE;
    fork
      begin
        #(setup - $realtime);
        apb_transfer(1'b1, ADDR_CONFIG, 32'(new_offset), 1'b1);
      end
      begin
        #(setup + run_delay - $realtime);
        start_allowance = 150;
        acq_run = 1'b1;
      end
    join
    if (apb_dropped)
      fail("bench: the CONFIG write was dropped");
    refused = apb_error;
    offset = refused ? old_offset : new_offset;
    config_offset = offset;
    start_offset = offset;
    next_marker = made + 2;
    marker_quiet = 1'b0;

    wait_valid(16);
    stop_run();
    reg_expect(ADDR_CONFIG, 32'(offset));
    for (int half = 0; half < 2; half++) begin
      latency_span(first, half, low, high);
      if (low != reference_low[offset][half] || high != reference_high[offset][half])
        fail($sformatf("acq_run %0.2f ns after a CONFIG write of %0d over %0d (%s): lanes %0d to %0d took %0d to %0d cycles, expected %0d to %0d as at READ_OFFSET %0d",
                       run_delay, new_offset, old_offset, refused ? "refused" : "accepted", 4 * half, 4 * half + 3, low, high,
                       reference_low[offset][half], reference_high[offset][half], offset));
    end
  endtask

  // acq_run moves in whole pclk cycles and in steps of 0.75 core periods, from two pclk cycles before
  // psel to well after the write ends, so that every core_clk edge of the access gets a case. The
  // 0.75 step also keeps acq_run off the core_clk edges.
  task automatic config_start_sweep();
    bit refused;
    int outcomes [2][2] = '{'{0, 0}, '{0, 0}};

    watchdog_limit = $realtime + 150_000.0;
    reference_latency(1);
    reference_latency(2);
    for (int half = 0; half < 2; half++)
      if (reference_low[2][half] != reference_low[1][half] + 1 || reference_high[2][half] != reference_high[1][half] + 1)
        fail($sformatf("lanes %0d to %0d took %0d to %0d cycles at READ_OFFSET 1 and %0d to %0d at 2", 4 * half, 4 * half + 3,
                       reference_low[1][half], reference_high[1][half], reference_low[2][half], reference_high[2][half]));

    for (int cycle = -2; cycle < 12; cycle++)
      for (int step = 0; step < 13; step++)
        for (int old_offset = 1; old_offset <= 2; old_offset++) begin
          config_against_start(real'(cycle) * PCLK_PERIOD + 0.75 * real'(step) * period, old_offset, refused);
          outcomes[old_offset - 1][refused]++;
        end
    if (outcomes[0][0] == 0 || outcomes[0][1] == 0 || outcomes[1][0] == 0 || outcomes[1][1] == 0)
      fail("bench: the CONFIG sweep did not see both outcomes in both directions");
    note($sformatf("CONFIG against a start: 1 to 2 accepted %0d, refused %0d; 2 to 1 accepted %0d, refused %0d",
                   outcomes[0][0], outcomes[0][1], outcomes[1][0], outcomes[1][1]));
  endtask

  task automatic test_phase();
    // In the last two, adc_clk_b comes just before a core_clk edge and adc_clk_a just after it, and B's marker is seen first.
    real phase_pairs [12][2] = '{'{0.25, 0.25}, '{0.25, 0.75}, '{0.75, 0.25}, '{0.999, 1.3}, '{0.001, 0.5},
                                 '{0.5, 0.999}, '{0.999, 0.499}, '{0.0, 0.0}, '{0.999, 1.499}, '{0.501, 0.001},
                                 '{1.3, 0.999}, '{1.499, 0.999}};
    int offsets [12] = '{0, 0, 0, 0, 0, 0, 0, 0, 2, 2, 0, 1};

    watchdog_limit = 60_000.0;
    bring_up();
    write_set(8, random_set(1'b1));
    load_stopped(8);

    foreach (offsets[case_index]) begin
      set_config(offsets[case_index]);
      set_adc_phases(phase_pairs[case_index][0], phase_pairs[case_index][1], 0, 0);
      start_run();
      wait_valid(80);
      status_expect(RUNNING | LOCKED, RUNNING | LOCKED | SLIP);
      stop_run();
    end

    // Both half-banks pause for three cycles, which must set SLIP. The data is not checked meanwhile.
    set_config(0);
    set_adc_phases(0.3, 0.45, 0, 0);
    start_run();
    wait_valid(40);
    suspend_data = 1'b1;
    stretch_a = 3.0 * period;
    stretch_b = 3.0 * period;
    phase_a += 3.0 * period;
    phase_b += 3.0 * period;
    repeat (40) @(posedge core_clk);
    status_expect(RUNNING | LOCKED | SLIP, RUNNING | LOCKED | SLIP);
    stop_run();
    suspend_data = 1'b0;
    reg_write(ADDR_COMMAND, CMD_CLEAR_SLIP);
    status_expect(32'h0, SLIP);
    start_run();
    wait_valid(80);
    status_expect(RUNNING | LOCKED, RUNNING | LOCKED | SLIP);
    stop_run();

    // Both half-banks dither 2 ps around the core_clk edge, so each synchronized write pointer moves by 0 or 2
    // in a cycle. They dither in step first and then in opposite cycles.
    set_adc_phases(0.999, 0.999, 2, 2);
    start_run();
    wait_valid(300);
    status_expect(RUNNING | LOCKED, RUNNING | LOCKED | SLIP);
    stop_run();
    set_adc_phases(0.999, 0.999, 2, -2);
    start_run();
    wait_valid(300);
    status_expect(RUNNING | LOCKED, RUNNING | LOCKED | SLIP);
    stop_run();
  endtask

  logic [95:0] case_words [1024];

  task automatic test_trim();
    int sets;
    int vectors;
    int base;
    string name;

    watchdog_limit = 60_000.0;
    bring_up();
    $readmemh("tests/cases/trim_full_scale.hex", case_words);
    sets = int'(case_words[0][15:0]);
    vectors = int'(case_words[0][31:16]);
    if (sets < 1 || vectors < 1)
      fail("tests/cases/trim_full_scale.hex has no cases");
    for (int set_index = 0; set_index < sets; set_index++) begin
      base = 1 + set_index * (10 + 2 * vectors);
      for (int word = 0; word < 10; word++)
        slot_words[word] = case_words[base + word][63:0];
      write_slot_words(set_index);
      load_stopped(set_index);
      start_run();
      wait_valid(20);
      for (int vector = 0; vector < vectors; vector++)
        inject(case_words[base + 10 + vector], 1'b1, case_words[base + 10 + vectors + vector]);
      wait (inject_queue.size() == 0);
      wait_valid(30);
      stop_run();
    end

    name = $sformatf("tests/cases/skew_taps%0d.hex", taps);
    $readmemh(name, case_words);
    vectors = int'(case_words[0][15:0]);
    if (int'(case_words[0][31:16]) != taps || vectors < 3)
      fail($sformatf("%s does not hold TAPS %0d cases", name, taps));
    for (int word = 0; word < 10; word++)
      slot_words[word] = case_words[1 + word][63:0];
    write_slot_words(20);
    load_stopped(20);
    start_run();
    wait_valid(20);
    for (int vector = 0; vector < vectors; vector++)
      inject(case_words[11 + vector], vector > 0 && vector < vectors - 1, vector > 0 && vector < vectors - 1 ? case_words[11 + vectors + vector - 1] : 96'h0);
    wait (inject_queue.size() == 0);
    wait_valid(30);
    stop_run();
    if (file_checked != file_expected || file_expected != sets * 16 + vectors - 2)
      fail($sformatf("%0d of %0d vectors from tests/cases were checked", file_checked, file_expected));
    note($sformatf("%0d vectors from tests/cases matched", file_checked));
  endtask

  task automatic test_standby();
    watchdog_limit = 60_000.0;
    bring_up();
    write_set(11, random_set(1'b1));
    load_stopped(11);
    set_config(1);
    start_run();
    wait_valid(40);
    reg_refused(1'b1, ADDR_COMMAND, CMD_STANDBY);
    stop_run();

    // standby refuses core accesses and ignores acq_run
    reg_write(ADDR_COMMAND, CMD_STANDBY);
    in_standby = 1'b1;
    reg_refused(1'b0, ADDR_STATUS, 32'h0, 1'b1);
    reg_refused(1'b1, ADDR_CONFIG, 32'h0, 1'b1);
    reg_refused(1'b0, ADDR_COEF_ADDR, 32'h0, 1'b1);
    reg_refused(1'b1, ADDR_COMMAND, CMD_ARM, 1'b1);
    read_id();
    @(posedge core_clk);
    #(RUN_DRIVE);
    acq_run = 1'b1;
    repeat (300) @(posedge core_clk);
    reg_refused(1'b0, ADDR_CONFIG, 32'h0, 1'b1);

    // rst_n ends standby, acq_run still high
    core_reset_pulse(31.0);
    wait_valid(60);
    wait_core_answers();
    reg_expect(ADDR_CONFIG, 32'h1);
    status_expect(RUNNING | LOCKED | (32'(IDENTITY_SET) << 8), RUNNING | LOCKED | SLIP | LOAD_BUSY | SET_FIELD);
    stop_run();
  endtask

  // main

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int word = 0; word < 256; word++) begin
      macro_mirror[word] = '0;
      macro_known[word] = 1'b0;
    end
    void'(new_set());
    make_vector();
    adc_a_data = raw_vector[0][47:0];
    adc_b_data = raw_vector[0][95:48];
    adc_a_frame = frame_marker[0];
    adc_b_frame = frame_marker[0];

    configured = 1'b1;

    fork
      forever begin
        #(1000.0);
        if ($realtime > watchdog_limit)
          fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_limit));
      end
    join_none

    note($sformatf("test %s, core_clk period %0.3f ns", test_name, period));
    if (!(test_name inside {"workload", "swap", "capture", "startstop", "reset_core", "reset_apb", "apb", "phase", "trim", "standby"}))
      fail($sformatf("unknown test %s", test_name));
    started = 1'b1;
  end

  task automatic finish_run();
    repeat (20) @(posedge core_clk);
    if (latency_samples == 0)
      fail("no sample latency was measured");
    $display("checked %0d valid vectors in %0d runs, %0d samples timed", valid_count, streams, latency_samples);
    $display("checked %0d drains to their end", drains_checked);
    $display("FIGURE latency_cycles %0d", worst_latency);
    $display("BENCH PASS");
    $finish;
  endtask

  // Each scenario is a process of its own, which keeps every compiled routine short.
  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "swap") begin
      test_swap();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "capture") begin
      test_capture();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "startstop") begin
      test_startstop();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_apb") begin
      test_reset_apb();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "apb") begin
      test_apb();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "phase") begin
      test_phase();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "trim") begin
      test_trim();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "standby") begin
      test_standby();
      finish_run();
    end
  end

endmodule
