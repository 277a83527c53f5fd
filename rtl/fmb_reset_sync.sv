// Reset synchronizer: asynchronous active-low pin in, synchronous active-high reset out

module fmb_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  // Both edges of the pin reset pass through the two flops. They have no
  // asynchronous reset, so they can be scan flops like every other register.
  logic stage_first;
  logic stage_last;

  always_ff @(posedge clk) begin
    stage_first <= !reset_n_in;
    stage_last  <= stage_first;
  end

  assign reset = stage_last;

endmodule
