// Polyphase skew correction over three vectors. While the trim output holds
// vector k+1, the look-ahead registers hold vector k and a registered copy of
// lane 7 (and lane 6 at five taps) holds the tail of vector k-1, so every tap
// of output k is at hand. Lane 0 is the reference and is only delayed. Lanes
// 0 to 3 run on clk_north and lanes 4 to 7 on clk_south.
module tical_skew #(
  parameter  int TAPS       = 3,
  localparam int COEF_WIDTH = (TAPS == 5) ? 12 : 16
) (
  input  logic         clk_north,
  input  logic         clk_south,
  input  logic [95:0]  trim_in,
  input  logic         valid_in,
  input  logic         swap_in,
  input  logic         load_all,
  // Five-tap and three-tap sets leave the top bits of each word unused
  // verilator lint_off UNUSEDSIGNAL
  input  logic [447:0] tap_pending,
  // verilator lint_on UNUSEDSIGNAL
  output logic [95:0]  out_data,
  output logic         valid_early,
  output logic         swap_done
);

  localparam int BACK_LANES = (TAPS == 5) ? 2 : 1;

  logic                      tap_load;
  logic [95:0]               ahead;
  logic [12*BACK_LANES-1:0]  previous;
  logic [11:0]               reference_product;
  logic [11:0]               reference_sum;
  logic [2:0]                valid_stage;
  logic [3:0]                swap_stage;

  assign tap_load = swap_in | load_all;

  // Reference lane
  always_ff @(posedge clk_north) begin
    ahead[11:0] <= trim_in[11:0];
    reference_product <= ahead[11:0];
    reference_sum <= reference_product;
    out_data[11:0] <= reference_sum;
  end

  // Tail of the previous vector
  always_ff @(posedge clk_north)
    previous <= ahead[95 -: 12*BACK_LANES];

  // Lanes 1 to 7
  // A source past lane 7 is taken from the trim output, which already holds
  // the next vector, and a source before lane 0 from the previous-vector copy.
  for (genvar m = 1; m < 8; m++) begin : lane
    logic [12*TAPS-1:0] tap_samples;

    // Tap offsets -1, +1, -2, +2, -3 in tap order
    for (genvar j = 0; j < TAPS; j++) begin : tap
      localparam int SOURCE = (j % 2 == 1) ? m + (j + 1) / 2 : m - (j / 2 + 1);

      if (SOURCE > 7) begin : next
        assign tap_samples[12*j +: 12] = trim_in[12*(SOURCE-8) +: 12];
      end
      else if (SOURCE < 0) begin : back
        assign tap_samples[12*j +: 12] = previous[12*(SOURCE+BACK_LANES) +: 12];
      end
      else begin : current
        assign tap_samples[12*j +: 12] = ahead[12*SOURCE +: 12];
      end
    end

    if (m < 4) begin : north
      tical_skew_lane #(.TAPS(TAPS)) skew_lane (
        .clk         (clk_north),
        .sample_in   (trim_in[12*m +: 12]),
        .tap_samples (tap_samples),
        .tap_load    (tap_load),
        .tap_pending (tap_pending[64*(m-1) +: COEF_WIDTH*TAPS]),
        .ahead       (ahead[12*m +: 12]),
        .out_data    (out_data[12*m +: 12])
      );
    end
    else begin : south
      tical_skew_lane #(.TAPS(TAPS)) skew_lane (
        .clk         (clk_south),
        .sample_in   (trim_in[12*m +: 12]),
        .tap_samples (tap_samples),
        .tap_load    (tap_load),
        .tap_pending (tap_pending[64*(m-1) +: COEF_WIDTH*TAPS]),
        .ahead       (ahead[12*m +: 12]),
        .out_data    (out_data[12*m +: 12])
      );
    end
  end

  // Flags
  // load_all marks a channel start, when nothing valid is in flight. Clearing
  // the flags there flushes values that a short reset can leave frozen in this
  // region after it closes.
  always_ff @(posedge clk_north) begin
    valid_stage <= {valid_stage[1:0], valid_in} & {3{~load_all}};
    swap_stage <= {swap_stage[2:0], swap_in} & {4{~load_all}};
  end

  assign valid_early = valid_stage[2];
  assign swap_done = swap_stage[3];

endmodule
