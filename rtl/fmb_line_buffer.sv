// Line buffer: eight banks holding four input rows, with window and residual reads
//
// Bank {slot, x[0]} holds the even or odd pixels of the row in that slot.
// Feature writes, window fills and residual reads share each bank's single
// port. A fill reads the even and odd words of three rows at once and has
// priority, and a residual read is granted only in a cycle where its bank has
// no fill read. Writes never meet reads, because a slot that is being written
// holds no row that anyone reads.

module fmb_line_buffer (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   lb_wr,
  input  logic [2:0]             lb_wr_bank,
  input  logic [7:0]             lb_wr_addr,
  input  logic [63:0]            lb_wr_data,

  input  logic                   fill_valid,
  input  logic [2:0]             fill_step,
  input  logic [2:0][1:0]        fill_row_slot,
  input  logic                   fill_above_valid,
  input  logic                   fill_below_valid,
  input  logic [1:0][7:0]        fill_address,
  input  logic [1:0]             fill_column_valid,

  input  logic                   residual_request,
  input  logic [2:0]             residual_bank,
  input  logic [7:0]             residual_address,
  output logic                   residual_grant,

  output logic                   fill_data_valid,
  output logic [2:0]             fill_data_step,
  output logic [2:0][1:0][63:0]  fill_data,
  output logic [63:0]            residual_data
);

  // Fill command near the banks
  logic                  read_valid;
  logic [2:0]            read_step;
  logic [2:0][1:0]       read_row_slot;
  logic                  read_above_valid;
  logic                  read_below_valid;
  logic [2:0]            read_row_valid;
  logic [1:0][7:0]       read_address;
  logic [1:0]            read_column_valid;

  // Read data select, one cycle later
  logic                  select_valid;
  logic [2:0]            select_step;
  logic [2:0][1:0]       select_row_slot;
  logic [2:0][1:0]       select_word;
  logic                  select_residual;
  logic [2:0]            select_residual_bank;

  logic [7:0]            window_read;
  logic [7:0][63:0]      bank_data;

  logic                  station_clk;
  logic                  residual_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_step         <= fill_step;
    read_row_slot     <= fill_row_slot;
    read_above_valid  <= fill_above_valid;
    read_below_valid  <= fill_below_valid;
    read_address      <= fill_address;
    read_column_valid <= fill_column_valid;
  end

  // The middle row is always in the image.
  assign read_row_valid = {read_below_valid, 1'b1, read_above_valid};

  // Banks
  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
    logic       write_hit;
    logic       residual_hit;
    logic       row_hit;
    logic [7:0] address;

    assign write_hit = lb_wr && lb_wr_bank == 3'(bank);

    always_comb begin
      row_hit = 1'b0;
      for (int line = 0; line < 3; line++)
        row_hit = row_hit || (read_row_valid[line] && read_row_slot[line] == 2'(bank >> 1));
    end

    assign window_read[bank] = read_valid && read_column_valid[bank % 2] && row_hit;
    assign residual_hit      = residual_grant && residual_bank == 3'(bank);

    always_comb begin
      if (write_hit)
        address = lb_wr_addr;
      else if (window_read[bank])
        address = read_address[bank % 2];
      else
        address = residual_address;
    end

    fmb_sram_256x64 u_bank (
      .clk   (clk),
      .ce    (write_hit || window_read[bank] || residual_hit),
      .we    (write_hit),
      .addr  (address),
      .wdata (lb_wr_data),
      .rdata (bank_data[bank])
    );

    no_write_meets_read: assert property (@(posedge clk) disable iff (rst) write_hit |-> !window_read[bank] && !residual_hit);
  end

  assign residual_grant = residual_request && !window_read[residual_bank];

  // Which words come back next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid    <= 1'b0;
      select_residual <= 1'b0;
    end else begin
      select_valid    <= read_valid;
      select_residual <= residual_grant;
    end
  end

  always_ff @(posedge clk) begin
    select_step          <= read_step;
    select_row_slot      <= read_row_slot;
    select_residual_bank <= residual_bank;
    for (int line = 0; line < 3; line++) begin
      for (int parity = 0; parity < 2; parity++)
        select_word[line][parity] <= read_row_valid[line] && read_column_valid[parity];
    end
  end

  // Station beside the banks. Rows and columns outside the image are not read
  // and come out as zero, the padding of the convolution.
  fmb_clock_gate u_station_gate (
    .clk         (clk),
    .enable      (rst || select_valid),
    .test_enable (scan_en),
    .gated_clk   (station_clk)
  );

  always_ff @(posedge station_clk) begin
    for (int line = 0; line < 3; line++) begin
      for (int parity = 0; parity < 2; parity++) begin
        if (select_word[line][parity])
          fill_data[line][parity] <= bank_data[{select_row_slot[line], 1'(parity)}];
        else
          fill_data[line][parity] <= '0;
      end
    end
    fill_data_step <= select_step;
  end

  always_ff @(posedge clk) begin
    if (rst)
      fill_data_valid <= 1'b0;
    else
      fill_data_valid <= select_valid;
  end

  fmb_clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (rst || select_residual),
    .test_enable (scan_en),
    .gated_clk   (residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    residual_data <= bank_data[select_residual_bank];
  end

endmodule
