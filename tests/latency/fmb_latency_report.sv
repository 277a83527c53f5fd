// Clock period at the top of fmbconv, and the latency table at the end of the run
`timescale 1ns / 1ps

module fmb_latency_report (
  input logic clk
);

  import fmb_latency_pkg::*;

  localparam int WEIGHT_LIMIT = 5;
  localparam int HANDOFF_LIMIT = 8;

  int expect_weight = 3;
  int expect_handoff = 7;
  int failures = 0;
  string line;

  always @(posedge clk) begin
    if (last_clk_edge > 0.0) clk_period = $realtime - last_clk_edge;
    last_clk_edge = $realtime;
  end

  function automatic void judge(string what, int count, int minimum, int maximum, int expected, int limit);
    if (count == 0) begin
      $display("LATENCY FAIL: %s never measured", what);
      failures++;
    end else if (minimum != expected || maximum != expected || maximum > limit) begin
      $display("LATENCY FAIL: %s is %0d to %0d cycles, expected %0d (limit %0d)", what, minimum, maximum,
               expected, limit);
      failures++;
    end
  endfunction

  final begin
    void'($value$plusargs("expect_weight=%d", expect_weight));
    void'($value$plusargs("expect_handoff=%d", expect_handoff));

    $display("Weight latency in cycles, per tap bank and column (loads measured: min..max)");
    for (int t = 0; t < TAPS; t++) begin
      line = $sformatf("  tap %0d", t);
      for (int c = 0; c < columns; c++) begin
        line = {line, $sformatf("   column %0d %5d: %0d..%0d", c, weight_count[t][c], weight_min[t][c], weight_max[t][c])};
      end
      $display("%s", line);
    end
    $display("Hand-off latency in cycles, per project row (values measured: min..max)");
    for (int c = 0; c < columns; c++) begin
      $display("  row %0d %6d: %0d..%0d", c, handoff_count[c], handoff_min[c], handoff_max[c]);
    end

    for (int t = 0; t < TAPS; t++) begin
      for (int c = 0; c < columns; c++) begin
        judge($sformatf("weight latency of tap %0d, column %0d", t, c), weight_count[t][c], weight_min[t][c],
              weight_max[t][c], expect_weight, WEIGHT_LIMIT);
        if (weight_unloaded[t][c] > 0) begin
          $display("  note: %0d reads of tap %0d, column %0d were never loaded", weight_unloaded[t][c], t, c);
        end
      end
    end
    for (int c = 0; c < columns; c++) begin
      judge($sformatf("hand-off latency of row %0d", c), handoff_count[c], handoff_min[c], handoff_max[c],
            expect_handoff, HANDOFF_LIMIT);
      if (handoff_unloaded[c] > 0) begin
        $display("  note: %0d partial sums of column %0d never reached row %0d", handoff_unloaded[c], c, c);
      end
    end
    if (overflow > 0) begin
      $display("LATENCY FAIL: %0d reads found %0d earlier reads still waiting for their loads", overflow, PENDING);
      failures++;
    end
    if (weight_stray > 0 || handoff_stray > 0) begin
      $display("LATENCY FAIL: %0d shadow loads and %0d operand loads without a read before them", weight_stray,
               handoff_stray);
      failures++;
    end
    if (columns == 0) begin
      $display("LATENCY FAIL: the probes were not bound");
      failures++;
    end

    if (failures == 0) $display("LATENCY PASS");
    else $display("LATENCY FAIL: %0d failures", failures);
  end

endmodule
