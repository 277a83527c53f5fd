// Four-state check: no control output of fmbconv is unknown after reset

`timescale 1ns/1ps

module fmbconv_xcheck_tb;

  logic         clk = 1'b0;
  logic         rclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         rrst_n = 1'b1;
  logic         reg_req = 1'b0;
  logic [31:0]  reg_rdata;
  logic         reg_ack;
  logic         feat_in_ready;
  logic         wload_ready;
  logic         act_out_valid;
  logic [63:0]  act_out_data;
  logic         irq_done;
  logic [15:0]  scan_out;
  int           errors = 0;
  bit           skip_reset;

  always #0.4545 clk = ~clk;
  always #2.5 rclk = ~rclk;

  fmbconv dut (
    .clk(clk), .rst_n(rst_n),
    .feat_in_valid(1'b0), .feat_in_ready(feat_in_ready), .feat_in_data(64'd0),
    .wload_valid(1'b0), .wload_ready(wload_ready), .wload_addr(12'd0), .wload_data(128'd0),
    .act_out_valid(act_out_valid), .act_out_ready(1'b1), .act_out_data(act_out_data),
    .rclk(rclk), .rrst_n(rrst_n), .reg_req(reg_req), .reg_we(1'b0), .reg_addr(8'h00), .reg_wdata(32'd0),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata), .irq_done(irq_done),
    .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  // Control outputs
  task automatic check_known(string when);
    if ($isunknown(feat_in_ready)) begin errors++; $display("X on feat_in_ready %s", when); end
    if ($isunknown(wload_ready)) begin errors++; $display("X on wload_ready %s", when); end
    if ($isunknown(act_out_valid)) begin errors++; $display("X on act_out_valid %s", when); end
    if ($isunknown(reg_ack)) begin errors++; $display("X on reg_ack %s", when); end
    if ($isunknown(irq_done)) begin errors++; $display("X on irq_done %s", when); end
    if ($isunknown(scan_out)) begin errors++; $display("X on scan_out %s", when); end
  endtask

  initial begin
    skip_reset = $test$plusargs("skip_reset");

    // Both resets for 8 rclk cycles, then let the crossing settle
    if (!skip_reset) begin
      rst_n = 1'b0;
      rrst_n = 1'b0;
    end
    repeat (8) @(posedge rclk);
    check_known("in reset");
    rst_n = 1'b1;
    rrst_n = 1'b1;
    repeat (10) @(posedge rclk);

    // Idle cycles after reset
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge clk);
      check_known($sformatf("at clk cycle %0d after reset", cycle));
    end

    // One register read, which must come back known
    @(negedge rclk);
    reg_req = 1'b1;
    fork
      begin
        wait (reg_ack === 1'b1);
      end
      begin
        repeat (100) @(posedge rclk);
        errors++;
        $display("no reg_ack within 100 rclk cycles");
      end
    join_any
    disable fork;
    @(negedge rclk);
    if ($isunknown(reg_rdata)) begin errors++; $display("X on reg_rdata of a read"); end
    reg_req = 1'b0;
    repeat (20) @(posedge rclk);
    check_known("after a register read");

    if (errors != 0) $error("four-state check: %0d unknown control outputs", errors);
    else $display("XCHECK PASS");
    $finish;
  end

endmodule
