// Project array: C systolic rows of two multipliers and the accumulator slots
//
// Row c takes one expanded value into its operand register, one cycle after
// row c - 1, and in the Cout/2 cycles that follow multiplies it by the weights
// of output pairs 0, 1, ... A registered chain adds each row's two products to
// the pair sums that the row above formed a cycle earlier, and the last row
// adds them into the accumulator slot of the pixel, a word of two channels a
// cycle. Nine slots hold the pixels of a strip and one more, until the
// project lane copies them out.

module fmb_project_array #(
  parameter int EXPAND_COLUMNS = 4,
  localparam int COLUMN_BITS = $clog2(EXPAND_COLUMNS)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   start,
  input  logic [7:0]             cfg_cout,

  input  logic                   weight_read,
  input  logic [COLUMN_BITS-1:0] weight_row,
  input  logic [7:0]             weight_address,
  input  logic                   weight_bank,
  input  logic                   weight_half,
  input  logic                   weight_row_valid,

  input  logic                   wr_project,
  input  logic [7:0]             wr_addr,
  input  logic [127:0]           wr_data,

  input  logic                   expanded_valid,
  input  logic [7:0]             expanded_value,
  input  logic [COLUMN_BITS-1:0] expanded_column,
  input  logic                   expanded_bank,
  input  logic                   expanded_zero,
  input  logic                   expanded_first,
  input  logic                   expanded_last,
  input  logic [3:0]             expanded_slot,

  input  logic                   claim_valid,
  input  logic [3:0]             claim_slot,

  input  logic                   copy_valid,
  input  logic [3:0]             copy_slot,
  input  logic [3:0]             copy_pair,
  input  logic                   copy_begin,
  input  logic                   skip_valid,
  input  logic [3:0]             skip_slot,

  output logic [8:0]             slot_free,
  output logic [8:0]             slot_finished,
  output logic [45:0]            copy_data
);

  localparam int ROWS = EXPAND_COLUMNS;
  localparam int SLOTS = 9;
  localparam int PAIRS = 16;
  localparam int CHAIN_BITS = 16 + $clog2(ROWS + 1);

  typedef enum logic [1:0] {
    FREE,
    BUSY,
    FINISHED
  } slot_state_t;

  // Latency probe: the operand register of row c loads
  logic [ROWS-1:0]                      operand_load;

  logic [3:0]                           last_pair;

  // Row weights, two banks of 32 bytes a row
  logic                                 read_valid;
  logic [COLUMN_BITS-1:0]               read_row;
  logic [7:0]                           read_address;
  logic                                 read_bank;
  logic                                 read_half;
  logic                                 read_row_valid;
  logic                                 station_valid;
  logic [COLUMN_BITS-1:0]               station_row;
  logic                                 station_bank;
  logic                                 station_half;
  logic                                 station_row_valid;
  logic                                 write_valid;
  logic [COLUMN_BITS-1:0]               write_row;
  logic                                 write_bank;
  logic                                 write_half;
  logic [127:0]                         bank_data;
  logic [127:0]                         weight_station;
  logic                                 station_clk;
  logic [ROWS-1:0][1:0][255:0]          row_weights;

  // Rows
  logic [ROWS-1:0][1:0][CHAIN_BITS-1:0] chain;
  logic [ROWS-1:0]                      selecting;
  logic [ROWS-1:0]                      multiplying;
  logic [ROWS-1:0]                      adding;

  // Pair sums of the last row, then the slot read and the add
  logic                                 add_first;
  logic                                 add_finish;
  logic [3:0]                           add_slot;
  logic [3:0]                           add_pair;
  logic                                 accumulate;
  logic                                 accumulate_first;
  logic                                 accumulate_finish;
  logic [3:0]                           accumulate_slot;
  logic [3:0]                           accumulate_pair;
  logic [45:0]                          accumulate_head;
  logic [45:0]                          accumulate_tail;
  logic                                 head_clk;

  // Slots
  logic [15:0][45:0]                    slot_read;
  slot_state_t                          slot_state [SLOTS];
  logic                                 copy_clk;

  assign last_pair    = 4'(cfg_cout[5:1] - 6'd1);

  // Weight bank reads, two words a row
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid    <= 1'b0;
      station_valid <= 1'b0;
      write_valid   <= 1'b0;
    end else begin
      read_valid    <= weight_read;
      station_valid <= read_valid;
      write_valid   <= station_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_row          <= weight_row;
    read_address      <= weight_address;
    read_bank         <= weight_bank;
    read_half         <= weight_half;
    read_row_valid    <= weight_row_valid;
    station_row       <= read_row;
    station_bank      <= read_bank;
    station_half      <= read_half;
    station_row_valid <= read_row_valid;
    write_row         <= station_row;
    write_bank        <= station_bank;
    write_half        <= station_half;
  end

  fmb_sram_256x128 u_weight_bank (
    .clk   (clk),
    .ce    (read_valid || wr_project),
    .we    (wr_project),
    .addr  (wr_project ? wr_addr : read_address),
    .wdata (wr_data),
    .rdata (bank_data)
  );

  // A row whose channel is past Cexp gets zero weights.
  fmb_clock_gate u_station_gate (
    .clk         (clk),
    .enable      (rst || station_valid),
    .test_enable (scan_en),
    .gated_clk   (station_clk)
  );

  always_ff @(posedge station_clk) begin
    weight_station <= station_row_valid ? bank_data : '0;
  end

  for (genvar row = 0; row < ROWS; row++) begin : gen_row_weights
    for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
      for (genvar half = 0; half < 2; half++) begin : gen_half
        logic         half_clk;
        logic [127:0] stored;

        fmb_clock_gate u_half_gate (
          .clk         (clk),
          .enable      (rst || (write_valid && write_row == COLUMN_BITS'(row)
                                && write_bank == 1'(bank) && write_half == 1'(half))),
          .test_enable (scan_en),
          .gated_clk   (half_clk)
        );

        always_ff @(posedge half_clk) begin
          stored <= weight_station;
        end

        assign row_weights[row][bank][128 * half +: 128] = stored;
      end
    end
  end

  // Systolic rows
  for (genvar row = 0; row < ROWS; row++) begin : gen_row
    logic                  operand_clk;
    logic                  row_clk;
    logic signed [7:0]     operand;
    logic [15:0]           weight_pair;
    logic [1:0][15:0]      product;
    logic [1:0][CHAIN_BITS-1:0] sums;
    logic                  select_active;
    logic [3:0]            select_pair;
    logic                  select_bank;
    logic [3:0]            pair_now;
    logic                  bank_now;
    logic [1:0][CHAIN_BITS-1:0] chain_above;

    if (row == 0) begin : gen_top
      assign chain_above = '0;
    end else begin : gen_below
      assign chain_above = chain[row - 1];
    end

    assign operand_load[row] = expanded_valid && expanded_column == COLUMN_BITS'(row);

    fmb_clock_gate u_operand_gate (
      .clk         (clk),
      .enable      (rst || operand_load[row]),
      .test_enable (scan_en),
      .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      operand <= expanded_zero ? 8'sd0 : $signed(expanded_value);
    end

    // Weight pair j is selected in the cycle before its multiply, pair 0
    // together with the operand load.
    assign selecting[row] = operand_load[row] || select_active;
    assign pair_now       = operand_load[row] ? 4'd0 : select_pair;
    assign bank_now       = operand_load[row] ? expanded_bank : select_bank;

    always_ff @(posedge clk) begin
      if (rst) begin
        select_active     <= 1'b0;
        select_pair       <= '0;
        select_bank       <= 1'b0;
        multiplying[row]  <= 1'b0;
        adding[row]       <= 1'b0;
      end else begin
        if (operand_load[row]) begin
          select_active <= last_pair != 4'd0;
          select_pair   <= 4'd1;
          select_bank   <= expanded_bank;
        end else if (select_active) begin
          select_active <= select_pair != last_pair;
          select_pair   <= select_pair + 4'd1;
        end
        multiplying[row] <= selecting[row];
        adding[row]      <= multiplying[row];
      end
    end

    fmb_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (rst || selecting[row] || multiplying[row] || adding[row]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      weight_pair <= row_weights[row][bank_now][16 * pair_now +: 16];
      for (int channel = 0; channel < 2; channel++) begin
        product[channel]    <= 16'(operand * $signed(weight_pair[8 * channel +: 8]));
        sums[channel]    <= chain_above[channel] + CHAIN_BITS'($signed(product[channel]));
      end
    end

    assign chain[row] = sums;

    // The last row carries the pixel's slot and pair along its pipeline,
    // because the next pixel can load the operand before the last pair is added.
    if (row == ROWS - 1) begin : gen_last
      logic       select_first;
      logic       select_last;
      logic [3:0] select_slot;
      logic       multiply_first;
      logic       multiply_finish;
      logic [3:0] multiply_slot;
      logic [3:0] multiply_pair;

      always_ff @(posedge clk) begin
        if (operand_load[row]) begin
          select_first <= expanded_first;
          select_last  <= expanded_last;
          select_slot  <= expanded_slot;
        end
        multiply_first    <= operand_load[row] ? expanded_first : select_first;
        multiply_finish   <= (operand_load[row] ? expanded_last : select_last) && pair_now == last_pair;
        multiply_slot     <= operand_load[row] ? expanded_slot : select_slot;
        multiply_pair     <= pair_now;
        add_first         <= multiply_first;
        add_finish        <= multiply_finish;
        add_slot          <= multiply_slot;
        add_pair          <= multiply_pair;
        accumulate_first  <= add_first;
        accumulate_finish <= add_finish;
        accumulate_slot   <= add_slot;
        accumulate_pair   <= add_pair;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      accumulate <= 1'b0;
    else
      accumulate <= adding[ROWS-1];
  end

  // Slot words. A slot reads the pair that the add stage or the lane's copy
  // asks for, and every pair word has its own clock gate for the write.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    logic [PAIRS-1:0][45:0] words;
    logic [3:0]             read_pair;

    for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_pair
      logic        word_clk;
      logic [45:0] stored;

      fmb_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (rst || (accumulate && accumulate_slot == 4'(slot) && accumulate_pair == 4'(pair))),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        stored <= accumulate_tail;
      end

      assign words[pair] = stored;
    end

    assign read_pair       = (adding[ROWS-1] && add_slot == 4'(slot)) ? add_pair : copy_pair;
    assign slot_read[slot] = words[read_pair];
  end

  // Slot numbers stop at 8, so the rest of the select never comes into play.
  assign slot_read[15:SLOTS] = '0;

  // Read of the pair a cycle ahead of its add. The first group of a pixel
  // overwrites.
  fmb_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (rst || adding[ROWS-1]),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    accumulate_head <= slot_read[add_slot];
  end

  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      accumulate_tail[23 * channel +: 23] = 23'($signed(chain[ROWS-1][channel]));
      if (!accumulate_first)
        accumulate_tail[23 * channel +: 23] = accumulate_tail[23 * channel +: 23] + accumulate_head[23 * channel +: 23];
    end
  end

  // Copy into the project lane
  fmb_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (rst || copy_valid),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_data <= slot_read[copy_slot];
  end

  // Slot states. A slot is free as soon as the lane begins to copy it. The
  // copy reads for at most 16 cycles, and the next pixel in that slot reads
  // its first pair at least 17 cycles after the sequencer has seen it free.
  // The pixels past W of a layer's last strip are never finished, so a start
  // frees every slot.
  always_ff @(posedge clk) begin
    if (rst || start) begin
      for (int slot = 0; slot < SLOTS; slot++)
        slot_state[slot] <= FREE;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (claim_valid && claim_slot == 4'(slot))
          slot_state[slot] <= BUSY;
        else if (accumulate && accumulate_finish && accumulate_slot == 4'(slot))
          slot_state[slot] <= FINISHED;
        else if ((copy_begin && copy_slot == 4'(slot)) || (skip_valid && skip_slot == 4'(slot)))
          slot_state[slot] <= FREE;
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_free[slot]     = slot_state[slot] == FREE;
      slot_finished[slot] = slot_state[slot] == FINISHED;
    end
  end

  // Checks
  claim_of_free_slot: assert property (@(posedge clk) disable iff (rst)
    claim_valid |-> slot_state[claim_slot] == FREE);
  no_slot_overwritten_before_copy: assert property (@(posedge clk) disable iff (rst)
    accumulate |-> slot_state[accumulate_slot] == BUSY);
  copy_of_finished_slot: assert property (@(posedge clk) disable iff (rst)
    copy_begin || skip_valid |-> slot_state[copy_begin ? copy_slot : skip_slot] == FINISHED);
  no_copy_meets_slot_read: assert property (@(posedge clk) disable iff (rst)
    adding[ROWS-1] && copy_valid |-> add_slot != copy_slot);

endmodule
