// Fused-MBConv engine, top level

module fmbconv #(
  parameter int EXPAND_COLUMNS = 4,
  parameter int STRIP_PIXELS   = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         feat_in_valid,
  output logic         feat_in_ready,
  input  logic [63:0]  feat_in_data,

  input  logic         wload_valid,
  output logic         wload_ready,
  input  logic [11:0]  wload_addr,
  input  logic [127:0] wload_data,

  output logic         act_out_valid,
  input  logic         act_out_ready,
  output logic [63:0]  act_out_data,

  input  logic         rclk,
  input  logic         rrst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         irq_done,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int COLUMN_BITS = $clog2(EXPAND_COLUMNS);

  // Drain tag carried through the expand requantize lane: zero, first, last, slot
  localparam int DRAIN_TAG_BITS = 7;
  localparam int EXPAND_TAG_BITS = COLUMN_BITS + 1 + DRAIN_TAG_BITS;
  localparam int PROJECT_TAG_BITS = 8;

  // Resets
  logic rst;
  logic rrst;

  // Registers
  logic [7:0]  cfg_width;
  logic [15:0] cfg_height;
  logic [7:0]  cfg_cin;
  logic [7:0]  cfg_cexp;
  logic [7:0]  cfg_cout;
  logic        cfg_residual;
  logic        start;
  logic        busy;
  logic [7:0]  sched_t;
  logic [7:0]  sched_g;
  logic        pixel_sent;
  logic        layer_done;

  // Weight-load bus
  logic [8:0]   wr_tap;
  logic         wr_project;
  logic         wr_eparam;
  logic         wr_pparam;
  logic [7:0]   wr_addr;
  logic [127:0] wr_data;
  logic         wload_idle;

  // Feature input
  logic        lb_wr;
  logic [2:0]  lb_wr_bank;
  logic [7:0]  lb_wr_addr;
  logic [63:0] lb_wr_data;
  logic [15:0] rows_complete;
  logic        window_release;
  logic        residual_release;

  // Sequencer commands
  logic                   pass_valid;
  logic [2:0]             pass_pixel;
  logic [1:0]             pass_pair;
  logic                   pass_first;
  logic                   pass_last;
  logic                   pass_bank;
  logic                   pass_start;
  logic                   run_start;
  logic                   prefetch_valid;
  logic [COLUMN_BITS-1:0] prefetch_column;
  logic [7:0]             prefetch_address;
  logic [2:0]             prefetch_pair;
  logic                   prefetch_column_valid;
  logic                   fill_valid;
  logic [2:0]             fill_step;
  logic [2:0][1:0]        fill_row_slot;
  logic                   fill_above_valid;
  logic                   fill_below_valid;
  logic [1:0][7:0]        fill_address;
  logic [1:0]             fill_column_valid;
  logic                   drain_valid;
  logic [COLUMN_BITS-1:0] drain_column;
  logic [6:0]             drain_channel;
  logic                   drain_zero;
  logic                   drain_bank;
  logic                   drain_first;
  logic                   drain_last;
  logic [3:0]             drain_slot;
  logic                   drain_claim;
  logic                   weight_read;
  logic [COLUMN_BITS-1:0] weight_row;
  logic [7:0]             weight_address;
  logic                   weight_bank;
  logic                   weight_half;
  logic                   weight_row_valid;

  // Line buffer to window and residual
  logic                  fill_data_valid;
  logic [2:0]            fill_data_step;
  logic [2:0][1:0][63:0] fill_data;
  logic                  residual_request;
  logic [2:0]            residual_bank;
  logic [7:0]            residual_address;
  logic                  residual_grant;
  logic [63:0]           residual_data;

  // Expand side
  logic                                     operand_valid;
  logic [2:0]                               operand_pixel;
  logic                                     operand_first;
  logic                                     operand_last;
  logic                                     operand_bank;
  logic [8:0][1:0][7:0]                     operand_bytes;
  logic [8:0][EXPAND_COLUMNS-1:0][1:0][7:0] active_weights;
  logic                                     expand_param_read;
  logic [6:0]                               expand_param_address;
  logic [63:0]                              expand_param_data;
  logic                                     sum_valid;
  logic [23:0]                              sum_value;
  logic [COLUMN_BITS-1:0]                   sum_column;
  logic                                     sum_bank;
  logic [DRAIN_TAG_BITS-1:0]                sum_tag;
  logic                                     expanded_valid;
  logic [7:0]                               expanded_value;
  logic [EXPAND_TAG_BITS-1:0]               expanded_tag;

  // Project side
  logic [8:0]  slot_free;
  logic [8:0]  slot_finished;
  logic        copy_valid;
  logic [3:0]  copy_slot;
  logic [3:0]  copy_pair;
  logic        copy_begin;
  logic [45:0] copy_data;
  logic        skip_valid;
  logic [3:0]  skip_slot;
  logic        project_param_read;
  logic [4:0]  project_param_address;
  logic [45:0] project_param_data;
  logic        lane_valid;
  logic [23:0] lane_value;
  logic [4:0]  lane_channel;
  logic        lane_entry;
  logic        lane_pixel_end;
  logic        lane_layer_end;
  logic        requant_valid;
  logic [7:0]  requant_value;
  logic [PROJECT_TAG_BITS-1:0] requant_tag;
  logic [1:0]  residual_ready;

  // Output
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_pixel_end;
  logic        beat_layer_end;
  logic [3:0]  free_beats;

  assign scan_out = '0;

  fmb_reset_sync u_reset_sync_core (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (rst)
  );

  fmb_reset_sync u_reset_sync_reg (
    .clk        (rclk),
    .reset_n_in (rrst_n),
    .reset      (rrst)
  );

  fmb_regs #(
    .EXPAND_COLUMNS (EXPAND_COLUMNS),
    .STRIP_PIXELS   (STRIP_PIXELS)
  ) u_regs (
    .clk          (clk),
    .rst          (rst),
    .rclk         (rclk),
    .rrst         (rrst),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .cfg_width    (cfg_width),
    .cfg_height   (cfg_height),
    .cfg_cin      (cfg_cin),
    .cfg_cexp     (cfg_cexp),
    .cfg_cout     (cfg_cout),
    .cfg_residual (cfg_residual),
    .start        (start),
    .busy         (busy),
    .irq_done     (irq_done),
    .act_out_valid(act_out_valid),
    .act_out_ready(act_out_ready),
    .sched_t      (sched_t),
    .sched_g      (sched_g),
    .pixel_sent   (pixel_sent),
    .layer_done   (layer_done)
  );

  fmb_wload u_wload (
    .clk         (clk),
    .rst         (rst),
    .busy        (busy),
    .wload_valid (wload_valid),
    .wload_ready (wload_ready),
    .wload_addr  (wload_addr),
    .wload_data  (wload_data),
    .wr_tap      (wr_tap),
    .wr_project  (wr_project),
    .wr_eparam   (wr_eparam),
    .wr_pparam   (wr_pparam),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .idle        (wload_idle)
  );

  fmb_feat_in u_feat_in (
    .clk              (clk),
    .rst              (rst),
    .start            (start),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_cin          (cfg_cin),
    .cfg_residual     (cfg_residual),
    .feat_in_valid    (feat_in_valid),
    .feat_in_ready    (feat_in_ready),
    .feat_in_data     (feat_in_data),
    .lb_wr            (lb_wr),
    .lb_wr_bank       (lb_wr_bank),
    .lb_wr_addr       (lb_wr_addr),
    .lb_wr_data       (lb_wr_data),
    .rows_complete    (rows_complete),
    .window_release   (window_release),
    .residual_release (residual_release)
  );

  fmb_sequencer #(
    .EXPAND_COLUMNS (EXPAND_COLUMNS)
  ) u_sequencer (
    .clk                   (clk),
    .rst                   (rst),
    .start                 (start),
    .cfg_width             (cfg_width),
    .cfg_height            (cfg_height),
    .cfg_cin               (cfg_cin),
    .cfg_cexp              (cfg_cexp),
    .cfg_cout              (cfg_cout),
    .wload_idle            (wload_idle),
    .rows_complete         (rows_complete),
    .slot_free             (slot_free),
    .sched_t               (sched_t),
    .sched_g               (sched_g),
    .pass_valid            (pass_valid),
    .pass_pixel            (pass_pixel),
    .pass_pair             (pass_pair),
    .pass_first            (pass_first),
    .pass_last             (pass_last),
    .pass_bank             (pass_bank),
    .pass_start            (pass_start),
    .run_start             (run_start),
    .prefetch_valid        (prefetch_valid),
    .prefetch_column       (prefetch_column),
    .prefetch_address      (prefetch_address),
    .prefetch_pair         (prefetch_pair),
    .prefetch_column_valid (prefetch_column_valid),
    .fill_valid            (fill_valid),
    .fill_step             (fill_step),
    .fill_row_slot         (fill_row_slot),
    .fill_above_valid      (fill_above_valid),
    .fill_below_valid      (fill_below_valid),
    .fill_address          (fill_address),
    .fill_column_valid     (fill_column_valid),
    .window_release        (window_release),
    .drain_valid           (drain_valid),
    .drain_column          (drain_column),
    .drain_channel         (drain_channel),
    .drain_zero            (drain_zero),
    .drain_bank            (drain_bank),
    .drain_first           (drain_first),
    .drain_last            (drain_last),
    .drain_slot            (drain_slot),
    .drain_claim           (drain_claim),
    .weight_read           (weight_read),
    .weight_row            (weight_row),
    .weight_address        (weight_address),
    .weight_bank           (weight_bank),
    .weight_half           (weight_half),
    .weight_row_valid      (weight_row_valid)
  );

  fmb_line_buffer u_line_buffer (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .lb_wr             (lb_wr),
    .lb_wr_bank        (lb_wr_bank),
    .lb_wr_addr        (lb_wr_addr),
    .lb_wr_data        (lb_wr_data),
    .fill_valid        (fill_valid),
    .fill_step         (fill_step),
    .fill_row_slot     (fill_row_slot),
    .fill_above_valid  (fill_above_valid),
    .fill_below_valid  (fill_below_valid),
    .fill_address      (fill_address),
    .fill_column_valid (fill_column_valid),
    .residual_request  (residual_request),
    .residual_bank     (residual_bank),
    .residual_address  (residual_address),
    .residual_grant    (residual_grant),
    .fill_data_valid   (fill_data_valid),
    .fill_data_step    (fill_data_step),
    .fill_data         (fill_data),
    .residual_data     (residual_data)
  );

  fmb_window u_window (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .fill_data_valid (fill_data_valid),
    .fill_data_step  (fill_data_step),
    .fill_data       (fill_data),
    .pass_valid      (pass_valid),
    .pass_pixel      (pass_pixel),
    .pass_pair       (pass_pair),
    .pass_first      (pass_first),
    .pass_last       (pass_last),
    .pass_bank       (pass_bank),
    .run_start       (run_start),
    .operand_valid   (operand_valid),
    .operand_pixel   (operand_pixel),
    .operand_first   (operand_first),
    .operand_last    (operand_last),
    .operand_bank    (operand_bank),
    .operand_bytes   (operand_bytes)
  );

  fmb_tap_weights #(
    .EXPAND_COLUMNS (EXPAND_COLUMNS)
  ) u_tap_weights (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .prefetch_valid        (prefetch_valid),
    .prefetch_column       (prefetch_column),
    .prefetch_address      (prefetch_address),
    .prefetch_pair         (prefetch_pair),
    .prefetch_column_valid (prefetch_column_valid),
    .pass_start            (pass_start),
    .wr_tap                (wr_tap),
    .wr_addr               (wr_addr),
    .wr_data               (wr_data),
    .active_weights        (active_weights)
  );

  fmb_expand_array #(
    .EXPAND_COLUMNS (EXPAND_COLUMNS),
    .TAG_BITS       (DRAIN_TAG_BITS)
  ) u_expand_array (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .operand_valid  (operand_valid),
    .operand_pixel  (operand_pixel),
    .operand_first  (operand_first),
    .operand_last   (operand_last),
    .operand_bank   (operand_bank),
    .operand_bytes  (operand_bytes),
    .active_weights (active_weights),
    .issue_valid    (drain_valid),
    .issue_column   (drain_column),
    .issue_channel  (drain_channel),
    .issue_bank     (drain_bank),
    .issue_tag      ({drain_zero, drain_first, drain_last, drain_slot}),
    .param_read     (expand_param_read),
    .param_address  (expand_param_address),
    .sum_valid      (sum_valid),
    .sum_value      (sum_value),
    .sum_column     (sum_column),
    .sum_bank       (sum_bank),
    .sum_tag        (sum_tag)
  );

  // Expand parameters: written by the weight load, read one cycle ahead of the drain
  fmb_sram_128x64 u_expand_params (
    .clk   (clk),
    .ce    (expand_param_read || wr_eparam),
    .we    (wr_eparam),
    .addr  (wr_eparam ? wr_addr[6:0] : expand_param_address),
    .wdata (wr_data[63:0]),
    .rdata (expand_param_data)
  );

  fmb_requant #(
    .ACTIVATION (1'b1),
    .TAG_BITS   (EXPAND_TAG_BITS)
  ) u_expand_requant (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (sum_valid),
    .in_value   (sum_value),
    .in_tag     ({sum_column, sum_bank, sum_tag}),
    .parameters (expand_param_data),
    .out_valid  (expanded_valid),
    .out_value  (expanded_value),
    .out_tag    (expanded_tag)
  );

  fmb_project_array #(
    .EXPAND_COLUMNS (EXPAND_COLUMNS)
  ) u_project_array (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .start            (start),
    .cfg_cout         (cfg_cout),
    .weight_read      (weight_read),
    .weight_row       (weight_row),
    .weight_address   (weight_address),
    .weight_bank      (weight_bank),
    .weight_half      (weight_half),
    .weight_row_valid (weight_row_valid),
    .wr_project       (wr_project),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .expanded_valid   (expanded_valid),
    .expanded_value   (expanded_value),
    .expanded_column  (expanded_tag[EXPAND_TAG_BITS-1 -: COLUMN_BITS]),
    .expanded_bank    (expanded_tag[DRAIN_TAG_BITS]),
    .expanded_zero    (expanded_tag[6]),
    .expanded_first   (expanded_tag[5]),
    .expanded_last    (expanded_tag[4]),
    .expanded_slot    (expanded_tag[3:0]),
    .claim_valid      (drain_claim),
    .claim_slot       (drain_slot),
    .copy_valid       (copy_valid),
    .copy_slot        (copy_slot),
    .copy_pair        (copy_pair),
    .copy_begin       (copy_begin),
    .skip_valid       (skip_valid),
    .skip_slot        (skip_slot),
    .slot_free        (slot_free),
    .slot_finished    (slot_finished),
    .copy_data        (copy_data)
  );

  fmb_project_lane u_project_lane (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .start          (start),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .cfg_cout       (cfg_cout),
    .cfg_residual   (cfg_residual),
    .slot_finished  (slot_finished),
    .free_beats     (free_beats),
    .beat_valid     (beat_valid),
    .residual_ready (residual_ready),
    .copy_valid     (copy_valid),
    .copy_slot      (copy_slot),
    .copy_pair      (copy_pair),
    .copy_begin     (copy_begin),
    .copy_data      (copy_data),
    .skip_valid     (skip_valid),
    .skip_slot      (skip_slot),
    .param_read     (project_param_read),
    .param_address  (project_param_address),
    .lane_valid     (lane_valid),
    .lane_value     (lane_value),
    .lane_channel   (lane_channel),
    .lane_entry     (lane_entry),
    .lane_pixel_end (lane_pixel_end),
    .lane_layer_end (lane_layer_end)
  );

  // Project parameters: written by the weight load, read by the lane
  fmb_sram_32x46 u_project_params (
    .clk   (clk),
    .ce    (project_param_read || wr_pparam),
    .we    (wr_pparam),
    .addr  (wr_pparam ? wr_addr[4:0] : project_param_address),
    .wdata (wr_data[45:0]),
    .rdata (project_param_data)
  );

  fmb_requant #(
    .ACTIVATION (1'b0),
    .TAG_BITS   (PROJECT_TAG_BITS)
  ) u_project_requant (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (lane_valid),
    .in_value   (lane_value),
    .in_tag     ({lane_channel, lane_entry, lane_pixel_end, lane_layer_end}),
    .parameters ({18'd0, project_param_data}),
    .out_valid  (requant_valid),
    .out_value  (requant_value),
    .out_tag    (requant_tag)
  );

  fmb_residual u_residual (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .start            (start),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_cout         (cfg_cout),
    .cfg_residual     (cfg_residual),
    .rows_complete    (rows_complete),
    .residual_request (residual_request),
    .residual_bank    (residual_bank),
    .residual_address (residual_address),
    .residual_grant   (residual_grant),
    .residual_data    (residual_data),
    .residual_release (residual_release),
    .residual_ready   (residual_ready),
    .lane_valid       (requant_valid),
    .lane_value       (requant_value),
    .lane_channel     (requant_tag[7:3]),
    .lane_entry       (requant_tag[2]),
    .lane_pixel_end   (requant_tag[1]),
    .lane_layer_end   (requant_tag[0]),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_pixel_end   (beat_pixel_end),
    .beat_layer_end   (beat_layer_end)
  );

  fmb_out u_out (
    .clk            (clk),
    .rst            (rst),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_pixel_end (beat_pixel_end),
    .beat_layer_end (beat_layer_end),
    .act_out_valid  (act_out_valid),
    .act_out_ready  (act_out_ready),
    .act_out_data   (act_out_data),
    .free_beats     (free_beats),
    .pixel_sent     (pixel_sent),
    .layer_done     (layer_done)
  );

endmodule
