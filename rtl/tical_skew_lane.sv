// One non-reference lane of the skew matrix. The look-ahead register holds this
// lane's sample of the vector being corrected while the next vector sits in the
// trim output. Each tap is multiplied in two halves of the coefficient in the
// first stage, the second stage sums the halves, the own sample and the rounding
// constant, and the last stage saturates into the output register.
module tical_skew_lane #(
  parameter  int TAPS       = 3,
  localparam int COEF_WIDTH = (TAPS == 5) ? 12 : 16
) (
  input  logic                       clk,
  input  logic [11:0]                sample_in,
  input  logic [12*TAPS-1:0]         tap_samples,
  input  logic                       tap_load,
  input  logic [COEF_WIDTH*TAPS-1:0] tap_pending,
  output logic [11:0]                ahead,
  output logic [11:0]                out_data
);

  localparam int FRACTION = COEF_WIDTH - 1;
  localparam int LOW = COEF_WIDTH / 2;
  localparam int HIGH = COEF_WIDTH - LOW;
  localparam int SUM_WIDTH = COEF_WIDTH + 11 + $clog2(TAPS + 2);
  localparam int RESULT_WIDTH = SUM_WIDTH - FRACTION;

  logic        [COEF_WIDTH*TAPS-1:0] taps;
  logic signed [11:0]                own;
  logic signed [LOW+11:0]            product_low_next [TAPS];
  logic signed [HIGH+11:0]           product_high_next [TAPS];
  logic signed [LOW+11:0]            product_low [TAPS];
  logic signed [HIGH+11:0]           product_high [TAPS];
  logic signed [SUM_WIDTH-1:0]       sum;
  logic signed [RESULT_WIDTH-1:0]    result;
  logic                              overflow;

  // Look-ahead register and tap copy
  always_ff @(posedge clk) begin
    ahead <= sample_in;
    if (tap_load)
      taps <= tap_pending;
  end

  // First multiply stage
  for (genvar j = 0; j < TAPS; j++) begin : tap
    logic signed [11:0]         sample;
    logic        [COEF_WIDTH-1:0] coefficient;

    assign sample = tap_samples[12*j +: 12];
    assign coefficient = taps[COEF_WIDTH*j +: COEF_WIDTH];
    assign product_low_next[j] = sample * $signed({1'b0, coefficient[LOW-1:0]});
    assign product_high_next[j] = sample * $signed(coefficient[COEF_WIDTH-1:LOW]);
  end

  always_ff @(posedge clk) begin
    own <= ahead;
    product_low <= product_low_next;
    product_high <= product_high_next;
  end

  // Second multiply stage with sum and rounding
  // Only the bits above the binary point are kept, because the output is the
  // sum shifted right by FRACTION after the half-LSB has been added.
  always_comb begin
    sum = (SUM_WIDTH'(own) <<< FRACTION) + (SUM_WIDTH'(1) <<< (FRACTION - 1));
    for (int j = 0; j < TAPS; j++)
      sum = sum + (SUM_WIDTH'(product_high[j]) <<< LOW) + SUM_WIDTH'(product_low[j]);
  end

  always_ff @(posedge clk)
    result <= sum[SUM_WIDTH-1:FRACTION];

  // Saturate into the output register
  assign overflow = (result[RESULT_WIDTH-1:11] != {(RESULT_WIDTH-11){result[11]}});

  always_ff @(posedge clk) begin
    if (overflow)
      out_data <= {result[RESULT_WIDTH-1], {11{~result[RESULT_WIDTH-1]}}};
    else
      out_data <= result[11:0];
  end

endmodule
