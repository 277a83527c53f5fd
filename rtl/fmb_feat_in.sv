// Feature input port and line-buffer writes
//
// Beats arrive in row, pixel, octet order and are written into row slot
// y mod 4 at bank {slot, x[0]}, word {x[6:1], q}. A new row may begin only
// while fewer than four rows are held, a row being held from its first beat
// until no window fill and no residual read needs it any more. The port takes
// exactly H x W x Cin/8 beats after each start and counts the rows that are
// completely written.

module fmb_feat_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [7:0]  cfg_width,
  input  logic [15:0] cfg_height,
  input  logic [7:0]  cfg_cin,
  input  logic        cfg_residual,

  input  logic        feat_in_valid,
  output logic        feat_in_ready,
  input  logic [63:0] feat_in_data,

  output logic        lb_wr,
  output logic [2:0]  lb_wr_bank,
  output logic [7:0]  lb_wr_addr,
  output logic [63:0] lb_wr_data,
  output logic [15:0] rows_complete,
  input  logic        window_release,
  input  logic        residual_release
);

  logic [6:0]  last_pixel;
  logic [15:0] last_row;
  logic [1:0]  last_octet;

  logic        running;
  logic        row_begin;
  logic [1:0]  octet;
  logic [6:0]  pixel;
  logic [15:0] row;
  logic [2:0]  rows_held;
  logic        row_written;
  logic signed [2:0] window_lead;
  logic        release_now;
  logic        row_release;

  logic        accept;
  logic        row_end;
  logic        layer_end;
  logic [2:0]  rows_held_taken;
  logic [2:0]  rows_held_waiting;
  logic        ready_taken;
  logic        ready_waiting;

  // Layer shape
  always_ff @(posedge clk) begin
    if (start) begin
      last_pixel <= 7'(cfg_width - 8'd1);
      last_row   <= cfg_height - 16'd1;
      last_octet <= 2'(cfg_cin / 8'd8 - 8'd1);
    end
  end

  // Beat position
  assign accept    = feat_in_valid && feat_in_ready;
  assign row_end   = octet == last_octet && pixel == last_pixel;
  assign layer_end = row_end && row == last_row;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      octet <= '0;
      pixel <= '0;
      row   <= '0;
    end else if (accept) begin
      if (octet == last_octet) begin
        octet <= '0;
        if (pixel == last_pixel) begin
          pixel <= '0;
          row   <= row + 16'd1;
        end else begin
          pixel <= pixel + 7'd1;
        end
      end else begin
        octet <= octet + 2'd1;
      end
    end
  end

  // Row release
  // The sequencer reports each row after its last window fill, and with the
  // residual on the reader reports it after its last residual read. A row is
  // released by whichever of the two comes later. Both come in row order,
  // and window_lead counts the sequencer's reports ahead of the reader's.
  assign release_now = cfg_residual ? (window_release && (residual_release || window_lead < 0))
                                      || (residual_release && window_lead > 0)
                                    : window_release;

  always_ff @(posedge clk) begin
    if (rst || start)
      window_lead <= '0;
    else if (cfg_residual)
      window_lead <= window_lead + 3'(window_release) - 3'(residual_release);
  end

  always_ff @(posedge clk) begin
    if (rst)
      row_release <= 1'b0;
    else
      row_release <= release_now;
  end

  // Row slots and ready
  // The next state is worked out both for a beat taken and for none, and
  // feat_in_valid only picks one, because it arrives late in the cycle.
  assign rows_held_taken   = rows_held + 3'(row_begin) - 3'(row_release);
  assign rows_held_waiting = rows_held - 3'(row_release);
  assign ready_taken       = !layer_end && !(row_end && rows_held_taken == 3'd4);
  assign ready_waiting     = running && !(row_begin && rows_held_waiting == 3'd4);

  always_ff @(posedge clk) begin
    if (rst) begin
      running       <= 1'b0;
      row_begin     <= 1'b0;
      rows_held     <= '0;
      feat_in_ready <= 1'b0;
    end else if (start) begin
      running       <= 1'b1;
      row_begin     <= 1'b1;
      rows_held     <= '0;
      feat_in_ready <= 1'b1;
    end else if (accept) begin
      running       <= !layer_end;
      row_begin     <= row_end;
      rows_held     <= rows_held_taken;
      feat_in_ready <= ready_taken;
    end else begin
      rows_held     <= rows_held_waiting;
      feat_in_ready <= ready_waiting;
    end
  end

  // Line-buffer write
  always_ff @(posedge clk) begin
    if (rst) begin
      lb_wr       <= 1'b0;
      row_written <= 1'b0;
    end else begin
      lb_wr       <= accept;
      row_written <= accept && row_end;
    end
  end

  // The write bus loads every cycle and counts only with lb_wr, which keeps
  // feat_in_valid off the enables of the data flops.
  always_ff @(posedge clk) begin
    lb_wr_bank <= {row[1:0], pixel[0]};
    lb_wr_addr <= {pixel[6:1], octet};
    lb_wr_data <= feat_in_data;
  end

  // Completed rows, counted from the start
  always_ff @(posedge clk) begin
    if (rst || start)
      rows_complete <= '0;
    else if (row_written)
      rows_complete <= rows_complete + 16'd1;
  end

  // Checks
  release_of_held_row: assert property (@(posedge clk) disable iff (rst) row_release |-> rows_held != 3'd0);
  window_lead_in_range: assert property (@(posedge clk) disable iff (rst) cfg_residual |-> window_lead != 3'sd3);

endmodule
