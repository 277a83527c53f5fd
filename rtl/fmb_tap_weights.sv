// Tap weights: nine banks, their read pipeline, and the shadow and active registers
//
// For the pass in the next slot the sequencer reads one word a column from all
// nine banks at once. A station beside each bank keeps only the two bytes of
// the pass's channel pair, a second station near the array drives the shadow
// registers, and the first cycle of the pass copies the shadow registers into
// the active ones that feed the multipliers.

module fmb_tap_weights #(
  parameter int EXPAND_COLUMNS = 4,
  localparam int COLUMN_BITS = $clog2(EXPAND_COLUMNS)
) (
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      scan_en,

  input  logic                                      prefetch_valid,
  input  logic [COLUMN_BITS-1:0]                    prefetch_column,
  input  logic [7:0]                                prefetch_address,
  input  logic [2:0]                                prefetch_pair,
  input  logic                                      prefetch_column_valid,
  input  logic                                      pass_start,

  input  logic [8:0]                                wr_tap,
  input  logic [7:0]                                wr_addr,
  input  logic [127:0]                              wr_data,

  output logic [8:0][EXPAND_COLUMNS-1:0][1:0][7:0]  active_weights
);

  localparam int TAPS = 9;

  // Latency probes: a bank samples its read address, and a shadow register loads
  logic [TAPS-1:0]                       bank_read;
  logic [COLUMN_BITS-1:0]                read_column;
  logic [TAPS-1:0][EXPAND_COLUMNS-1:0]   shadow_load;

  logic                                  read_valid;
  logic [7:0]                            read_address;
  logic [2:0]                            read_pair;
  logic                                  read_column_valid;

  logic                                  select_valid;
  logic [COLUMN_BITS-1:0]                select_column;
  logic [2:0]                            select_pair;
  logic                                  select_column_valid;

  logic                                  near_valid;
  logic [COLUMN_BITS-1:0]                near_column;
  logic                                  shadow_valid;
  logic [COLUMN_BITS-1:0]                shadow_column;
  logic                                  activate;

  logic [TAPS-1:0][127:0]                bank_data;
  logic [TAPS-1:0][15:0]                 bank_station;
  logic [TAPS-1:0][15:0]                 near_station;
  logic [TAPS-1:0][EXPAND_COLUMNS-1:0][1:0][7:0] shadow_weights;

  logic                                  bank_station_clk;
  logic                                  near_station_clk;
  logic                                  active_clk;

  // Read command near the banks
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid   <= 1'b0;
      select_valid <= 1'b0;
      near_valid   <= 1'b0;
      shadow_valid <= 1'b0;
      activate     <= 1'b0;
    end else begin
      read_valid   <= prefetch_valid;
      select_valid <= read_valid;
      near_valid   <= select_valid;
      shadow_valid <= near_valid;
      activate     <= pass_start;
    end
  end

  always_ff @(posedge clk) begin
    read_column         <= prefetch_column;
    read_address        <= prefetch_address;
    read_pair           <= prefetch_pair;
    read_column_valid   <= prefetch_column_valid;
    select_column       <= read_column;
    select_pair         <= read_pair;
    select_column_valid <= read_column_valid;
    near_column         <= select_column;
    shadow_column       <= near_column;
  end

  assign bank_read = {TAPS{read_valid}};

  // Banks
  for (genvar tap = 0; tap < TAPS; tap++) begin : gen_bank
    fmb_sram_256x128 u_bank (
      .clk   (clk),
      .ce    (bank_read[tap] || wr_tap[tap]),
      .we    (wr_tap[tap]),
      .addr  (wr_tap[tap] ? wr_addr : read_address),
      .wdata (wr_data),
      .rdata (bank_data[tap])
    );
  end

  // Byte-pair station beside each bank. A column past Cexp gets zero weights.
  fmb_clock_gate u_bank_station_gate (
    .clk         (clk),
    .enable      (rst || select_valid),
    .test_enable (scan_en),
    .gated_clk   (bank_station_clk)
  );

  always_ff @(posedge bank_station_clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      if (select_column_valid)
        bank_station[tap] <= bank_data[tap][16 * select_pair +: 16];
      else
        bank_station[tap] <= '0;
    end
  end

  // Station near the array
  fmb_clock_gate u_near_station_gate (
    .clk         (clk),
    .enable      (rst || near_valid),
    .test_enable (scan_en),
    .gated_clk   (near_station_clk)
  );

  always_ff @(posedge near_station_clk) begin
    near_station <= bank_station;
  end

  // Shadow registers, one gate a column
  for (genvar column = 0; column < EXPAND_COLUMNS; column++) begin : gen_shadow
    logic                  shadow_clk;
    logic [TAPS-1:0][15:0] shadow;

    for (genvar tap = 0; tap < TAPS; tap++) begin : gen_tap
      assign shadow_load[tap][column]    = shadow_valid && shadow_column == COLUMN_BITS'(column);
      assign shadow_weights[tap][column] = shadow[tap];
    end

    fmb_clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (rst || shadow_load[0][column]),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      shadow <= near_station;
    end
  end

  // Active registers, taken at the first cycle of every pass
  fmb_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (rst || activate),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_weights <= shadow_weights;
  end

endmodule
