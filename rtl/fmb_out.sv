// Output queue and the output port
//
// Eight beats wait in a collapsing queue whose entry 0 drives the port, so
// act_out_valid and act_out_data come straight from flops. A taken beat
// shifts the queue down by one and a new beat fills the lowest free entry.
// The queue reports its free entries and pulses pixel_sent and layer_done
// when the last beat of a pixel or of the layer has been taken.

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

  localparam int DEPTH = 8;

  logic [DEPTH-1:0]       filled;
  logic [63:0]            data [DEPTH];
  logic                   pixel_end [DEPTH];
  logic                   layer_end [DEPTH];

  logic                   take;
  logic [DEPTH:0]         filled_above;
  logic [DEPTH:0]         filled_below;

  assign take = filled[0] && act_out_ready;

  assign filled_above = {1'b0, filled};
  assign filled_below = {filled, 1'b1};

  // Entry flags
  always_ff @(posedge clk) begin
    if (rst) begin
      filled <= '0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (take && !beat_valid)
          filled[entry] <= filled_above[entry+1];
        else if (beat_valid && !take)
          filled[entry] <= filled_below[entry];
      end
    end
  end

  // Entry contents
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic fill;

    assign fill = beat_valid && (take ? filled[entry] && !filled_above[entry+1]
                                      : !filled[entry] && filled_below[entry]);

    if (entry < DEPTH - 1) begin : gen_shift
      always_ff @(posedge clk) begin
        if (fill) begin
          data[entry]      <= beat_data;
          pixel_end[entry] <= beat_pixel_end;
          layer_end[entry] <= beat_layer_end;
        end else if (take && filled_above[entry+1]) begin
          data[entry]      <= data[entry+1];
          pixel_end[entry] <= pixel_end[entry+1];
          layer_end[entry] <= layer_end[entry+1];
        end
      end
    end else begin : gen_top
      always_ff @(posedge clk) begin
        if (fill) begin
          data[entry]      <= beat_data;
          pixel_end[entry] <= beat_pixel_end;
          layer_end[entry] <= beat_layer_end;
        end
      end
    end
  end

  assign act_out_valid = filled[0];
  assign act_out_data  = data[0];

  // Free entries
  always_comb begin
    free_beats = 4'(DEPTH);
    for (int entry = 0; entry < DEPTH; entry++)
      free_beats = free_beats - 4'(filled[entry]);
  end

  // Port events
  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_sent <= 1'b0;
      layer_done <= 1'b0;
    end else begin
      pixel_sent <= take && pixel_end[0];
      layer_done <= take && layer_end[0];
    end
  end

  // Checks
  no_overflow: assert property (@(posedge clk) disable iff (rst) beat_valid && !take |-> !filled[DEPTH-1]);

endmodule
