// Standby flag of the pclk side against the synchronized core flag, bound into tical_apb_pclk
module tical_standby_check (
  input logic clk,
  input logic pclk_core_reset,
  input logic core_down,
  input logic core_standby_sync,
  input logic core_blocked
);

  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (pclk_core_reset)
      reset_seen <= 1'b1;

  // standby_seen feeds core_blocked alone, so it must never be the only term that blocks
  always_comb
    if (reset_seen)
      assert (core_blocked == (pclk_core_reset || core_down || core_standby_sync));

endmodule

bind tical_apb_pclk tical_standby_check standby_check (
  .clk               (pclk),
  .pclk_core_reset   (pclk_core_reset),
  .core_down         (core_down),
  .core_standby_sync (core_standby_sync),
  .core_blocked      (core_blocked)
);
