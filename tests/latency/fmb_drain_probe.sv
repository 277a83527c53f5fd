// Partial-sum reads of the expand array, the start of the hand-off latency
`timescale 1ns / 1ps

module fmb_drain_probe #(
  parameter int EXPAND_COLUMNS = 4,
  parameter int COLUMN_BITS = $clog2(EXPAND_COLUMNS)
) (
  input logic                   clk,
  input logic                   rst,
  input logic                   drain_read,
  input logic [COLUMN_BITS-1:0] drain_column
);

  import fmb_latency_pkg::*;

  always @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < MAX_COLUMNS; c++) drain_waiting[c] = 0;
    end else if (drain_read) begin
      note_drain_read(int'(drain_column), $realtime);
    end
  end

endmodule
