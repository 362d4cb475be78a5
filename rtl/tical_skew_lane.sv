// One non-reference lane of the skew matrix. The look-ahead register holds this
// lane's sample of the vector being corrected while the trim output already
// holds the next one. The first stage forms every tap product in carry-save
// form, the second compresses them with the own sample and the rounding
// constant and keeps the carry out of the fraction, and the last stage adds the
// integer parts and saturates into the output register.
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
  localparam int PRODUCT_WIDTH = COEF_WIDTH + 12;
  localparam int SUM_WIDTH = COEF_WIDTH + 11 + $clog2(TAPS + 2);
  localparam int RESULT_WIDTH = SUM_WIDTH - FRACTION;
  localparam int ROWS = 2 * TAPS + 2;

  // Every tap product is offset by its Booth bias, so the constant row takes
  // all of them back out along with the half-LSB rounding term.
  localparam logic [SUM_WIDTH-1:0] BIAS = SUM_WIDTH'((64'd1 << 12) * ((64'd1 << COEF_WIDTH) - 1) / 3);
  localparam logic [SUM_WIDTH-1:0] CONSTANT = (SUM_WIDTH'(1) << (FRACTION - 1)) - SUM_WIDTH'(TAPS) * BIAS;

  logic [COEF_WIDTH*TAPS-1:0]        taps;
  logic [11:0]                       own;
  logic [PRODUCT_WIDTH-1:0]          product_sum [TAPS];
  logic [PRODUCT_WIDTH-1:0]          product_carry [TAPS];
  logic [ROWS-1:0][SUM_WIDTH-1:0]    rows;
  logic [SUM_WIDTH-1:0]              total_sum;
  logic [SUM_WIDTH-1:0]              total_carry;
  // verilator lint_off UNUSEDSIGNAL
  logic [FRACTION:0]                 fraction;
  // verilator lint_on UNUSEDSIGNAL
  logic [RESULT_WIDTH-1:0]           integer_sum;
  logic [RESULT_WIDTH-1:0]           integer_carry;
  logic                              fraction_carry;
  logic [RESULT_WIDTH-1:0]           result;
  logic                              overflow;

  // Look-ahead register and tap copy
  always_ff @(posedge clk) begin
    ahead <= sample_in;
    if (tap_load)
      taps <= tap_pending;
  end

  // First stage: tap products
  for (genvar j = 0; j < TAPS; j++) begin : tap
    logic [PRODUCT_WIDTH-1:0] sum_next;
    logic [PRODUCT_WIDTH-1:0] carry_next;

    tical_booth_product #(
      .MULTIPLICAND_WIDTH (12),
      .MULTIPLIER_WIDTH   (COEF_WIDTH)
    ) multiply (
      .multiplicand (tap_samples[12*j +: 12]),
      .multiplier   (taps[COEF_WIDTH*j +: COEF_WIDTH]),
      .sum          (sum_next),
      .carry        (carry_next)
    );

    always_ff @(posedge clk) begin
      product_sum[j] <= sum_next;
      product_carry[j] <= carry_next;
    end

    assign rows[2*j] = SUM_WIDTH'(product_sum[j]);
    assign rows[2*j+1] = SUM_WIDTH'(product_carry[j]);
  end

  always_ff @(posedge clk)
    own <= ahead;

  // Second stage: sum of products, own sample and rounding
  assign rows[2*TAPS] = SUM_WIDTH'(signed'(own)) << FRACTION;
  assign rows[2*TAPS+1] = CONSTANT;

  tical_carry_save #(
    .ROWS  (ROWS),
    .WIDTH (SUM_WIDTH)
  ) total (
    .rows  (rows),
    .sum   (total_sum),
    .carry (total_carry)
  );

  assign fraction = {1'b0, total_sum[FRACTION-1:0]} + {1'b0, total_carry[FRACTION-1:0]};

  always_ff @(posedge clk) begin
    integer_sum <= total_sum[SUM_WIDTH-1:FRACTION];
    integer_carry <= total_carry[SUM_WIDTH-1:FRACTION];
    fraction_carry <= fraction[FRACTION];
  end

  // Last stage: integer add and saturation
  assign result = integer_sum + integer_carry + RESULT_WIDTH'(fraction_carry);
  assign overflow = (result[RESULT_WIDTH-1:11] != {(RESULT_WIDTH-11){result[11]}});

  always_ff @(posedge clk) begin
    if (overflow)
      out_data <= {result[RESULT_WIDTH-1], {11{~result[RESULT_WIDTH-1]}}};
    else
      out_data <= result[11:0];
  end

endmodule
