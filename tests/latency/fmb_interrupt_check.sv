// Edges of irq_done and OUTPUT_STALLED, against the register rules of release 1.1
`timescale 1ns / 1ps

module fmb_interrupt_check (
  input logic clk,
  input logic rst,
  input logic irq_enable,
  input logic done,
  input logic config_error,
  input logic irq_done,
  input logic act_out_valid,
  input logic act_out_ready,
  input logic output_stalled
);

  // Every value is sampled before the edge, so what a register holds after
  // edge k is read at edge k + 1. Index 0 of each history is this edge.
  localparam int DEPTH = 8;

  // +irq_edge_offset=N and +stall_edge_offset=N move the expected edge N
  // edges later (-1 to 4), so that each half of the check can be seen to fail.
  // +interrupt_events=LIST names the events the run must see, from error,
  // done and stall; without it all three are required.
  int irq_offset = 0;
  int stall_offset = 0;
  string events = "error,done,stall";
  bit want_error;
  bit want_done;
  bit want_stall;

  logic [DEPTH-1:0] held_reset;
  logic [DEPTH-1:0] held_enable;
  logic [DEPTH-1:0] held_done;
  logic [DEPTH-1:0] held_error;
  logic [DEPTH-1:0] held_irq;
  logic [DEPTH-1:0] held_stall;
  logic [DEPTH-1:0] held_stalled;
  int edges = 0;
  bit offsets_valid;

  int checked = 0;
  int error_rises = 0;
  int done_rises = 0;
  int enable_rises = 0;
  int irq_falls = 0;
  int stalls = 0;
  int stall_sets = 0;
  int failures = 0;

  function automatic bit listed(string list, string name);
    int start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (list.substr(start, i - 1) == name) return 1'b1;
        start = i + 1;
      end
    end
    return 1'b0;
  endfunction

  // No core reset at edges k - depth + 1 to k, edge k being the one before this
  function automatic bit out_of_reset(int depth);
    for (int i = 1; i <= depth; i++) begin
      if (held_reset[i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void report(string text);
    failures++;
    if (failures <= 10) $display("INTERRUPT FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  initial begin
    void'($value$plusargs("irq_edge_offset=%d", irq_offset));
    void'($value$plusargs("stall_edge_offset=%d", stall_offset));
    void'($value$plusargs("interrupt_events=%s", events));
    want_error = listed(events, "error");
    want_done = listed(events, "done");
    want_stall = listed(events, "stall");
    offsets_valid = irq_offset >= -1 && irq_offset <= 4 && stall_offset >= -1 && stall_offset <= 4;
  end

  // The expectation for edge k comes from the samples 1 + offset edges back
  // for irq_done and 2 + offset for a stall, so an offset of -1 takes the
  // values after edge k.
  always @(posedge clk) begin
    held_reset   = {held_reset[DEPTH-2:0], rst};
    held_enable  = {held_enable[DEPTH-2:0], irq_enable};
    held_done    = {held_done[DEPTH-2:0], done};
    held_error   = {held_error[DEPTH-2:0], config_error};
    held_irq     = {held_irq[DEPTH-2:0], irq_done};
    held_stall   = {held_stall[DEPTH-2:0], act_out_valid && !act_out_ready};
    held_stalled = {held_stalled[DEPTH-2:0], output_stalled};
    edges++;

    if (edges > DEPTH && offsets_valid && !held_reset[1]) begin
      automatic int irq_from = 1 + irq_offset;
      automatic int stall_from = 2 + stall_offset;
      automatic logic expected = held_enable[irq_from] && (held_done[irq_from] || held_error[irq_from]);
      automatic bit stalled_before = held_stall[stall_from] && out_of_reset(stall_from);

      // irq_done after edge k against IRQ_ENABLE and (DONE or CONFIG_ERROR) before it
      if (out_of_reset(irq_from)) begin
        checked++;
        if (held_irq[0] !== expected) begin
          report($sformatf("irq_done is %b after the edge, expected %b from IRQ_ENABLE %b, DONE %b, CONFIG_ERROR %b",
                           held_irq[0], expected, held_enable[irq_from], held_done[irq_from], held_error[irq_from]));
        end
      end

      // A rise is put down to the bit that set at edge k - 1. A START
      // written as 0x3 sets IRQ_ENABLE and CONFIG_ERROR together, and counts
      // as IRQ_ENABLE.
      if (held_irq[0] && !held_irq[1]) begin
        if (held_enable[1] && !held_enable[2]) enable_rises++;
        else if (held_error[1] && !held_error[2]) error_rises++;
        else if (held_done[1] && !held_done[2]) done_rises++;
      end
      if (!held_irq[0] && held_irq[1]) irq_falls++;

      // OUTPUT_STALLED sets at edge k exactly when edge k - 1 was a stall. A
      // stall at an edge in core reset is not taken.
      if (held_stall[2] && !held_reset[2]) stalls++;
      if (stalled_before && held_stalled[0] !== 1'b1) begin
        report($sformatf("OUTPUT_STALLED is %b after the edge, expected set by the stall %0d edges before",
                         held_stalled[0], stall_from - 1));
      end else if (held_stalled[0] && !held_stalled[1] && !stalled_before) begin
        report($sformatf("OUTPUT_STALLED set with no stall %0d edges before", stall_from - 1));
      end
      if (held_stalled[0] && !held_stalled[1]) stall_sets++;
    end
  end

  final begin
    if (!offsets_valid) begin
      $display("INTERRUPT FAIL: edge offsets %0d and %0d, each must lie in -1 to 4", irq_offset, stall_offset);
    end else if (checked == 0) begin
      $display("INTERRUPT FAIL: no edge checked");
    end else if (failures > 0) begin
      $display("INTERRUPT FAIL: %0d edges disagreed with the register rules", failures);
    end else if (want_error && error_rises == 0 || want_done && done_rises == 0 || want_stall && stall_sets == 0) begin
      $display("INTERRUPT FAIL: events missing from %s, irq_done rose %0d times after CONFIG_ERROR and %0d after DONE, OUTPUT_STALLED set %0d times",
               events, error_rises, done_rises, stall_sets);
    end else begin
      $display("INTERRUPT PASS: %0d edges, irq_done rose %0d times after CONFIG_ERROR, %0d after DONE and %0d after IRQ_ENABLE and fell %0d times, OUTPUT_STALLED set %0d times in %0d stall edges",
               checked, error_rises, done_rises, enable_rises, irq_falls, stall_sets, stalls);
    end
  end

endmodule
