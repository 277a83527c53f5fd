// The testbench with fmbconv built for five expand columns
`timescale 1ns / 1ps

module fmbconv_c5_tb;

  fmbconv_tb bench ();

  defparam bench.dut.EXPAND_COLUMNS = 5;

endmodule
