// Offset and gain trim of one lane. Stage 1 subtracts the offset, stage 2
// multiplies by the gain into carry-save form with the rounding constant and
// resolves the carry out of the 11 fraction bits, and stage 3 adds the integer
// parts and saturates.
module tical_trim_lane (
  input  logic        clk,
  input  logic [11:0] raw_in,
  input  logic        load,
  input  logic [11:0] offset_pending,
  input  logic [11:0] gain_pending,
  output logic [11:0] trim_out
);

  // Rows are kept modulo 2^25, which holds every (x - offset) * gain + 1024.
  // The constant row removes the Booth bias and adds the half-LSB.
  localparam int WIDTH = 25;
  localparam logic [WIDTH-1:0] BIAS = WIDTH'((64'd1 << 13) * ((64'd1 << 14) - 1) / 3);
  localparam logic [WIDTH-1:0] ROUNDING = WIDTH'(1024) - BIAS;

  logic [11:0]       offset;
  logic [11:0]       gain;
  logic [11:0]       offset_used;
  logic [12:0]       difference;
  logic [WIDTH-1:0]  sum_next;
  logic [WIDTH-1:0]  carry_next;
  // verilator lint_off UNUSEDSIGNAL
  logic [11:0]       fraction;
  // verilator lint_on UNUSEDSIGNAL
  logic [13:0]       integer_sum;
  logic [13:0]       integer_carry;
  logic              fraction_carry;
  logic [13:0]       scaled;
  logic              overflow;

  // Stage 1: active bank and offset subtract
  // The flagged vector meets the bank on the edge that loads it, so its own
  // subtract takes the pending offset directly.
  assign offset_used = load ? offset_pending : offset;

  always_ff @(posedge clk) begin
    difference <= {raw_in[11], raw_in} - {offset_used[11], offset_used};
    if (load) begin
      offset <= offset_pending;
      gain <= gain_pending;
    end
  end

  // Stage 2: gain multiply
  tical_booth_product #(
    .MULTIPLICAND_WIDTH (13),
    .MULTIPLIER_WIDTH   (14),
    .WIDTH              (WIDTH),
    .CORRECTION         (ROUNDING)
  ) multiply (
    .multiplicand (difference),
    .multiplier   ({2'b00, gain}),
    .sum          (sum_next),
    .carry        (carry_next)
  );

  assign fraction = {1'b0, sum_next[10:0]} + {1'b0, carry_next[10:0]};

  always_ff @(posedge clk) begin
    integer_sum <= sum_next[WIDTH-1:11];
    integer_carry <= carry_next[WIDTH-1:11];
    fraction_carry <= fraction[11];
  end

  // Stage 3: integer add and saturation
  assign scaled = integer_sum + integer_carry + 14'(fraction_carry);
  assign overflow = (scaled[13:11] != {3{scaled[11]}});

  always_ff @(posedge clk) begin
    if (overflow)
      trim_out <= {scaled[13], {11{~scaled[13]}}};
    else
      trim_out <= scaled[11:0];
  end

endmodule
