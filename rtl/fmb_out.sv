// Output queue and the output port
//
// The oldest beat sits in a head register that drives the port, so
// act_out_valid and act_out_data come straight from flops, and up to seven
// more wait in a small ring behind it. act_out_ready only reloads the head
// and steps the ring, which keeps its fanout small. The queue reports its
// free entries and pulses pixel_sent and layer_done when the last beat of a
// pixel or of the layer has been taken.

module fmb_out (
  input  logic        clk,
  input  logic        rst,

  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_pixel_end,
  input  logic        beat_layer_end,

  output logic        act_out_valid,
  input  logic        act_out_ready,
  output logic [63:0] act_out_data,

  output logic [3:0]  free_beats,
  output logic        pixel_sent,
  output logic        layer_done
);

  localparam int RING = 7;

  logic [65:0]     ring [RING];
  logic [RING-1:0] read_select;
  logic [RING-1:0] write_select;
  logic [2:0]      ring_count;
  logic [65:0]     ring_head;

  logic        head_pixel_end;
  logic        head_layer_end;

  logic        take;
  logic        head_load;
  logic        ring_read;
  logic        ring_write;
  logic [2:0]  count_loading;
  logic [2:0]  count_holding;

  assign take       = act_out_valid && act_out_ready;
  assign head_load  = take || !act_out_valid;
  assign ring_read  = head_load && ring_count != 3'd0;
  assign ring_write = beat_valid && !(head_load && ring_count == 3'd0);

  // Head
  always_ff @(posedge clk) begin
    if (rst)
      act_out_valid <= 1'b0;
    else if (head_load)
      act_out_valid <= ring_count != 3'd0 || beat_valid;
  end

  always_ff @(posedge clk) begin
    if (ring_read)
      {head_layer_end, head_pixel_end, act_out_data} <= ring_head;
    else if (head_load && beat_valid)
      {head_layer_end, head_pixel_end, act_out_data} <= {beat_layer_end, beat_pixel_end, beat_data};
  end

  // Ring
  // The ring pointers are one-hot. Every beat is stored at the write
  // pointer, even one that goes straight to the head, because only the
  // pointer step may wait for act_out_ready.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < RING; entry++) begin
      if (beat_valid && write_select[entry])
        ring[entry] <= {beat_layer_end, beat_pixel_end, beat_data};
    end
  end

  always_comb begin
    ring_head = '0;
    for (int entry = 0; entry < RING; entry++)
      ring_head |= {66{read_select[entry]}} & ring[entry];
  end

  // The count is worked out for both cases of head_load first, because
  // act_out_ready arrives late in the cycle.
  assign count_loading = ring_count == 3'd0 ? 3'd0 : ring_count + 3'(beat_valid) - 3'd1;
  assign count_holding = ring_count + 3'(beat_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_select  <= RING'(1);
      write_select <= RING'(1);
      ring_count   <= '0;
    end else begin
      if (ring_read)
        read_select <= {read_select[RING-2:0], read_select[RING-1]};
      if (ring_write)
        write_select <= {write_select[RING-2:0], write_select[RING-1]};
      ring_count <= head_load ? count_loading : count_holding;
    end
  end

  assign free_beats = 4'd8 - 4'(ring_count) - 4'(act_out_valid);

  // Port events
  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_sent <= 1'b0;
      layer_done <= 1'b0;
    end else begin
      pixel_sent <= take && head_pixel_end;
      layer_done <= take && head_layer_end;
    end
  end

  // Checks
  no_overflow: assert property (@(posedge clk) disable iff (rst) ring_write |-> ring_count != 3'(RING) || ring_read);

endmodule
