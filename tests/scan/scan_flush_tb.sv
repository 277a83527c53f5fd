// Scan flush: a random pattern shifted through every chain of the netlist

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int COMPARED_BITS = 256;

  logic        clk = 1'b0;
  logic        rclk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Length and clock of each chain, as plusargs +length_<i>=N +clock_<i>=clk|rclk
  int          length [CHAINS];
  string       clock_name [CHAINS];

  int          mismatches [CHAINS];
  bit          finished [CHAINS];

  // Both clocks at the shift period of 10 ns, a quarter period apart, so that
  // a flop on the wrong clock drops or repeats a bit of its chain.
  always #5 clk = ~clk;
  initial begin
    #2.5;
    forever #5 rclk = ~rclk;
  end

  fmbconv dut (
    .clk(clk), .rst_n(1'b1),
    .feat_in_valid(1'b0), .feat_in_ready(), .feat_in_data(64'd0),
    .wload_valid(1'b0), .wload_ready(), .wload_addr(12'd0), .wload_data(128'd0),
    .act_out_valid(), .act_out_ready(1'b0), .act_out_data(),
    .rclk(rclk), .rrst_n(1'b1), .reg_req(1'b0), .reg_we(1'b0), .reg_addr(8'h00), .reg_wdata(32'd0),
    .reg_ack(), .reg_rdata(), .irq_done(),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  task automatic wait_fall(int chain);
    if (clock_name[chain] == "rclk")
      @(negedge rclk);
    else
      @(negedge clk);
  endtask

  // Shift one chain
  // Every flop passes its scan input to QN, so a bit put on scan_in before
  // rising edge k leaves scan_out after edge k + N - 1, inverted when the
  // chain has an odd number N of flops. A new bit goes in at each falling
  // edge, and the bit that left at the rising edge before is compared then.
  task automatic flush(int chain);
    bit sent [$];
    bit expected;
    bit inverting = length[chain] % 2;
    for (int cycle = 0; cycle < length[chain] + COMPARED_BITS; cycle++) begin
      wait_fall(chain);
      if (cycle >= length[chain]) begin
        expected = sent[cycle - length[chain]] ^ inverting;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < 5)
            $display("scan_flush: chain %0d, bit %0d: scan_out %b, expected %b",
                     chain, cycle - length[chain], scan_out[chain], expected);
          mismatches[chain]++;
        end
      end
      sent.push_back(1'($urandom));
      scan_in[chain] = sent[$];
    end
    finished[chain] = 1'b1;
  endtask

  initial begin
    automatic int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) || length[chain] < 1 ||
          !$value$plusargs($sformatf("clock_%0d=%%s", chain), clock_name[chain]) ||
          !(clock_name[chain] inside {"clk", "rclk"}))
        $fatal(1, "scan_flush: no length or clock given for chain %0d", chain);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        flush(index);
      join_none
    end
    wait fork;

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_flush: chain %0d on %s, %0d flops, %s, %0d of %0d bits wrong",
               chain, clock_name[chain], length[chain], length[chain] % 2 ? "inverting" : "not inverting",
               mismatches[chain], COMPARED_BITS);
      if (!finished[chain] || mismatches[chain] != 0)
        failed++;
    end
    if (failed != 0)
      $fatal(1, "scan_flush: FAIL, %0d of %0d chains", failed, CHAINS);
    $display("scan_flush: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
