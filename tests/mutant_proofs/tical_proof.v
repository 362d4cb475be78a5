// Formal harness of tical: core_clk, a slower pclk of any phase, and both resets held at the start
module tical_proof (
  input         pclk_step,
  input         adc_clk_a,
  input         adc_clk_b,
  input  [47:0] adc_a_data,
  input  [47:0] adc_b_data,
  input         adc_a_frame,
  input         adc_b_frame,
  input         rst_n,
  input         presetn,
  input         acq_run,
  input         psel,
  input         penable,
  input         pwrite,
  input  [11:0] paddr,
  input  [31:0] pwdata,
  input         test_mode
);

  // One step is half a core_clk period. A pclk phase lasts at least PCLK_HALF_STEPS steps and
  // may last any longer, so pclk edges fall at any phase of core_clk.
  parameter PCLK_HALF_STEPS = 8;
  parameter TEST_MODE_FREE = 0;

  reg       core_clk = 1'b0;
  reg       pclk = 1'b0;
  reg [4:0] phase_steps = 5'd0;
  reg [2:0] warmup = 3'd0;

  always @($global_clock) begin
    core_clk <= !core_clk;
    if (pclk_step && phase_steps >= PCLK_HALF_STEPS) begin
      pclk <= !pclk;
      phase_steps <= 5'd0;
    end else if (phase_steps != 5'd31) begin
      phase_steps <= phase_steps + 5'd1;
    end
    if (core_clk && pclk && warmup != 3'd4)
      warmup <= warmup + 3'd1;
  end

  // Both resets are held until core_clk and pclk are both high in four steps
  wire warm = (warmup == 3'd4);

  tical dut (
    .adc_clk_a   (adc_clk_a),
    .adc_a_data  (adc_a_data),
    .adc_a_frame (adc_a_frame),
    .adc_clk_b   (adc_clk_b),
    .adc_b_data  (adc_b_data),
    .adc_b_frame (adc_b_frame),
    .core_clk    (core_clk),
    .rst_n       (rst_n && warm),
    .acq_run     (acq_run),
    .out_data    (),
    .out_valid   (),
    .pclk        (pclk),
    .presetn     (presetn && warm),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .prdata      (),
    .pready      (),
    .pslverr     (),
    .test_mode   (TEST_MODE_FREE ? test_mode : 1'b0),
    .scan_en     (1'b0),
    .scan_in     (12'd0),
    .scan_out    ()
  );

endmodule
