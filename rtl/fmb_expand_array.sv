// Expand array: C columns of 18 multipliers, adder trees and partial sums
//
// Each cycle of a pass, every column multiplies the 18 window bytes of one
// pixel by its 18 active weights and adds the products into that pixel's
// partial sum. The partial sums of a column are two rings of eight pixels,
// one accumulating the current group while the other is drained, one value a
// cycle, into the expand requantize lane. A ring turns by one pixel whenever
// its head is used, so the pixel being worked on is always at the head.

module fmb_expand_array #(
  parameter int EXPAND_COLUMNS = 4,
  parameter int TAG_BITS = 1,
  localparam int COLUMN_BITS = $clog2(EXPAND_COLUMNS)
) (
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      scan_en,

  input  logic                                      operand_valid,
  input  logic [2:0]                                operand_pixel,
  input  logic                                      operand_first,
  input  logic                                      operand_last,
  input  logic                                      operand_bank,
  input  logic [8:0][1:0][7:0]                      operand_bytes,
  input  logic [8:0][EXPAND_COLUMNS-1:0][1:0][7:0]  active_weights,

  input  logic                                      issue_valid,
  input  logic [COLUMN_BITS-1:0]                    issue_column,
  input  logic [6:0]                                issue_channel,
  input  logic                                      issue_bank,
  input  logic [TAG_BITS-1:0]                       issue_tag,

  output logic                                      param_read,
  output logic [6:0]                                param_address,

  output logic                                      sum_valid,
  output logic [23:0]                               sum_value,
  output logic [COLUMN_BITS-1:0]                    sum_column,
  output logic                                      sum_bank,
  output logic [TAG_BITS-1:0]                       sum_tag
);

  localparam int TAPS = 9;
  localparam int PIXELS = 8;

  // Latency probes: a partial sum of drain_column is read out
  logic                                    drain_read;
  logic [COLUMN_BITS-1:0]                  drain_column;

  // Products
  logic                                    product_valid;
  logic                                    product_first;
  logic                                    product_last;
  logic                                    product_bank;
  logic [2:0]                              product_pixel;
  logic signed [15:0]                      product [EXPAND_COLUMNS][TAPS][2];

  // Kernel-row sums
  logic                                    tree_valid;
  logic                                    tree_first;
  logic                                    tree_last;
  logic                                    tree_bank;
  logic [2:0]                              tree_pixel;
  logic signed [18:0]                      tree_sum [EXPAND_COLUMNS][3];

  // Partial sums
  logic [1:0][2**COLUMN_BITS-1:0][23:0]    ring_head;
  logic signed [23:0]                      accumulated [EXPAND_COLUMNS];

  // Drain command on its way to the rings
  logic [3:0]                              issue_stage_valid;
  logic [3:0][COLUMN_BITS-1:0]             issue_stage_column;
  logic [2:0][6:0]                         issue_stage_channel;
  logic [3:0]                              issue_stage_bank;
  logic [3:0][TAG_BITS-1:0]                issue_stage_tag;

  logic                                    product_clk;
  logic                                    tree_clk;

  // Multipliers
  fmb_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (rst || operand_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int column = 0; column < EXPAND_COLUMNS; column++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        for (int channel = 0; channel < 2; channel++) begin
          product[column][tap][channel] <= $signed(operand_bytes[tap][channel])
                                           * $signed(active_weights[tap][column][channel]);
        end
      end
    end
    product_first <= operand_first;
    product_last  <= operand_last;
    product_bank  <= operand_bank;
    product_pixel <= operand_pixel;
  end

  // Adder trees. The six products of each kernel row are summed here and the
  // three row sums with the partial sum in the next stage, which keeps both
  // stages to about three full-adder levels and a carry chain.
  fmb_clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (rst || product_valid),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    for (int column = 0; column < EXPAND_COLUMNS; column++) begin
      for (int line = 0; line < 3; line++) begin
        logic signed [18:0] total;
        total = '0;
        for (int tap = 3 * line; tap < 3 * line + 3; tap++) begin
          for (int channel = 0; channel < 2; channel++)
            total = total + 19'(product[column][tap][channel]);
        end
        tree_sum[column][line] <= total;
      end
    end
    tree_first <= product_first;
    tree_last  <= product_last;
    tree_bank  <= product_bank;
    tree_pixel <= product_pixel;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      tree_valid    <= 1'b0;
    end else begin
      product_valid <= operand_valid;
      tree_valid    <= product_valid;
    end
  end

  // Accumulate at the head of the ring. The first pass of a group overwrites.
  always_comb begin
    for (int column = 0; column < EXPAND_COLUMNS; column++) begin
      accumulated[column] = 24'(tree_sum[column][0]) + 24'(tree_sum[column][1]) + 24'(tree_sum[column][2]);
      if (!tree_first)
        accumulated[column] = accumulated[column] + $signed(ring_head[tree_bank][column]);
    end
  end

  // Drain command, delayed to meet the ring after the group's last pass and
  // to read the parameter memory one cycle before the value
  always_ff @(posedge clk) begin
    if (rst)
      issue_stage_valid <= '0;
    else
      issue_stage_valid <= {issue_stage_valid[2:0], issue_valid};
  end

  always_ff @(posedge clk) begin
    issue_stage_column  <= {issue_stage_column[2:0], issue_column};
    issue_stage_channel <= {issue_stage_channel[1:0], issue_channel};
    issue_stage_bank    <= {issue_stage_bank[2:0], issue_bank};
    issue_stage_tag     <= {issue_stage_tag[2:0], issue_tag};
  end

  assign param_read    = issue_stage_valid[2];
  assign param_address = issue_stage_channel[2];

  assign drain_read   = issue_stage_valid[3];
  assign drain_column = issue_stage_column[3];

  // Rings, one gate a bank and column
  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    for (genvar column = 0; column < EXPAND_COLUMNS; column++) begin : gen_column
      logic        ring_clk;
      logic        accumulate;
      logic        drain;
      logic [23:0] partial [PIXELS];

      assign accumulate = tree_valid && tree_bank == 1'(bank);
      assign drain      = drain_read && issue_stage_bank[3] == 1'(bank) && drain_column == COLUMN_BITS'(column);

      fmb_clock_gate u_ring_gate (
        .clk         (clk),
        .enable      (rst || accumulate || drain),
        .test_enable (scan_en),
        .gated_clk   (ring_clk)
      );

      always_ff @(posedge ring_clk) begin
        for (int pixel = 0; pixel < PIXELS - 1; pixel++)
          partial[pixel] <= partial[pixel + 1];
        partial[PIXELS - 1] <= accumulated[column];
      end

      assign ring_head[bank][column] = partial[0];
    end
  end

  // Columns past C, when C is not a power of two, are never drained.
  for (genvar bank = 0; bank < 2; bank++) begin : gen_unused
    for (genvar column = EXPAND_COLUMNS; column < 2**COLUMN_BITS; column++) begin : gen_column
      assign ring_head[bank][column] = '0;
    end
  end

  // Drain read into the requantize lane
  assign sum_valid  = drain_read;
  assign sum_value  = ring_head[issue_stage_bank[3]][drain_column];
  assign sum_column = drain_column;
  assign sum_bank   = issue_stage_bank[3];
  assign sum_tag    = issue_stage_tag[3];

  // Checks: a bank is drained only after its group's last pass, and never
  // while it accumulates
  logic [1:0] bank_complete;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_complete <= '0;
    end else if (tree_valid && tree_pixel == 3'd7) begin
      bank_complete[tree_bank] <= tree_last;
    end
  end

  drained_after_last_pass: assert property (@(posedge clk) disable iff (rst)
    drain_read |-> bank_complete[issue_stage_bank[3]]);
  no_accumulate_while_draining: assert property (@(posedge clk) disable iff (rst)
    drain_read |-> !tree_valid || tree_bank != issue_stage_bank[3]);

endmodule
