// Scan shift simulation of the stitched tical netlist
`timescale 1ns/1ps

module tical_scan_tb;

`ifndef SCAN_CHAINS
  `define SCAN_CHAINS 12
`endif

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int PATTERN_BITS = 128;
  localparam int MAX_SHIFTS = 2048;
  localparam int MESSAGE_LIMIT = 20;

  // Ports
  logic              core_clk = 1'b0;
  logic              adc_clk_a = 1'b0;
  logic              adc_clk_b = 1'b0;
  logic              pclk = 1'b0;
  logic              rst_n = 1'b1;
  logic              presetn = 1'b1;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [95:0]       out_data;
  wire               out_valid;
  wire  [31:0]       prdata;
  wire               pready;
  wire               pslverr;

  tical dut (
    .adc_clk_a   (adc_clk_a),
    .adc_a_data  (48'd0),
    .adc_a_frame (1'b0),
    .adc_clk_b   (adc_clk_b),
    .adc_b_data  (48'd0),
    .adc_b_frame (1'b0),
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .acq_run     (1'b0),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .pclk        (pclk),
    .presetn     (presetn),
    .psel        (1'b0),
    .penable     (1'b0),
    .pwrite      (1'b0),
    .paddr       (12'd0),
    .pwdata      (32'd0),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks
  // Every clock shifts at 100 MHz on the same edges.
  always #5 begin
    core_clk = ~core_clk;
    adc_clk_a = ~adc_clk_a;
    adc_clk_b = ~adc_clk_b;
    pclk = ~pclk;
  end

  // Chains from the netlist
  // The file holds a length and an inversion flag for each chain.
  int                    chain_words [2*CHAINS];
  int                    length [CHAINS];
  logic                  inverts [CHAINS];
  logic [MAX_SHIFTS-1:0] stream [CHAINS];
  int                    shifts;
  string                 chain_file;

  // Pattern
  // 0011 repeated and then its complement exercise every flop with both
  // values. A pseudo-random tail per chain follows, so that a chain that is
  // shorter or longer by a multiple of four, or one crossed with another
  // chain, cannot match.
  task automatic make_stream(input int chain);
    logic [15:0] lfsr;

    lfsr = 16'hACE1 ^ 16'(chain);
    for (int bit_index = 0; bit_index < MAX_SHIFTS; bit_index++) begin
      if (bit_index < 32)
        stream[chain][bit_index] = bit_index[1];
      else if (bit_index < 64)
        stream[chain][bit_index] = ~bit_index[1];
      else begin
        stream[chain][bit_index] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endtask

  // Errors
  int errors = 0;
  int chain_errors [CHAINS];

  task automatic fail(input int chain, input string message);
    errors++;
    chain_errors[chain]++;
    if (errors <= MESSAGE_LIMIT)
      $display("ERROR chain %0d: %s", chain, message);
  endtask

  // Shift
  // scan_in changes and scan_out is sampled at the falling edge. After t + 1
  // rising edges the first t + 1 flops of a chain hold known bits, so the
  // output must still be unknown before edge L and carry bit t - L + 1 of the
  // pattern, inverted once per inversion on the way, from edge L on.
  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN SHIFT FAIL: no +chains file");
      $finish;
    end
    for (int word = 0; word < 2*CHAINS; word++)
      chain_words[word] = -1;
    $readmemh(chain_file, chain_words);

    shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = chain_words[2*chain];
      inverts[chain] = (chain_words[2*chain + 1] != 0);
      chain_errors[chain] = 0;
      if (length[chain] < 1 || length[chain] + PATTERN_BITS > MAX_SHIFTS) begin
        $display("SCAN SHIFT FAIL: chain %0d has length %0d in %s", chain, length[chain], chain_file);
        $finish;
      end
      if (length[chain] + PATTERN_BITS > shifts)
        shifts = length[chain] + PATTERN_BITS;
      make_stream(chain);
      scan_in[chain] = stream[chain][0];
    end

    for (int shift = 0; shift < shifts; shift++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift < length[chain] - 1) begin
          if (scan_out[chain] !== 1'bx)
            fail(chain, $sformatf("scan_out is %b after %0d shifts, before the first bit can arrive", scan_out[chain], shift + 1));
        end
        else if (scan_out[chain] !== (stream[chain][shift - length[chain] + 1] ^ inverts[chain])) begin
          fail(chain, $sformatf("scan_out is %b after %0d shifts, expected %b", scan_out[chain], shift + 1, stream[chain][shift - length[chain] + 1] ^ inverts[chain]));
        end
        scan_in[chain] = stream[chain][shift + 1];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %2d: %3d flops, %3d bits out after exactly %0d shifts, %0d errors", chain, length[chain], shifts - length[chain] + 1, length[chain], chain_errors[chain]);
    if (errors == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
