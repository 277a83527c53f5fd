// Project lane control: takes finished pixels in order and feeds the project requantize lane
//
// The lane walks the layer's strip pixels in order and stops after the last
// pixel inside the layer. A pixel past W only frees its accumulator slot, and
// the layer's last strip leaves those unfinished. Any other pixel waits for
// room for all its beats in the output queue and for its residual words, then
// its slot is copied into the lane buffer, a pair a cycle, which frees the
// slot, while its Cout sums go to the requantize lane one a cycle behind the
// copy.

module fmb_project_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [7:0]  cfg_width,
  input  logic [15:0] cfg_height,
  input  logic [7:0]  cfg_cout,
  input  logic        cfg_residual,

  input  logic [8:0]  slot_finished,
  input  logic [3:0]  free_beats,
  input  logic        beat_valid,
  input  logic [1:0]  residual_ready,

  output logic        copy_valid,
  output logic [3:0]  copy_slot,
  output logic [3:0]  copy_pair,
  output logic        copy_begin,
  input  logic [45:0] copy_data,
  output logic        skip_valid,
  output logic [3:0]  skip_slot,

  output logic        param_read,
  output logic [4:0]  param_address,

  output logic        lane_valid,
  output logic [23:0] lane_value,
  output logic [4:0]  lane_channel,
  output logic        lane_entry,
  output logic        lane_pixel_end,
  output logic        lane_layer_end
);

  localparam int PAIRS = 16;

  logic [3:0]  last_pair;
  logic [4:0]  last_channel;
  logic [2:0]  pixel_beats;

  // Pixel position
  logic        running;
  logic [15:0] row;
  logic [7:0]  strip_x;
  logic [2:0]  pixel;
  logic [3:0]  slot;
  logic        entry;
  logic [7:0]  pixel_x;
  logic        visible;
  logic        row_end;
  logic        layer_end;
  logic        strip_last;
  logic        row_last;

  logic [15:0] finished_slots;
  logic        finished;
  logic        room;
  logic        residual_present;
  logic        take;
  logic        skip;
  logic [4:0]  busy_count;
  logic [3:0]  reserved;

  // Copy of the slot
  logic        copy_active;
  logic        write_valid;
  logic [3:0]  write_pair;
  logic [PAIRS-1:0][45:0] lane_pair;

  // Channels
  logic        launch;
  logic        launch_entry;
  logic        launch_layer_end;
  logic        channel_active;
  logic [4:0]  channel;
  logic        channel_entry;
  logic        channel_layer_end;

  assign last_pair    = 4'(cfg_cout[5:1] - 6'd1);
  assign last_channel = 5'(cfg_cout - 8'd1);
  assign pixel_beats  = 3'(cfg_cout[5:3]);

  assign pixel_x    = strip_x + 8'(pixel);
  assign visible    = pixel_x < cfg_width;
  assign row_end    = pixel_x == cfg_width - 8'd1;
  assign row_last   = row == cfg_height - 16'd1;
  assign layer_end  = row_end && row_last;
  assign strip_last = strip_x + 8'd8 >= cfg_width;

  // Start conditions
  assign finished_slots   = 16'(slot_finished);
  assign finished         = running && finished_slots[slot];
  assign room             = 5'(free_beats) >= 5'(reserved) + 5'(pixel_beats);
  assign residual_present = !cfg_residual || residual_ready[entry];
  assign take             = finished && visible && busy_count == 5'd0 && room && residual_present;
  assign skip             = finished && !visible;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (take && layer_end) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      row     <= '0;
      strip_x <= '0;
      pixel   <= '0;
      slot    <= '0;
      entry   <= 1'b0;
    end else if (take || skip) begin
      pixel <= pixel + 3'd1;
      slot  <= slot == 4'd8 ? 4'd0 : slot + 4'd1;
      if (take)
        entry <= !entry;
      if (pixel == 3'd7) begin
        if (strip_last) begin
          strip_x <= '0;
          row     <= row + 16'd1;
        end else begin
          strip_x <= strip_x + 8'd8;
        end
      end
    end
  end

  // A pixel takes Cout cycles of the lane, and its beats stay reserved in the
  // output queue until they have entered it.
  always_ff @(posedge clk) begin
    if (rst || start) begin
      busy_count <= '0;
      reserved   <= '0;
    end else begin
      if (take)
        busy_count <= last_channel;
      else if (busy_count != 5'd0)
        busy_count <= busy_count - 5'd1;
      reserved <= reserved + (take ? 4'(pixel_beats) : 4'd0) - 4'(beat_valid);
    end
  end

  // Skipped pixels
  always_ff @(posedge clk) begin
    if (rst)
      skip_valid <= 1'b0;
    else
      skip_valid <= skip;
  end

  always_ff @(posedge clk) begin
    skip_slot <= slot;
  end

  // Slot copy, one pair a cycle
  always_ff @(posedge clk) begin
    if (rst || start) begin
      copy_active <= 1'b0;
      copy_pair   <= '0;
      write_valid <= 1'b0;
    end else begin
      if (take) begin
        copy_active <= 1'b1;
        copy_pair   <= '0;
      end else if (copy_active) begin
        copy_active <= copy_pair != last_pair;
        copy_pair   <= copy_pair + 4'd1;
      end
      write_valid <= copy_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take)
      copy_slot <= slot;
    write_pair <= copy_pair;
  end

  assign copy_valid = copy_active;
  assign copy_begin = copy_active && copy_pair == 4'd0;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_buffer
    logic        buffer_clk;
    logic [45:0] stored;

    fmb_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (rst || (write_valid && write_pair == 4'(pair))),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      stored <= copy_data;
    end

    assign lane_pair[pair] = stored;
  end

  // Channels: parameter read, then the value from the lane buffer
  always_ff @(posedge clk) begin
    if (rst || start) begin
      launch         <= 1'b0;
      channel_active <= 1'b0;
      channel        <= '0;
      lane_valid     <= 1'b0;
    end else begin
      launch <= take;
      if (launch) begin
        channel_active <= 1'b1;
        channel        <= '0;
      end else if (channel_active) begin
        channel_active <= channel != last_channel;
        channel        <= channel + 5'd1;
      end
      lane_valid <= channel_active;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      launch_entry     <= entry;
      launch_layer_end <= layer_end;
    end
    if (launch) begin
      channel_entry     <= launch_entry;
      channel_layer_end <= launch_layer_end;
    end
    lane_channel   <= channel;
    lane_entry     <= channel_entry;
    lane_pixel_end <= channel == last_channel;
    lane_layer_end <= channel == last_channel && channel_layer_end;
  end

  assign param_read    = channel_active;
  assign param_address = channel;

  assign lane_value = 24'($signed(lane_channel[0] ? lane_pair[lane_channel[4:1]][45:23]
                                                  : lane_pair[lane_channel[4:1]][22:0]));

  // Checks
  queue_never_overflows: assert property (@(posedge clk) disable iff (rst)
    beat_valid |-> free_beats != 4'd0);

endmodule
