// Eight-lane offset and gain trim. Each lane computes
// sat12(((x - offset) * gain + 1024) >>> 11) in three register stages, and the
// valid and swap flags travel alongside. A lane's offset and gain copy
// loads from the pending block when the swap flag enters stage 1 or on load_all,
// so every sample of the flagged vector and after is trimmed with the new set.
module tical_trim (
  input  logic         clk,
  input  logic [95:0]  raw_in,
  input  logic         valid_in,
  input  logic         swap_in,
  input  logic         load_all,
  input  logic [191:0] trim_pending,
  output logic [95:0]  trim_out,
  output logic         valid_out,
  output logic         swap_out
);

  logic       load;
  logic [2:0] valid_stage;
  logic [2:0] swap_stage;

  assign load = swap_in | load_all;

  // Lanes
  for (genvar m = 0; m < 8; m++) begin : lane
    tical_trim_lane trim_lane (
      .clk            (clk),
      .raw_in         (raw_in[12*m +: 12]),
      .load           (load),
      .offset_pending (trim_pending[24*m +: 12]),
      .gain_pending   (trim_pending[24*m+12 +: 12]),
      .trim_out       (trim_out[12*m +: 12])
    );
  end

  // Flags
  // load_all marks a channel start, when nothing valid is in flight. Clearing
  // valid and swap there flushes flags that a short reset can leave frozen in
  // this region after it closes.
  always_ff @(posedge clk) begin
    valid_stage <= {valid_stage[1:0], valid_in} & {3{~load_all}};
    swap_stage <= {swap_stage[1:0], swap_in} & {3{~load_all}};
  end

  assign valid_out = valid_stage[2];
  assign swap_out = swap_stage[2];

endmodule
