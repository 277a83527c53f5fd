// Static schedule of a layer
//
// The sequencer walks the layer in pass slots of eight cycles, in the order
// row, strip, group, pass slot, and issues cycle by cycle the expand passes,
// the tap-weight prefetch, the window fills, the partial-sum drain bursts and
// the project-weight reads. In the first cycle of every slot it decides whether
// the slot runs or becomes a hold, an empty slot in which nothing new starts.
// A hold is taken when a window fill would need an input row that is not
// complete, or when a drain burst would start a pixel whose accumulator slot
// the project lane has not yet copied out. The closing slot ends with the
// burst of the last pixel inside W, so the sequencer is idle before the
// layer's last beat can leave and a start always finds it idle.

module fmb_sequencer #(
  parameter int EXPAND_COLUMNS = 4,
  localparam int COLUMN_BITS = $clog2(EXPAND_COLUMNS)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   start,
  input  logic [7:0]             cfg_width,
  input  logic [15:0]            cfg_height,
  input  logic [7:0]             cfg_cin,
  input  logic [7:0]             cfg_cexp,
  input  logic [7:0]             cfg_cout,
  input  logic                   wload_idle,
  input  logic [15:0]            rows_complete,
  input  logic [8:0]             slot_free,

  output logic [7:0]             sched_t,
  output logic [7:0]             sched_g,

  output logic                   pass_valid,
  output logic [2:0]             pass_pixel,
  output logic [1:0]             pass_pair,
  output logic                   pass_first,
  output logic                   pass_last,
  output logic                   pass_bank,
  output logic                   pass_start,
  output logic                   run_start,

  output logic                   prefetch_valid,
  output logic [COLUMN_BITS-1:0] prefetch_column,
  output logic [7:0]             prefetch_address,
  output logic [2:0]             prefetch_pair,
  output logic                   prefetch_column_valid,

  output logic                   fill_valid,
  output logic [2:0]             fill_step,
  output logic [2:0][1:0]        fill_row_slot,
  output logic                   fill_above_valid,
  output logic                   fill_below_valid,
  output logic [1:0][7:0]        fill_address,
  output logic [1:0]             fill_column_valid,
  output logic                   window_release,

  output logic                   drain_valid,
  output logic [COLUMN_BITS-1:0] drain_column,
  output logic [6:0]             drain_channel,
  output logic                   drain_zero,
  output logic                   drain_bank,
  output logic                   drain_first,
  output logic                   drain_last,
  output logic [3:0]             drain_slot,
  output logic                   drain_claim,

  output logic                   weight_read,
  output logic [COLUMN_BITS-1:0] weight_row,
  output logic [7:0]             weight_address,
  output logic                   weight_bank,
  output logic                   weight_half,
  output logic                   weight_row_valid
);

  localparam int COLUMNS = EXPAND_COLUMNS;

  // ceil(Cexp / C) is taken as ((Cexp + C - 1) x RECIPROCAL) >> 10, exact for
  // every legal Cexp, so that C = 5 needs no divider.
  localparam int RECIPROCAL = (1024 + COLUMNS - 1) / COLUMNS;

  typedef enum logic [1:0] {
    IDLE,
    SHAPE,
    TIMING,
    RUN
  } phase_t;

  phase_t      phase;

  // Layer constants
  logic [8:0]  groups_numerator;
  logic [5:0]  groups;
  logic [4:0]  passes;
  logic [4:0]  last_pass_slot;
  logic [5:0]  last_group;
  logic [5:0]  work_time;
  logic [5:0]  floor_time;
  logic [5:0]  pixel_time;
  logic [3:0]  last_strip;
  logic [2:0]  last_pixel;

  // Position of the running or pending pass slot
  logic        initial_slot;
  logic        closing;
  logic [4:0]  pass;
  logic [5:0]  group;
  logic [7:0]  channel_base;
  logic [3:0]  strip;
  logic [15:0] row;
  logic [15:0] rows_left;
  logic [15:0] rows_needed_here;
  logic [15:0] rows_needed_next;
  logic        parity;
  logic [3:0]  slot_base;

  // Group slot before it, whose partial sums are drained now
  logic        drains;
  logic        previous_first;
  logic        previous_last;
  logic        previous_parity;
  logic [7:0]  previous_channel_base;
  logic [3:0]  previous_slot_base;

  // Slot timing
  logic [2:0]  cycle;
  logic        holding;
  logic        hold;
  logic        active;
  logic        layer_end;
  logic [15:0] rows_seen;
  logic [8:0]  slots_seen;

  // Drain bursts: wait to the next burst, its pixel, and the open burst
  logic [4:0]  burst_wait;
  logic [3:0]  burst_index;
  logic [2:0]  burst_column;
  logic [2:0]  burst_pixel;

  // Project-weight reads
  logic        weight_active;
  logic [3:0]  weight_count;

  // Next group slot
  logic        group_last;
  logic        strip_last;
  logic        row_first;
  logic        row_last;
  logic        row_next_last;
  logic        next_group_exists;
  logic        next_group_new_row;
  logic [3:0]  next_group_strip;
  logic [7:0]  next_group_channel_base;

  // What the slot carries
  logic        expand_pass;
  logic        run_begin;
  logic        last_run_begin;
  logic        fill_exists;
  logic        fill_next_row;
  logic        fill_new_row;
  logic [3:0]  fill_strip;
  logic [1:0]  fill_octet;
  logic [1:0]  fill_row_base;
  logic        prefetch_here;
  logic        prefetch_next_group;
  logic        prefetch_exists;
  logic [3:0]  prefetch_pass;
  logic [7:0]  prefetch_channel;
  logic        weight_begin;
  logic        weight_reading;
  logic [3:0]  weight_index;
  logic [7:0]  weight_channel;
  logic        burst_begin;
  logic [2:0]  drain_pixel_now;
  logic [COLUMN_BITS-1:0] drain_column_now;
  logic [7:0]  drain_channel_now;
  logic [3:0]  drain_slot_sum;

  // Hold decision
  logic        first_burst_in_slot;
  logic        second_burst_in_slot;
  logic        span_rest;
  logic        boundary_open;
  logic [7:0]  pixels_needed;
  logic [8:0]  slots_needed;
  logic        row_check;
  logic [15:0] rows_needed;
  logic        row_wait;
  logic        slot_wait;

  // Layer shape
  always_ff @(posedge clk) begin
    if (rst) begin
      groups_numerator <= '0;
      passes           <= '0;
      last_strip       <= '0;
      last_pixel       <= '0;
      groups           <= '0;
    end else begin
      if (start) begin
        groups_numerator <= 9'(cfg_cexp) + 9'(COLUMNS - 1);
        passes           <= cfg_cin[5:1];
        last_strip       <= 4'((cfg_width - 8'd1) >> 3);
        last_pixel       <= 3'(cfg_width - 8'd1);
      end
      if (phase == SHAPE)
        groups <= 6'((18'(groups_numerator) * 18'(RECIPROCAL)) >> 10);
    end
  end

  // Pixel time T = max(Cin/2, Cout/2, C, ceil(Cout/G)). The last term only
  // counts for G = 1, where it is Cout, because G >= 2 gives at most Cout/2.
  // C only counts above 4, because Cin/2 is at least 4.
  assign work_time = 6'(cfg_cout[5:1]) > 6'(passes) ? 6'(cfg_cout[5:1]) : 6'(passes);

  if (COLUMNS > 4) begin : gen_column_floor
    assign floor_time = 6'(COLUMNS) > work_time ? 6'(COLUMNS) : work_time;
  end else begin : gen_no_column_floor
    assign floor_time = work_time;
  end

  assign pixel_time = (groups == 6'd1 && 6'(cfg_cout) > floor_time) ? 6'(cfg_cout) : floor_time;

  always_ff @(posedge clk) begin
    if (rst) begin
      sched_t        <= '0;
      sched_g        <= '0;
      last_pass_slot <= '0;
      last_group     <= '0;
    end else if (phase == TIMING) begin
      sched_t        <= 8'(pixel_time);
      sched_g        <= 8'(groups);
      last_pass_slot <= 5'(pixel_time - 6'd1);
      last_group     <= groups - 6'd1;
    end
  end

  // Inputs from far units
  always_ff @(posedge clk) begin
    if (rst) begin
      rows_seen  <= '0;
      slots_seen <= '0;
    end else begin
      rows_seen  <= rows_complete;
      slots_seen <= slot_free;
    end
  end

  // Next group slot
  assign group_last    = group == last_group;
  assign strip_last    = strip == last_strip;
  assign row_first     = row == 16'd0;
  assign row_last      = rows_left == 16'd0;
  assign row_next_last = rows_left == 16'd1;

  assign next_group_exists       = !closing && !(group_last && strip_last && row_last);
  assign next_group_new_row      = group_last && strip_last;
  assign next_group_strip        = group_last ? (strip_last ? 4'd0 : strip + 4'd1) : strip;
  assign next_group_channel_base = group_last ? 8'd0 : channel_base + 8'(COLUMNS);

  // Contents of the slot
  assign expand_pass    = !initial_slot && !closing && pass < passes;
  assign run_begin      = expand_pass && pass[1:0] == 2'd0;
  assign last_run_begin = run_begin && 6'(pass) + 6'd4 >= 6'(passes);

  // The first run of a layer is filled in the initial slot, and every later
  // run at the start of the run before it.
  assign fill_exists   = initial_slot || (run_begin && (!last_run_begin || next_group_exists));
  assign fill_next_row = !initial_slot && last_run_begin && next_group_new_row;
  assign fill_strip    = last_run_begin ? next_group_strip : strip;
  assign fill_octet    = (initial_slot || last_run_begin) ? 2'd0 : pass[3:2] + 2'd1;
  assign fill_row_base = fill_next_row ? row[1:0] + 2'd1 : row[1:0];

  assign prefetch_here       = !initial_slot && !closing && 6'(pass) + 6'd1 < 6'(passes);
  assign prefetch_next_group = !initial_slot && pass == last_pass_slot && next_group_exists;
  assign prefetch_exists     = initial_slot || prefetch_here || prefetch_next_group;
  assign prefetch_pass       = prefetch_here ? 4'(pass + 5'd1) : 4'd0;
  assign prefetch_channel    = (prefetch_next_group ? next_group_channel_base : channel_base) + 8'(cycle);

  assign weight_begin   = !initial_slot && !closing && pass == last_pass_slot - 5'd1 && cycle == 3'd0;
  assign weight_reading = weight_begin || weight_active;
  assign weight_index   = weight_begin ? 4'd0 : weight_count;
  assign weight_channel = channel_base + 8'(weight_index[3:1]);

  assign burst_begin       = drains && burst_wait == 5'd0 && !burst_index[3];
  assign drain_pixel_now   = burst_begin ? burst_index[2:0] : burst_pixel;
  assign drain_column_now  = burst_begin ? '0 : COLUMN_BITS'(burst_column);
  assign drain_channel_now = previous_channel_base + 8'(drain_column_now);
  assign drain_slot_sum    = previous_slot_base + 4'(drain_pixel_now);

  // Bursts that start in this slot, counted from its first cycle
  assign first_burst_in_slot  = !burst_index[3] && burst_wait <= 5'd7;
  assign second_burst_in_slot = burst_index < 4'd7 && 6'(burst_wait) + 6'(last_pass_slot) + 6'd1 <= 6'd7;

  // At C = 4 the pixel time is a multiple of four, so no burst is ever open
  // at a slot boundary and every boundary can take a hold. At C = 5 a burst
  // may span a boundary. The hold is then decided at the last boundary before
  // it, for every burst left in the group slot and for the next group's rows.
  if (COLUMNS == 4) begin : gen_every_boundary
    assign span_rest     = 1'b0;
    assign boundary_open = 1'b0;
  end else begin : gen_open_boundaries
    logic [5:0] last_start;

    assign last_start    = second_burst_in_slot ? 6'(burst_wait) + 6'(last_pass_slot) + 6'd1 : 6'(burst_wait);
    assign span_rest     = first_burst_in_slot && last_start + 6'(COLUMNS) > 6'd8;
    assign boundary_open = burst_column != 3'd0;
  end

  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      pixels_needed[pixel] = (4'(pixel) == burst_index && first_burst_in_slot)
                          || (4'(pixel) == burst_index + 4'd1 && second_burst_in_slot)
                          || (span_rest && 4'(pixel) >= burst_index);
    end
    slots_needed = '0;
    for (int pixel = 0; pixel < 8; pixel++) begin
      for (int slot = 0; slot < 9; slot++) begin
        if ((32'(previous_slot_base) + pixel) % 9 == slot)
          slots_needed[slot] = slots_needed[slot] | pixels_needed[pixel];
      end
    end
  end

  assign row_check   = initial_slot || ((last_run_begin || span_rest) && next_group_exists);
  assign rows_needed = (!initial_slot && next_group_new_row) ? rows_needed_next : rows_needed_here;
  assign row_wait    = row_check && rows_seen < rows_needed;
  assign slot_wait   = drains && previous_first && |(slots_needed & ~slots_seen);

  assign hold   = cycle == 3'd0 ? !boundary_open && (row_wait || slot_wait) : holding;
  assign active = phase == RUN && !hold;

  // End of the layer: the last burst inside W in the closing slot
  assign layer_end = active && closing && burst_pixel == last_pixel && burst_column == 3'(COLUMNS - 1);

  // Phase and slot cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      phase   <= IDLE;
      cycle   <= '0;
      holding <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          cycle <= '0;
          if (start)
            phase <= SHAPE;
        end
        SHAPE:  phase <= TIMING;
        TIMING: if (wload_idle) phase <= RUN;
        default: begin
          cycle   <= cycle + 3'd1;
          holding <= hold;
          if (layer_end)
            phase <= IDLE;
        end
      endcase
    end
  end

  // Position
  always_ff @(posedge clk) begin
    if (rst || start) begin
      initial_slot          <= 1'b1;
      closing               <= 1'b0;
      pass                  <= '0;
      group                 <= '0;
      channel_base          <= '0;
      strip                 <= '0;
      row                   <= '0;
      rows_left             <= cfg_height - 16'd1;
      rows_needed_here      <= cfg_height < 16'd2 ? cfg_height : 16'd2;
      rows_needed_next      <= cfg_height < 16'd3 ? cfg_height : 16'd3;
      parity                <= 1'b0;
      slot_base             <= '0;
      drains                <= 1'b0;
      previous_first        <= 1'b0;
      previous_last         <= 1'b0;
      previous_parity       <= 1'b0;
      previous_channel_base <= '0;
      previous_slot_base    <= '0;
    end else if (cycle == 3'd7 && active) begin
      if (initial_slot) begin
        initial_slot <= 1'b0;
      end else if (pass != last_pass_slot) begin
        pass <= pass + 5'd1;
      end else if (!closing) begin
        pass                  <= '0;
        parity                <= !parity;
        drains                <= 1'b1;
        previous_first        <= group == 6'd0;
        previous_last         <= group_last;
        previous_parity       <= parity;
        previous_channel_base <= channel_base;
        previous_slot_base    <= slot_base;
        group                 <= group_last ? 6'd0 : group + 6'd1;
        channel_base          <= next_group_channel_base;
        strip                 <= next_group_strip;
        if (group_last)
          slot_base <= slot_base == 4'd0 ? 4'd8 : slot_base - 4'd1;
        if (next_group_new_row) begin
          if (row_last) begin
            closing <= 1'b1;
          end else begin
            row              <= row + 16'd1;
            rows_left        <= rows_left - 16'd1;
            rows_needed_here <= rows_needed_next;
            if (rows_needed_next != cfg_height)
              rows_needed_next <= rows_needed_next + 16'd1;
          end
        end
      end
    end
  end

  // Drain bursts
  always_ff @(posedge clk) begin
    if (rst || start) begin
      burst_wait   <= '0;
      burst_index  <= '0;
      burst_column <= '0;
      burst_pixel  <= '0;
    end else if (cycle == 3'd7 && active && !initial_slot && pass == last_pass_slot) begin
      burst_wait   <= '0;
      burst_index  <= '0;
      burst_column <= '0;
    end else if (active && drains) begin
      if (burst_begin) begin
        burst_index  <= burst_index + 4'd1;
        burst_wait   <= last_pass_slot;
        burst_pixel  <= burst_index[2:0];
        burst_column <= 3'd1;
      end else begin
        if (burst_wait != 5'd0)
          burst_wait <= burst_wait - 5'd1;
        if (burst_column == 3'(COLUMNS - 1))
          burst_column <= 3'd0;
        else if (burst_column != 3'd0)
          burst_column <= burst_column + 3'd1;
      end
    end
  end

  // Project-weight reads
  always_ff @(posedge clk) begin
    if (rst || start) begin
      weight_active <= 1'b0;
      weight_count  <= '0;
    end else if (active && weight_reading) begin
      weight_active <= weight_index != 4'(2 * COLUMNS - 1);
      weight_count  <= weight_index + 4'd1;
    end
  end

  // Commands of this cycle, registered for the units
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_valid            <= 1'b0;
      pass_pixel            <= '0;
      pass_pair             <= '0;
      pass_first            <= 1'b0;
      pass_last             <= 1'b0;
      pass_bank             <= 1'b0;
      pass_start            <= 1'b0;
      run_start             <= 1'b0;
      prefetch_valid        <= 1'b0;
      prefetch_column       <= '0;
      prefetch_address      <= '0;
      prefetch_pair         <= '0;
      prefetch_column_valid <= 1'b0;
      fill_valid            <= 1'b0;
      fill_step             <= '0;
      fill_row_slot         <= '0;
      fill_above_valid      <= 1'b0;
      fill_below_valid      <= 1'b0;
      fill_address          <= '0;
      fill_column_valid     <= '0;
      fill_new_row          <= 1'b0;
      window_release        <= 1'b0;
      drain_valid           <= 1'b0;
      drain_column          <= '0;
      drain_channel         <= '0;
      drain_zero            <= 1'b0;
      drain_bank            <= 1'b0;
      drain_first           <= 1'b0;
      drain_last            <= 1'b0;
      drain_slot            <= '0;
      drain_claim           <= 1'b0;
      weight_read           <= 1'b0;
      weight_row            <= '0;
      weight_address        <= '0;
      weight_bank           <= 1'b0;
      weight_half           <= 1'b0;
      weight_row_valid      <= 1'b0;
    end else begin
      // Expand pass
      pass_valid <= active && expand_pass;
      pass_pixel <= cycle;
      pass_pair  <= pass[1:0];
      pass_first <= pass == 5'd0;
      pass_last  <= pass == passes - 5'd1;
      pass_bank  <= parity;
      pass_start <= active && expand_pass && cycle == 3'd0;
      run_start  <= active && run_begin && cycle == 3'd0;

      // Tap-weight prefetch for the pass of the next slot
      prefetch_valid        <= active && prefetch_exists && 32'(cycle) < COLUMNS;
      prefetch_column       <= COLUMN_BITS'(cycle);
      prefetch_address      <= {prefetch_channel[6:0], prefetch_pass[3]};
      prefetch_pair         <= prefetch_pass[2:0];
      prefetch_column_valid <= prefetch_channel < cfg_cexp;

      // Window fill, two columns of the three rows a cycle
      fill_valid <= active && fill_exists && cycle <= 3'd4;
      fill_step  <= cycle;
      for (int line = 0; line < 3; line++)
        fill_row_slot[line] <= fill_row_base + 2'(line) - 2'd1;
      fill_above_valid     <= fill_next_row || !row_first;
      fill_below_valid     <= fill_next_row ? !row_next_last : !row_last;
      fill_address[0]      <= {6'({fill_strip, 2'b00}) + 6'(cycle), fill_octet};
      fill_address[1]      <= {6'({fill_strip, 2'b00}) + 6'(cycle) - 6'd1, fill_octet};
      fill_column_valid[0] <= 8'({fill_strip, 3'b000}) + 8'({cycle, 1'b0}) < cfg_width;
      fill_column_valid[1] <= (fill_strip != 4'd0 || cycle != 3'd0)
                              && 8'({fill_strip, 3'b000}) + 8'({cycle, 1'b0}) - 8'd1 < cfg_width;

      // The fill that starts output row r + 1 comes after the last window
      // read of input row r - 1. The release is taken from the registered
      // fill command, which keeps it off the hold decision.
      fill_new_row   <= fill_next_row && !row_first;
      window_release <= fill_valid && fill_step == 3'd0 && fill_new_row;

      // Partial-sum drain of the group before
      drain_valid   <= active && (burst_begin || burst_column != 3'd0);
      drain_column  <= drain_column_now;
      drain_channel <= drain_channel_now[6:0];
      drain_zero    <= drain_channel_now >= cfg_cexp;
      drain_bank    <= previous_parity;
      drain_first   <= previous_first;
      drain_last    <= previous_last;
      drain_slot    <= drain_slot_sum >= 4'd9 ? drain_slot_sum - 4'd9 : drain_slot_sum;
      drain_claim   <= active && burst_begin && previous_first;

      // Project weights of this group, two words a row
      weight_read      <= active && weight_reading;
      weight_row       <= COLUMN_BITS'(weight_index[3:1]);
      weight_address   <= {weight_channel[6:0], weight_index[0]};
      weight_bank      <= parity;
      weight_half      <= weight_index[0];
      weight_row_valid <= weight_channel < cfg_cexp;
    end
  end

  // Checks
  start_when_idle: assert property (@(posedge clk) disable iff (rst) start |-> phase == IDLE);

endmodule
