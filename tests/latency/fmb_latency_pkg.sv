// Shared record of the latency probes
`timescale 1ns / 1ps

package fmb_latency_pkg;

  localparam int TAPS = 9;
  localparam int MAX_COLUMNS = 8;
  localparam int PENDING = 16;

  // An event older than this many cycles when a load comes is taken as one
  // that never loaded, and is counted instead of matched.
  localparam int STALE_CYCLES = 64;

  realtime clk_period = 1.0;
  realtime last_clk_edge = 0.0;
  int columns = 0;

  // Reads waiting for their load, as rings of PENDING times. Fixed arrays
  // stand in for queues, because the simulator merged an array of queues
  // into one.
  realtime tap_reads [TAPS][MAX_COLUMNS][PENDING];
  int tap_first [TAPS][MAX_COLUMNS];
  int tap_waiting [TAPS][MAX_COLUMNS];
  realtime drain_reads [MAX_COLUMNS][PENDING];
  int drain_first [MAX_COLUMNS];
  int drain_waiting [MAX_COLUMNS];

  int weight_min [TAPS][MAX_COLUMNS];
  int weight_max [TAPS][MAX_COLUMNS];
  int weight_count [TAPS][MAX_COLUMNS];
  int weight_unloaded [TAPS][MAX_COLUMNS];
  int weight_stray = 0;
  int handoff_min [MAX_COLUMNS];
  int handoff_max [MAX_COLUMNS];
  int handoff_count [MAX_COLUMNS];
  int handoff_unloaded [MAX_COLUMNS];
  int handoff_stray = 0;
  int overflow = 0;

  // A real converted to int rounds to the nearest integer.
  function automatic int cycles_between(realtime earlier, realtime later);
    return int'((later - earlier) / clk_period);
  endfunction

  function automatic void note_tap_read(int t, int c, realtime now);
    if (tap_waiting[t][c] == PENDING) begin
      overflow++;
      return;
    end
    tap_reads[t][c][(tap_first[t][c] + tap_waiting[t][c]) % PENDING] = now;
    tap_waiting[t][c]++;
  endfunction

  function automatic void note_drain_read(int c, realtime now);
    if (drain_waiting[c] == PENDING) begin
      overflow++;
      return;
    end
    drain_reads[c][(drain_first[c] + drain_waiting[c]) % PENDING] = now;
    drain_waiting[c]++;
  endfunction

  function automatic void weight_loaded(int t, int c, realtime now);
    int latency;
    while (tap_waiting[t][c] > 0 && cycles_between(tap_reads[t][c][tap_first[t][c]], now) > STALE_CYCLES) begin
      tap_first[t][c] = (tap_first[t][c] + 1) % PENDING;
      tap_waiting[t][c]--;
      weight_unloaded[t][c]++;
    end
    if (tap_waiting[t][c] == 0) begin
      weight_stray++;
      return;
    end
    latency = cycles_between(tap_reads[t][c][tap_first[t][c]], now);
    tap_first[t][c] = (tap_first[t][c] + 1) % PENDING;
    tap_waiting[t][c]--;
    if (weight_count[t][c] == 0 || latency < weight_min[t][c]) weight_min[t][c] = latency;
    if (weight_count[t][c] == 0 || latency > weight_max[t][c]) weight_max[t][c] = latency;
    weight_count[t][c]++;
  endfunction

  function automatic void operand_loaded(int c, realtime now);
    int latency;
    while (drain_waiting[c] > 0 && cycles_between(drain_reads[c][drain_first[c]], now) > STALE_CYCLES) begin
      drain_first[c] = (drain_first[c] + 1) % PENDING;
      drain_waiting[c]--;
      handoff_unloaded[c]++;
    end
    if (drain_waiting[c] == 0) begin
      handoff_stray++;
      return;
    end
    latency = cycles_between(drain_reads[c][drain_first[c]], now);
    drain_first[c] = (drain_first[c] + 1) % PENDING;
    drain_waiting[c]--;
    if (handoff_count[c] == 0 || latency < handoff_min[c]) handoff_min[c] = latency;
    if (handoff_count[c] == 0 || latency > handoff_max[c]) handoff_max[c] = latency;
    handoff_count[c]++;
  endfunction

endpackage
