// Over-range flags of the copy under proof against flags in which a set wins over a clear, bound into tical
module tical_clear_window_check (
  input logic        core_clk,
  input logic        core_reset,
  input logic        pclk,
  input logic        pclk_reset,
  input logic        taken,
  input logic        pwrite,
  input logic [11:0] paddr,
  input logic [31:0] pwdata,
  input logic        pready,
  input logic        clear,
  input logic        trim_set,
  input logic        out_set,
  input logic        trim_flag,
  input logic        out_flag
);

  logic reset_seen = 1'b0;
  logic window = 1'b0;
  logic in_window;
  logic expected_trim;
  logic expected_out;
  logic lost_trim;
  logic lost_out;

  always_ff @(posedge core_clk)
    if (core_reset)
      reset_seen <= 1'b1;

  // Clear window
  // It opens at the pclk edge that takes the access phase of a COMMAND write with bit 5 set and
  // ends when pready rises, one pclk cycle before the edge that samples it, so it is narrower than
  // the specification's. A write that presetn drops gets no pready, so its window runs on to the
  // next one.
  always_ff @(posedge pclk)
    if (taken && !pclk_reset && pwrite && paddr == 12'h00C && pwdata[5])
      window <= 1'b1;
    else if (pready)
      window <= 1'b0;

  assign in_window = window && !pready;

  // Flags with the set first, and whether their only difference is a set lost inside a window
  always_ff @(posedge core_clk)
    if (core_reset) begin
      expected_trim <= 1'b0;
      expected_out <= 1'b0;
      lost_trim <= 1'b0;
      lost_out <= 1'b0;
    end else begin
      expected_trim <= (expected_trim && !clear) || trim_set;
      expected_out <= (expected_out && !clear) || out_set;
      lost_trim <= (clear && trim_set) ? in_window : (lost_trim && !clear && !trim_set);
      lost_out <= (clear && out_set) ? in_window : (lost_out && !clear && !out_set);
    end

  always_comb
    if (reset_seen)
      assert ((trim_flag == expected_trim || (lost_trim && !trim_flag))
              && (out_flag == expected_out || (lost_out && !out_flag)));

endmodule

bind tical tical_clear_window_check clear_window_check (
  .core_clk   (gclk_r0),
  .core_reset (core_reset),
  .pclk       (pclk),
  .pclk_reset (pclk_reset),
  .taken      (apb.pclk_side.start),
  .pwrite     (pwrite),
  .paddr      (paddr),
  .pwdata     (pwdata),
  .pready     (pready),
  .clear      (apb.core_side.clear_over_range),
  .trim_set   (trim_over_range_set),
  .out_set    (out_full_scale),
  .trim_flag  (apb.core_side.trim_over_range),
  .out_flag   (apb.core_side.out_over_range)
);
