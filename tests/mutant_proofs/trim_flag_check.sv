// TRIM_OVER_RANGE of the copy under proof against the patched RTL's detect and flag, bound into tical
module tical_trim_flag_check (
  input logic        trim_clk,
  input logic        core_clk,
  input logic        core_reset,
  input logic        load_all,
  input logic        trim_valid,
  input logic [95:0] trim_data,
  input logic [2:0]  state,
  input logic        clear,
  input logic        flag
);

  logic       reset_seen = 1'b0;
  logic [7:0] lane_full_scale;
  logic       detect;
  logic       expected_flag;

  always_ff @(posedge core_clk)
    if (core_reset)
      reset_seen <= 1'b1;

  // Detect and flag as release 1.2 has them
  for (genvar m = 0; m < 8; m++) begin : lane
    assign lane_full_scale[m] = &(trim_data[12*m +: 11] ^ {11{trim_data[12*m+11]}});
  end

  always_ff @(posedge trim_clk)
    if (core_reset || load_all)
      detect <= 1'b0;
    else
      detect <= trim_valid && (lane_full_scale != 8'd0);

  // Codes 3 and 4 are LOCKED and DRAINING
  always_ff @(posedge core_clk)
    if (core_reset)
      expected_flag <= 1'b0;
    else
      expected_flag <= (expected_flag && !clear) || (detect && (state == 3'd3 || state == 3'd4));

  always_comb
    if (reset_seen)
      assert (flag == expected_flag);

endmodule

bind tical tical_trim_flag_check trim_flag_check (
  .trim_clk   (gclk_r1),
  .core_clk   (gclk_r0),
  .core_reset (core_reset),
  .load_all   (start),
  .trim_valid (trim_valid),
  .trim_data  (trim_data),
  .state      (ctrl.state),
  .clear      (apb.core_side.clear_over_range),
  .flag       (apb.core_side.trim_over_range)
);
