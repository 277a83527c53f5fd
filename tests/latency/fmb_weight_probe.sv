// Weight latency of every tap bank and column, from the bank read to the shadow load
`timescale 1ns / 1ps

module fmb_weight_probe #(
  parameter int EXPAND_COLUMNS = 4,
  parameter int COLUMN_BITS = $clog2(EXPAND_COLUMNS)
) (
  input logic                                    clk,
  input logic                                    rst,
  input logic [8:0]                              bank_read,
  input logic [COLUMN_BITS-1:0]                  read_column,
  input logic [8:0][EXPAND_COLUMNS-1:0]          shadow_load
);

  import fmb_latency_pkg::*;

  initial columns = EXPAND_COLUMNS;

  // Loads are matched before the reads of the same edge are queued.
  always @(posedge clk) begin
    if (rst) begin
      for (int t = 0; t < TAPS; t++) begin
        for (int c = 0; c < MAX_COLUMNS; c++) tap_waiting[t][c] = 0;
      end
    end else begin
      for (int t = 0; t < TAPS; t++) begin
        for (int c = 0; c < EXPAND_COLUMNS; c++) begin
          if (shadow_load[t][c]) weight_loaded(t, c, $realtime);
        end
      end
      for (int t = 0; t < TAPS; t++) begin
        if (bank_read[t]) note_tap_read(t, int'(read_column), $realtime);
      end
    end
  end

endmodule
