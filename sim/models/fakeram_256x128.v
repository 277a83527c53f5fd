// Simulation model of the fakeram_256x128 macro: writes replace the word, and a
// read shows the word after the clock edge until the next enabled edge

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0] addr_in,
  input            we_in,
  input      [127:0] wd_in,
  input            clk,
  input            ce_in
);

  reg [127:0] mem [0:255];

  integer word;

  // An unknown enable, write flag or address spoils what it may touch
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in === 1'b1 && ^addr_in !== 1'bx)
        rd_out <= mem[addr_in];
      else
        rd_out <= {128{1'bx}};

      if (we_in !== 1'b0) begin
        if (^addr_in === 1'bx) begin
          for (word = 0; word < 256; word = word + 1)
            mem[word] <= {128{1'bx}};
        end else if (ce_in === 1'b1 && we_in === 1'b1) begin
          mem[addr_in] <= wd_in;
        end else begin
          mem[addr_in] <= {128{1'bx}};
        end
      end
    end
  end

endmodule
