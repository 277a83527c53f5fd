// Latency probes on the signals that the specification names for them, and the
// checks of the clock gates of the project rows and the SRAM macros, and of the
// interrupt and stall bits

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

// The wrappers have no reset port, so the core reset is taken from the top by
// an upward name.
bind fmb_sram_256x128 fmb_sram_gate_check sram_gate_check (
  .clk(clk),
  .rst(fmbconv.rst),
  .ce(ce),
  .macro_clk(u_macro.clk)
);

bind fmb_sram_256x64 fmb_sram_gate_check sram_gate_check (
  .clk(clk),
  .rst(fmbconv.rst),
  .ce(ce),
  .macro_clk(u_macro.clk)
);

bind fmb_sram_128x64 fmb_sram_gate_check sram_gate_check (
  .clk(clk),
  .rst(fmbconv.rst),
  .ce(ce),
  .macro_clk(u_macro.clk)
);

bind fmb_sram_32x46 fmb_sram_gate_check sram_gate_check (
  .clk(clk),
  .rst(fmbconv.rst),
  .ce(ce),
  .macro_clk(u_macro.clk)
);

bind fmb_regs fmb_interrupt_check interrupt_check (
  .clk(clk),
  .rst(rst),
  .irq_enable(irq_enable),
  .done(done),
  .config_error(config_error),
  .irq_done(irq_done),
  .act_out_valid(act_out_valid),
  .act_out_ready(act_out_ready),
  .output_stalled(output_stalled)
);

bind fmbconv fmb_latency_report latency_report (
  .clk(clk)
);
