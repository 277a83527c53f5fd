// Clock gates of the SRAM macros, against each macro's chip enable
`timescale 1ns / 1ps

package fmb_sram_gate_pkg;

  int instances = 0;
  int reported = 0;
  int failures = 0;
  int reset_failures = 0;
  int failed_macros = 0;
  longint cycles = 0;
  longint enabled = 0;
  longint reset_enabled = 0;

endpackage

module fmb_sram_gate_check (
  input logic clk,
  input logic rst,
  input logic ce,
  input logic macro_clk
);

  import fmb_sram_gate_pkg::*;

  localparam int HISTORY = 16;
  localparam int SHOWN = 3;

  // The gate latches ce while clk is low, so the macro clock must rise once in
  // a cycle whose rising clk edge found ce high and never in any other cycle,
  // in reset too. Edges are counted from one falling clk edge to the next, which
  // keeps the count clear of the rising edge where both clocks change.
  // +sram_ce_offset=N compares each cycle with ce of N cycles before, so that
  // the check can be seen to fail.
  int ce_offset = 0;
  logic [HISTORY-1:0] ce_history = '0;
  logic rst_sampled = 1'b0;
  logic reset_seen = 1'b0;
  bit sampled = 1'b0;
  int edges = 0;
  string phase;
  int mismatches = 0;
  int reset_mismatches = 0;
  longint total_cycles = 0;
  longint enabled_cycles = 0;
  longint reset_cycles = 0;
  longint reset_enabled_cycles = 0;

  initial begin
    instances++;
    void'($value$plusargs("sram_ce_offset=%d", ce_offset));
    if (ce_offset < 0 || ce_offset >= HISTORY) ce_offset = HISTORY - 1;
  end

  always @(posedge macro_clk) edges++;

  always @(posedge clk) begin
    ce_history = {ce_history[HISTORY-2:0], ce === 1'b1};
    rst_sampled = rst;
    sampled = 1'b1;
    if (rst) reset_seen = 1'b1;

    // Rates count from the first reset, because the reset synchronizer keeps
    // rst low for the first two cycles.
    if (rst) begin
      reset_cycles++;
      if (ce === 1'b1) reset_enabled_cycles++;
    end else if (reset_seen) begin
      total_cycles++;
      if (ce === 1'b1) enabled_cycles++;
    end
  end

  always @(negedge clk) begin
    phase = "";
    if (rst_sampled) phase = ", in reset";
    if (sampled && edges != int'(ce_history[ce_offset])) begin
      mismatches++;
      if (rst_sampled) reset_mismatches++;
      if (mismatches <= SHOWN) begin
        $display("SRAM GATE FAIL at %0.3f ns: %m saw %0d macro clock edges in the cycle, expected %0d (ce %b%s)",
                 $realtime, edges, ce_history[ce_offset], ce_history[0], phase);
      end
    end
    edges = 0;
  end

  final begin
    $display("SRAM access %m: %0d of %0d cycles enabled (%0.1f%%), ce high in %0d of %0d reset cycles, %0d mismatches",
             enabled_cycles, total_cycles, total_cycles > 0 ? 100.0 * enabled_cycles / total_cycles : 0.0,
             reset_enabled_cycles, reset_cycles, mismatches);
    failures += mismatches;
    reset_failures += reset_mismatches;
    if (mismatches > 0) failed_macros++;
    cycles += total_cycles;
    enabled += enabled_cycles;
    reset_enabled += reset_enabled_cycles;

    // The last instance to finish gives the summary
    reported++;
    if (reported == instances) begin
      if (cycles == 0 || enabled == 0) begin
        $display("SRAM GATE FAIL: no enabled macro cycle seen in %0d macros", instances);
      end else if (failures > 0) begin
        $display("SRAM GATE FAIL: %0d cycles where a macro clock disagreed with ce (%0d in reset), in %0d of %0d macros",
                 failures, reset_failures, failed_macros, instances);
      end else begin
        $display("SRAM GATE PASS: %0d macros, enabled in %0d of %0d macro cycles (%0.1f%%), ce high in %0d reset cycles",
                 instances, enabled, cycles, 100.0 * enabled / cycles, reset_enabled);
      end
    end
  end

endmodule
