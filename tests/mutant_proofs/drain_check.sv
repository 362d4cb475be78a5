// Drain end against a swap in flight, bound into tical_ctrl
module tical_drain_check (
  input logic       clk,
  input logic       reset,
  input logic [2:0] state,
  input logic [3:0] drain_count,
  input logic       drained
);

  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (reset)
      reset_seen <= 1'b1;

  // Code 4 is DRAINING. Whenever the sequencer reads drained, the swap term must not matter.
  always_comb
    if (reset_seen && state == 3'd4)
      assert (drained == (drain_count == 4'd7));

endmodule

bind tical_ctrl tical_drain_check drain_check (
  .clk         (clk),
  .reset       (reset),
  .state       (state),
  .drain_count (drain_count),
  .drained     (drained)
);
