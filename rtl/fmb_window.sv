// im2col window beside the expand array
//
// The window keeps one channel octet of three input rows and ten pixel columns
// (8s - 1 to 8s + 8) twice. The line buffer fills the next copy, two columns a
// cycle, while the expand array works from the current one, and the first pass
// of a run copies next into current. Every expand cycle selects the 18 bytes
// of one pixel and one channel pair, the 3x3 taps of two channels, into the
// operand register.

module fmb_window (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  fill_data_valid,
  input  logic [2:0]            fill_data_step,
  input  logic [2:0][1:0][63:0] fill_data,

  input  logic                  pass_valid,
  input  logic [2:0]            pass_pixel,
  input  logic [1:0]            pass_pair,
  input  logic                  pass_first,
  input  logic                  pass_last,
  input  logic                  pass_bank,
  input  logic                  run_start,

  output logic                  operand_valid,
  output logic [2:0]            operand_pixel,
  output logic                  operand_first,
  output logic                  operand_last,
  output logic                  operand_bank,
  output logic [8:0][1:0][7:0]  operand_bytes
);

  localparam int WINDOW_COLUMNS = 10;

  logic [2:0][WINDOW_COLUMNS-1:0][63:0] next_column;
  logic [2:0][WINDOW_COLUMNS-1:0][63:0] current_column;

  logic        select_valid;
  logic [2:0]  select_pixel;
  logic [1:0]  select_pair;
  logic        select_first;
  logic        select_last;
  logic        select_bank;

  logic        current_clk;
  logic        operand_clk;

  // Next copy: fill step f writes window columns 2f (odd pixel) and 2f + 1
  for (genvar step = 0; step < WINDOW_COLUMNS / 2; step++) begin : gen_fill
    logic                  fill_clk;
    logic [2:0][1:0][63:0] columns;

    fmb_clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (rst || (fill_data_valid && fill_data_step == 3'(step))),
      .test_enable (scan_en),
      .gated_clk   (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      for (int line = 0; line < 3; line++)
        columns[line] <= {fill_data[line][0], fill_data[line][1]};
    end

    for (genvar line = 0; line < 3; line++) begin : gen_line
      assign next_column[line][2 * step +: 2] = columns[line];
    end
  end

  // Current copy
  fmb_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (rst || run_start),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_column <= next_column;
  end

  // Pixel and pair select
  always_ff @(posedge clk) begin
    if (rst)
      select_valid <= 1'b0;
    else
      select_valid <= pass_valid;
  end

  always_ff @(posedge clk) begin
    select_pixel <= pass_pixel;
    select_pair  <= pass_pair;
    select_first <= pass_first;
    select_last  <= pass_last;
    select_bank  <= pass_bank;
  end

  // Operand register
  fmb_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (rst || select_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int line = 0; line < 3; line++) begin
      for (int offset = 0; offset < 3; offset++) begin
        for (int channel = 0; channel < 2; channel++) begin
          operand_bytes[3 * line + offset][channel] <=
            current_column[line][4'(select_pixel) + 4'(offset)][8 * {select_pair, 1'(channel)} +: 8];
        end
      end
    end
    operand_pixel <= select_pixel;
    operand_first <= select_first;
    operand_last  <= select_last;
    operand_bank  <= select_bank;
  end

  always_ff @(posedge clk) begin
    if (rst)
      operand_valid <= 1'b0;
    else
      operand_valid <= select_valid;
  end

endmodule
