// Latency probes on the signals that the specification names for them, and the
// check of the project rows' clock gates

bind fmb_tap_weights fmb_weight_probe #(
  .EXPAND_COLUMNS(EXPAND_COLUMNS)
) weight_probe (
  .clk(clk),
  .rst(rst),
  .bank_read(bank_read),
  .read_column(read_column),
  .shadow_load(shadow_load)
);

bind fmb_expand_array fmb_drain_probe #(
  .EXPAND_COLUMNS(EXPAND_COLUMNS)
) drain_probe (
  .clk(clk),
  .rst(rst),
  .drain_read(drain_read),
  .drain_column(drain_column)
);

bind fmb_project_array fmb_operand_probe #(
  .EXPAND_COLUMNS(EXPAND_COLUMNS)
) operand_probe (
  .clk(clk),
  .rst(rst),
  .operand_load(operand_load)
);

bind fmb_project_array fmb_row_gate_check #(
  .EXPAND_COLUMNS(EXPAND_COLUMNS)
) row_gate_check (
  .clk(clk),
  .rst(rst),
  .cfg_cout(cfg_cout),
  .operand_load(operand_load)
);

bind fmbconv fmb_latency_report latency_report (
  .clk(clk)
);
