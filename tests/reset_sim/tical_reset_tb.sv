// Four-state reset simulation of tical
`timescale 1ns/1ps

module tical_reset_tb;

`ifndef TAPS
  `define TAPS 3
`endif
`ifndef SCAN_CHAINS
  `define SCAN_CHAINS 12
`endif
`ifndef ID_VERSION
  `define ID_VERSION 1
`endif

  localparam logic [31:0] ID_VALUE = {16'h71CA, 8'(`ID_VERSION), 8'(`TAPS)};
  localparam logic [31:0] STATUS_RESET = 32'h0000_1F00;
  localparam real RELEASE_NS = 80.2;
  localparam int LATENCY_LIMIT = 15;
  localparam int MESSAGE_LIMIT = 20;

  // Ports
  logic                    core_clk = 1'b0;
  logic                    adc_clk_a = 1'b0;
  logic                    adc_clk_b = 1'b0;
  logic                    pclk = 1'b0;
  logic                    rst_n = 1'b1;
  logic                    presetn = 1'b1;
  logic [47:0]             adc_a_data;
  logic                    adc_a_frame;
  logic [47:0]             adc_b_data;
  logic                    adc_b_frame;
  logic                    acq_run = 1'b0;
  wire  [95:0]             out_data;
  wire                     out_valid;
  logic                    psel = 1'b0;
  logic                    penable = 1'b0;
  logic                    pwrite = 1'b0;
  logic [11:0]             paddr = '0;
  logic [31:0]             pwdata = '0;
  wire  [31:0]             prdata;
  wire                     pready;
  wire                     pslverr;
  logic                    test_mode = 1'b0;
  logic                    scan_en = 1'b0;
  logic [`SCAN_CHAINS-1:0] scan_in = '0;
  wire  [`SCAN_CHAINS-1:0] scan_out;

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
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks
  // The four clocks are unrelated, so each gets its own phase. The two ADC
  // clocks are 0.33 ns apart, inside the 0.5 ns that alignment accepts.
  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.31;
    forever #0.5 adc_clk_a = ~adc_clk_a;
  end

  initial begin
    #0.64;
    forever #0.5 adc_clk_b = ~adc_clk_b;
  end

  initial begin
    #2.7;
    forever #5.0 pclk = ~pclk;
  end

  // Errors
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MESSAGE_LIMIT)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  function automatic logic unknown(input logic [95:0] value);
    return ^value === 1'bx;
  endfunction

  // ADC half-banks
  // Lane m of vector k carries (8k + m) mod 2048, so an output sample names
  // its vector. The reset leaves the active set at the identity, so the
  // corrected samples equal the raw ones.
  int  vector_a = 0;
  int  vector_b = 0;
  real capture_time_a [256];
  real capture_time_b [256];

  function automatic logic [47:0] half_bank(input int vector, input int first_lane);
    logic [47:0] samples;
    for (int lane = 0; lane < 4; lane++)
      samples[12*lane +: 12] = 12'((8 * vector + first_lane + lane) % 2048);
    return samples;
  endfunction

  initial begin
    adc_a_data = half_bank(0, 0);
    adc_a_frame = 1'b1;
    adc_b_data = half_bank(0, 4);
    adc_b_frame = 1'b1;
  end

  always @(posedge adc_clk_a) begin
    capture_time_a[vector_a % 256] = $realtime;
    vector_a++;
    adc_a_data <= #0.2 half_bank(vector_a, 0);
    adc_a_frame <= #0.2 (vector_a % 8 == 0);
  end

  always @(posedge adc_clk_b) begin
    capture_time_b[vector_b % 256] = $realtime;
    vector_b++;
    adc_b_data <= #0.2 half_bank(vector_b, 4);
    adc_b_frame <= #0.2 (vector_b % 8 == 0);
  end

  // Phases of the run
  logic in_reset = 1'b0;
  logic released = 1'b0;
  int   core_edges = 0;
  int   pclk_edges = 0;
  int   core_cycles = 0;

  always @(posedge core_clk) begin
    core_edges++;
    if (released)
      core_cycles++;
  end

  always @(posedge pclk)
    pclk_edges++;

  // Core clock outputs
  // Outputs are sampled at the falling edge, clear of the rising edge that
  // moves them. In reset they must be low from the second edge on, and from
  // the release on they must be known at every edge.
  int  first_core_edge_in_reset;
  int  first_pclk_edge_in_reset;
  real last_core_edge;
  int  valid_vectors = 0;
  int  latency_min = 1000;
  int  latency_max = 0;
  int  last_unknown_out_valid = -1;
  int  last_unknown_scan_out = -1;
  int  last_unknown_apb = -1;

  always @(posedge core_clk)
    last_core_edge = $realtime;

  always @(negedge core_clk) begin
    if (in_reset && core_edges >= first_core_edge_in_reset + 2 && out_valid !== 1'b0)
      fail($sformatf("out_valid is %b in reset", out_valid));
    if (released && unknown(out_valid)) begin
      fail("out_valid is unknown");
      last_unknown_out_valid = core_cycles;
    end
    if (released && unknown(scan_out)) begin
      fail($sformatf("scan_out is %b", scan_out));
      last_unknown_scan_out = core_cycles;
    end
    if (released && out_valid === 1'b1)
      check_vector();
  end

  // Latency and lane order of a valid vector
  task automatic check_vector();
    int  vector;
    int  latency;
    real captured;

    valid_vectors++;
    if (unknown(out_data)) begin
      fail($sformatf("out_data is %h with out_valid high", out_data));
      return;
    end
    vector = int'(out_data[11:0]) / 8;
    for (int lane = 1; lane < 8; lane++)
      if (out_data[12*lane +: 12] != 12'((8 * vector + lane) % 2048))
        fail($sformatf("out_data lane %0d is %0d in the vector of lane 0 = %0d", lane, out_data[12*lane +: 12], out_data[11:0]));

    captured = capture_time_a[vector % 256];
    if (capture_time_b[vector % 256] < captured)
      captured = capture_time_b[vector % 256];
    latency = int'($ceil(last_core_edge - captured - 0.001));
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    if (latency > LATENCY_LIMIT)
      fail($sformatf("vector %0d left after %0d core cycles", vector, latency));
  endtask

  // APB outputs
  always @(negedge pclk) begin
    if (in_reset && pclk_edges >= first_pclk_edge_in_reset + 2 && {pready, pslverr, prdata} !== '0)
      fail($sformatf("pready %b, pslverr %b, prdata %h in reset", pready, pslverr, prdata));
    if (released && unknown({pready, pslverr, prdata})) begin
      fail($sformatf("pready %b, pslverr %b, prdata %h", pready, pslverr, prdata));
      last_unknown_apb = core_cycles;
    end
  end

  // APB read and write
  // Inputs change at the falling edge. pready is registered, so once it is
  // seen high the next rising edge ends the transfer.
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waited;

    @(negedge pclk);
    psel = 1'b1;
    pwrite = 1'b0;
    paddr = address;
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    @(negedge pclk);
    while (pready !== 1'b1 && waited < 64) begin
      waited++;
      @(negedge pclk);
    end
    if (pready !== 1'b1)
      fail($sformatf("no pready for the read of 0x%03h", address));
    data = prdata;
    error = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, output logic error);
    int waited;

    @(negedge pclk);
    psel = 1'b1;
    pwrite = 1'b1;
    paddr = address;
    pwdata = value;
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    @(negedge pclk);
    while (pready !== 1'b1 && waited < 64) begin
      waited++;
      @(negedge pclk);
    end
    if (pready !== 1'b1)
      fail($sformatf("no pready for the write of 0x%03h", address));
    error = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles)
      @(negedge core_clk);
  endtask

  // Run
  logic [31:0] data;
  logic        error;
  int          run_vectors [2];

  initial begin
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    first_core_edge_in_reset = core_edges;
    first_pclk_edge_in_reset = pclk_edges;
    in_reset = 1'b1;

    #(RELEASE_NS - 0.1);
    rst_n = 1'b1;
    presetn = 1'b1;
    in_reset = 1'b0;
    released = 1'b1;
    $display("resets asserted for %0d core_clk and %0d pclk edges, released at %0.1f ns", core_edges - first_core_edge_in_reset, pclk_edges - first_pclk_edge_in_reset, $realtime);

    // Registers at their reset values
    repeat (6)
      @(negedge pclk);
    apb_read(12'h000, data, error);
    if (error !== 1'b0 || data !== ID_VALUE)
      fail($sformatf("ID reads %h with pslverr %b, expected %h", data, error, ID_VALUE));
    apb_read(12'h008, data, error);
    if (error !== 1'b0 || data !== STATUS_RESET)
      fail($sformatf("STATUS reads %h with pslverr %b, expected %h", data, error, STATUS_RESET));

    // Capture armed while stopped
    // The valid flag of the aligned vector sits in R1, which is closed while
    // the channel is stopped, so only the reset can have cleared it. Capture
    // stays armed through both runs, which hold fewer than 512 valid vectors.
    apb_write(12'h00C, 32'h2, error);
    if (error !== 1'b0)
      fail($sformatf("ARM ends with pslverr %b", error));
    core_wait(32);
    apb_read(12'h008, data, error);
    if (error !== 1'b0 || data !== (STATUS_RESET | 32'h10))
      fail($sformatf("STATUS reads %h with pslverr %b armed while stopped, expected %h", data, error, STATUS_RESET | 32'h10));

    // Two runs, the first with a STATUS read while it runs
    for (int run = 0; run < 2; run++) begin
      @(negedge core_clk);
      acq_run = 1'b1;
      run_vectors[run] = valid_vectors;
      if (run == 0) begin
        core_wait(60);
        apb_read(12'h008, data, error);
        if (error !== 1'b0 || data[0] !== 1'b1 || data[5:4] !== 2'b01)
          fail($sformatf("STATUS reads %h with pslverr %b while running", data, error));
      end
      core_wait(120);
      acq_run = 1'b0;
      core_wait(60);
      run_vectors[run] = valid_vectors - run_vectors[run];
      if (run_vectors[run] == 0)
        fail($sformatf("no valid vector in run %0d", run));
    end

    apb_read(12'h008, data, error);
    if (error !== 1'b0 || data[1:0] !== 2'b00 || data[5:4] !== 2'b01)
      fail($sformatf("STATUS reads %h with pslverr %b after the stop", data, error));
    core_wait(20);

    $display("ran %0d core cycles after the release, valid vectors %0d and %0d, latency %0d to %0d core cycles", core_cycles, run_vectors[0], run_vectors[1], latency_min, latency_max);
    if (last_unknown_out_valid >= 0)
      $display("out_valid last unknown %0d core cycles after the release", last_unknown_out_valid);
    if (last_unknown_scan_out >= 0)
      $display("scan_out last unknown %0d core cycles after the release", last_unknown_scan_out);
    if (last_unknown_apb >= 0)
      $display("pready, pslverr or prdata last unknown %0d core cycles after the release", last_unknown_apb);
    if (errors == 0)
      $display("RESET SIM PASS");
    else
      $display("RESET SIM FAIL: %0d errors", errors);
    $finish;
  end

endmodule
