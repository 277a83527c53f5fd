// Revision field of CAPABILITY, metal-programmable
//
// The version is a constant here, but synthesis keeps this module apart, so
// that each bit reaches the read data from a tie cell of its own and not as a
// constant folded into the logic. Layout gives every bit a pair of tie cells,
// one high and one low, side by side; the bit's net joins one of them. A new
// revision then costs only a change of the metal that joins the net.

module fmb_revision #(
  parameter logic [7:0] VERSION = 8'd1
) (
  output logic [7:0] version
);

  assign version = VERSION;

endmodule
