// Operand loads of the project rows, the end of the hand-off latency
`timescale 1ns / 1ps

module fmb_operand_probe #(
  parameter int EXPAND_COLUMNS = 4
) (
  input logic                      clk,
  input logic                      rst,
  input logic [EXPAND_COLUMNS-1:0] operand_load
);

  import fmb_latency_pkg::*;

  always @(posedge clk) begin
    if (!rst) begin
      for (int c = 0; c < EXPAND_COLUMNS; c++) begin
        if (operand_load[c]) operand_loaded(c, $realtime);
      end
    end
  end

endmodule
