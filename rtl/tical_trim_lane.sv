// Offset and gain trim of one lane, three register stages
module tical_trim_lane (
  input  logic        clk,
  input  logic [11:0] raw_in,
  input  logic        load,
  input  logic [11:0] offset_pending,
  input  logic [11:0] gain_pending,
  output logic [11:0] trim_out
);

  logic signed [11:0] sample;
  logic signed [11:0] offset;
  logic        [11:0] gain;
  logic signed [12:0] difference;
  // Bits that cannot reach the rounded result
  // verilator lint_off UNUSEDSIGNAL
  logic signed [18:0] product_low_next;
  logic signed [18:0] product;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [18:0] product_high_next;
  logic signed [12:0] product_low;
  logic signed [18:0] product_high;
  logic signed [13:0] scaled;
  logic               overflow;

  // Stage 1: sample and active bank
  // The bank loads on the same edge as the sample it first applies to, so the
  // subtract waits for stage 2 and needs no bypass around the bank.
  always_ff @(posedge clk) begin
    sample <= raw_in;
    if (load) begin
      offset <= offset_pending;
      gain <= gain_pending;
    end
  end

  // Stage 2: difference times the two halves of the zero-extended gain
  assign difference = {sample[11], sample} - {offset[11], offset};
  assign product_low_next = difference * $signed({1'b0, gain[5:0]});
  assign product_high_next = difference * $signed({1'b0, gain[11:6]});

  // Nothing else is added below bit 6 of the full product, so the low six
  // bits of the low half never carry into the result and are not kept.
  always_ff @(posedge clk) begin
    product_low <= product_low_next[18:6];
    product_high <= product_high_next;
  end

  // Stage 3: combine, round half up, shift, saturate
  // This is the full product and 1024 scaled down by 64; it stays within 19
  // bits because |x - offset| and gain are both below 4096.
  assign product = product_high + {{6{product_low[12]}}, product_low} + 19'sd16;
  assign scaled = product[18:5];
  assign overflow = (scaled[13:11] != {3{scaled[11]}});

  always_ff @(posedge clk) begin
    if (overflow)
      trim_out <= {scaled[13], {11{~scaled[13]}}};
    else
      trim_out <= scaled[11:0];
  end

endmodule
