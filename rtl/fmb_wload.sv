// Weight-load port and the write bus to the weight and parameter memories
//
// A word is registered right at the port, then decoded into one write strobe
// on a second station that drives the bus across the die. The port is ready
// only while the core is out of reset and no layer runs, and idle tells the
// sequencer that no accepted word is still on its way to a memory.

module fmb_wload (
  input  logic         clk,
  input  logic         rst,
  input  logic         busy,

  input  logic         wload_valid,
  output logic         wload_ready,
  input  logic [11:0]  wload_addr,
  input  logic [127:0] wload_data,

  output logic [8:0]   wr_tap,
  output logic         wr_project,
  output logic         wr_eparam,
  output logic         wr_pparam,
  output logic [7:0]   wr_addr,
  output logic [127:0] wr_data,
  output logic         idle
);

  logic         port_valid;
  logic [11:0]  port_addr;
  logic [127:0] port_data;

  // Ready falls one cycle after busy rises, so up to two words accepted
  // around a start can still be on the bus when the layer begins. The
  // sequencer waits for idle before its first memory read.
  always_ff @(posedge clk) begin
    if (rst)
      wload_ready <= 1'b0;
    else
      wload_ready <= !busy;
  end

  // Port station
  always_ff @(posedge clk) begin
    if (rst)
      port_valid <= 1'b0;
    else
      port_valid <= wload_valid && wload_ready;
  end

  // The word flops load every cycle, so that wload_valid drives only the
  // valid flop and not 140 enables.
  always_ff @(posedge clk) begin
    port_addr <= wload_addr;
    port_data <= wload_data;
  end

  // Decode station
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_tap     <= '0;
      wr_project <= 1'b0;
      wr_eparam  <= 1'b0;
      wr_pparam  <= 1'b0;
    end else begin
      for (int tap = 0; tap < 9; tap++)
        wr_tap[tap] <= port_valid && port_addr[11:8] == 4'(tap);
      wr_project <= port_valid && port_addr[11:8] == 4'h9;
      wr_eparam  <= port_valid && port_addr[11:7] == 5'b1010_0;
      wr_pparam  <= port_valid && port_addr[11:5] == 7'b1010_100;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      wr_addr <= port_addr[7:0];
      wr_data <= port_data;
    end
  end

  assign idle = !port_valid && !(|wr_tap) && !wr_project && !wr_eparam && !wr_pparam;

endmodule
