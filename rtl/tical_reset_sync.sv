// Reset synchronizer, asserted at once and released on the second clock edge
module tical_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in)
      stage <= 2'b11;
    else
      stage <= {stage[0], 1'b0};
  end

  // Scan modes take the pin directly, so that the tester owns every reset
  assign reset = test_mode ? ~reset_n_in : stage[1];

endmodule
