// Clock gates of the project rows, against the work that each row has
`timescale 1ns / 1ps

module fmb_row_gate_check #(
  parameter int EXPAND_COLUMNS = 4
) (
  input logic                      clk,
  input logic                      rst,
  input logic [7:0]                cfg_cout,
  input logic [EXPAND_COLUMNS-1:0] operand_load
);

  // A row selects the weight pairs of its operand in the load cycle and the
  // Cout/2 - 1 cycles after it, and its multiply and add stages trail by one
  // and two cycles. Its gate must be open in exactly those cycles and in reset.
  // +row_busy_offset=N moves the expected end by N cycles, so that the check
  // can be seen to fail.
  int busy_offset = 0;
  int loads = 0;
  int closed_cycles = 0;
  int failures = 0;

  initial void'($value$plusargs("row_busy_offset=%d", busy_offset));

  for (genvar row = 0; row < EXPAND_COLUMNS; row++) begin : gen_check
    int left = 0;
    logic expected;

    always @(posedge clk) begin
      expected = rst || operand_load[row] || left > 0;
      if (gen_row[row].u_row_gate.enable !== expected) begin
        failures++;
        if (failures <= 10) begin
          $display("ROW GATE FAIL at %0.3f ns: row %0d gate enable is %b, expected %b (%0d cycles of work left, Cout %0d)",
                   $realtime, row, gen_row[row].u_row_gate.enable, expected, left, cfg_cout);
        end
      end
      if (!rst && !expected) closed_cycles++;
      if (rst) begin
        left = 0;
      end else if (operand_load[row]) begin
        left = int'(cfg_cout[5:1]) + 1 + busy_offset;
        loads++;
      end else if (left > 0) begin
        left--;
      end
    end
  end

  final begin
    if (loads == 0) begin
      $display("ROW GATE FAIL: no operand load seen");
    end else if (failures > 0) begin
      $display("ROW GATE FAIL: %0d cycles where a row gate disagreed with the row's work", failures);
    end else begin
      $display("ROW GATE PASS: %0d operand loads, gates closed in %0d row cycles", loads, closed_cycles);
    end
  end

endmodule
