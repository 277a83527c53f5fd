// Residual reads, the saturating residual add and the packing of output beats
//
// With the residual on, a reader beside the line buffer walks the layer's
// pixels ahead of the project lane and reads each pixel's Cout/8 input words
// into a buffer of two pixels at the east edge, in bank cycles that no window
// fill uses. The lane starts a pixel only when its words are there, and the
// buffer entry is handed back to the reader once the pixel's last channel has
// been added. Eight channels then make one beat of the output queue.

module fmb_residual (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [7:0]  cfg_width,
  input  logic [15:0] cfg_height,
  input  logic [7:0]  cfg_cout,
  input  logic        cfg_residual,
  input  logic [15:0] rows_complete,

  output logic        residual_request,
  output logic [2:0]  residual_bank,
  output logic [7:0]  residual_address,
  input  logic        residual_grant,
  input  logic [63:0] residual_data,
  output logic        residual_release,

  output logic [1:0]  residual_ready,

  input  logic        lane_valid,
  input  logic [7:0]  lane_value,
  input  logic [4:0]  lane_channel,
  input  logic        lane_entry,
  input  logic        lane_pixel_end,
  input  logic        lane_layer_end,

  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic        beat_pixel_end,
  output logic        beat_layer_end
);

  // Reader
  logic        reading;
  logic [15:0] read_row;
  logic [6:0]  read_x;
  logic [1:0]  read_word;
  logic        read_entry;
  logic [1:0]  credits;
  logic        word_last;
  logic        pixel_done;
  logic        row_done;

  // Words on their way east
  logic [2:0]  flight_valid;
  logic [2:0]  flight_entry;
  logic [2:0][1:0] flight_word;
  logic [2:0]  flight_last;
  logic [63:0] middle_data;
  logic        middle_clk;

  // Buffer of two pixels
  logic [1:0][3:0][63:0] residual_word;
  logic [1:0]  credit_return;
  logic        entry_done;

  // Add and pack
  logic [7:0]  residual_byte;
  logic signed [8:0] sum;
  logic [7:0]  result;
  logic        beat_clk;

  // Reader, one word a granted cycle, from complete rows only
  assign word_last  = read_word == 2'(cfg_cout[5:3] - 3'd1);
  assign pixel_done = residual_grant && word_last;
  assign row_done   = pixel_done && 8'(read_x) == cfg_width - 8'd1;

  assign residual_request = reading && credits != 2'd0 && read_row < rows_complete;
  assign residual_bank    = {read_row[1:0], read_x[0]};
  assign residual_address = {read_x[6:1], read_word};

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
    end else if (start) begin
      reading <= cfg_residual;
    end else if (row_done && read_row == cfg_height - 16'd1) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      residual_release <= 1'b0;
    else
      residual_release <= row_done;
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      read_row   <= '0;
      read_x     <= '0;
      read_word  <= '0;
      read_entry <= 1'b0;
      credits    <= 2'd2;
    end else begin
      if (residual_grant)
        read_word <= word_last ? 2'd0 : read_word + 2'd1;
      if (pixel_done) begin
        read_entry <= !read_entry;
        if (row_done) begin
          read_x   <= '0;
          read_row <= read_row + 16'd1;
        end else begin
          read_x <= read_x + 7'd1;
        end
      end
      credits <= credits - 2'(pixel_done) + 2'(credit_return[1]);
    end
  end

  // Tags beside the line-buffer station and the middle station
  always_ff @(posedge clk) begin
    if (rst)
      flight_valid <= '0;
    else
      flight_valid <= {flight_valid[1:0], residual_grant};
  end

  always_ff @(posedge clk) begin
    flight_entry <= {flight_entry[1:0], read_entry};
    flight_word  <= {flight_word[1:0], read_word};
    flight_last  <= {flight_last[1:0], word_last};
  end

  fmb_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (rst || flight_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  always_ff @(posedge middle_clk) begin
    middle_data <= residual_data;
  end

  // Buffer entries, one gate a word
  for (genvar slot = 0; slot < 2; slot++) begin : gen_entry
    for (genvar word = 0; word < 4; word++) begin : gen_word
      logic        word_clk;
      logic [63:0] stored;

      fmb_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (rst || (flight_valid[2] && flight_entry[2] == 1'(slot) && flight_word[2] == 2'(word))),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        stored <= middle_data;
      end

      assign residual_word[slot][word] = stored;
    end
  end

  // An entry is ready from its last word until the lane has added its last channel.
  assign entry_done = lane_valid && lane_pixel_end && cfg_residual;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      residual_ready <= '0;
      credit_return  <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (flight_valid[2] && flight_last[2] && flight_entry[2] == 1'(slot))
          residual_ready[slot] <= 1'b1;
        else if (entry_done && lane_entry == 1'(slot))
          residual_ready[slot] <= 1'b0;
      end
      credit_return <= {credit_return[0], entry_done};
    end
  end

  // Saturating add
  assign residual_byte = residual_word[lane_entry][lane_channel[4:3]][8 * lane_channel[2:0] +: 8];
  assign sum           = $signed(lane_value) + $signed(residual_byte);

  always_comb begin
    if (!cfg_residual)
      result = lane_value;
    else if (sum > 9'sd127)
      result = 8'd127;
    else if (sum < -9'sd128)
      result = 8'h80;
    else
      result = sum[7:0];
  end

  // Beats, channel 8q + b in byte b
  fmb_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (rst || lane_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data      <= {result, beat_data[63:8]};
    beat_pixel_end <= lane_pixel_end;
    beat_layer_end <= lane_layer_end;
  end

  always_ff @(posedge clk) begin
    if (rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= lane_valid && lane_channel[2:0] == 3'd7;
  end

  // Checks
  residual_present_at_add: assert property (@(posedge clk) disable iff (rst)
    lane_valid && cfg_residual |-> residual_ready[lane_entry]);

endmodule
