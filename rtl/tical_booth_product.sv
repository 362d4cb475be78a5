// Signed product in carry-save form, from radix-4 Booth rows. Each row
// carries its sign bit inverted instead of a sign extension, which offsets the
// result by BIAS = 2^MULTIPLICAND_WIDTH * (4^(MULTIPLIER_WIDTH/2) - 1) / 3, and
// a nonzero CORRECTION adds one constant row. So sum + carry equals
// multiplicand * multiplier + BIAS + CORRECTION modulo 2^WIDTH. Without a
// correction and at the default WIDTH the two rows add up without overflow.
module tical_booth_product #(
  parameter int MULTIPLICAND_WIDTH = 12,
  parameter int MULTIPLIER_WIDTH   = 16,
  parameter int WIDTH              = MULTIPLICAND_WIDTH + MULTIPLIER_WIDTH,
  parameter logic [WIDTH-1:0] CORRECTION = '0
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]   multiplier,
  output logic [WIDTH-1:0]              sum,
  output logic [WIDTH-1:0]              carry
);

  localparam int DIGITS = MULTIPLIER_WIDTH / 2;
  localparam int ROW_WIDTH = MULTIPLICAND_WIDTH + 1;
  localparam int ROWS = (CORRECTION == '0) ? DIGITS + 1 : DIGITS + 2;

  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0]           negate;
  logic [MULTIPLIER_WIDTH:0]  recode;

  // Multiplier bits with the implied zero below bit 0
  assign recode = {multiplier, 1'b0};

  // One row per digit in -2..2
  // A digit of -0 takes the negated path too, which costs nothing because the
  // inverted zero row and its +1 add up to zero.
  for (genvar i = 0; i < DIGITS; i++) begin : digit
    logic                 one;
    logic                 two;
    logic                 negative;
    logic [ROW_WIDTH-1:0] magnitude;
    logic [ROW_WIDTH-1:0] selected;

    assign one = recode[2*i+1] ^ recode[2*i];
    assign two = ~one & (recode[2*i+2] ^ recode[2*i+1]);
    assign negative = recode[2*i+2];
    assign magnitude = ({ROW_WIDTH{one}} & {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand}) | ({ROW_WIDTH{two}} & {multiplicand, 1'b0});
    assign selected = magnitude ^ {ROW_WIDTH{negative}};
    assign rows[i] = WIDTH'({~selected[ROW_WIDTH-1], selected[ROW_WIDTH-2:0]}) << (2 * i);
    assign negate[2*i] = negative;
    assign negate[2*i+1] = 1'b0;
  end

  // The +1 of every negated row
  assign negate[WIDTH-1:MULTIPLIER_WIDTH] = '0;
  assign rows[DIGITS] = negate;

  if (CORRECTION != '0) begin : correction
    assign rows[DIGITS+1] = CORRECTION;
  end

  tical_carry_save #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
