// Register port front end on rclk
//
// The host's four-phase access is passed to the core as a request level with
// the command held in flops, and the core's acknowledge level brings back the
// read data, which is sampled only once the synchronized acknowledge is high.
// The front end also takes part in the reset-flag exchange: it raises its own
// flag after a register-port reset until the core has answered, and it answers
// the core's flag. Of the accesses pending then, it cancels only one that began
// before the reset can have taken effect and that the core may have performed,
// and begins any other again later.

module fmb_regs_port (
  input  logic        rclk,
  input  logic        rrst,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  // No register has a writable bit above 23
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        command_write,
  output logic [7:0]  command_address,
  output logic [23:0] command_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data,

  output logic        port_flag,
  input  logic        port_flag_answer,
  input  logic        core_flag,
  input  logic        core_flag_repeat,
  output logic        core_flag_answer
);

  logic acknowledge_sync;
  logic core_flag_sync;
  logic core_flag_repeat_sync;
  logic port_flag_answer_sync;

  logic port_flag_clearing;
  logic reset_previous;
  logic stale_request;
  logic request_fresh;
  logic cancelled;

  logic core_flag_new;
  logic access_begin;

  fmb_sync u_acknowledge_sync (
    .clk (rclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  fmb_sync u_core_flag_sync (
    .clk (rclk),
    .d   (core_flag),
    .q   (core_flag_sync)
  );

  fmb_sync u_core_flag_repeat_sync (
    .clk (rclk),
    .d   (core_flag_repeat),
    .q   (core_flag_repeat_sync)
  );

  fmb_sync u_port_flag_answer_sync (
    .clk (rclk),
    .d   (port_flag_answer),
    .q   (port_flag_answer_sync)
  );

  // Own reset flag
  always_ff @(posedge rclk) begin
    if (rrst) begin
      port_flag          <= 1'b1;
      port_flag_clearing <= 1'b0;
    end else if (port_flag) begin
      if (port_flag_answer_sync && !acknowledge_sync) begin
        port_flag          <= 1'b0;
        port_flag_clearing <= 1'b1;
      end
    end else if (!port_flag_answer_sync) begin
      port_flag_clearing <= 1'b0;
    end
  end

  // Answer to the core's flag
  always_ff @(posedge rclk) begin
    if (rrst)
      core_flag_answer <= 1'b0;
    else
      core_flag_answer <= core_flag_sync;
  end

  assign core_flag_new = core_flag_sync && !core_flag_answer;

  // A request still high when the port reset began belongs to the dropped
  // access and must never be acknowledged, so it is ignored until it falls.
  // A request that rises later in the reset is a new access.
  always_ff @(posedge rclk) begin
    reset_previous <= rrst;
  end

  always_ff @(posedge rclk) begin
    if (rrst && !reset_previous)
      stale_request <= reg_req;
    else if (!reg_req)
      stale_request <= 1'b0;
  end

  // Host access
  // A request that rose at the edge before the core's flag is seen was
  // raised after the core's reset took effect, so it is not cancelled but
  // dropped and begun again once the flags have cleared. Only an older one
  // can have been performed before the reset, and that one is answered with
  // zero, unless the flag is a repeat. The repeat mark is read only when the
  // flag has fallen, long after it last changed.
  always_ff @(posedge rclk) begin
    if (rrst)
      request_fresh <= 1'b0;
    else
      request_fresh <= access_begin;
  end

  assign access_begin = reg_req && !reg_ack && !stale_request && !request && !acknowledge_sync &&
                        !core_flag_sync && !core_flag_answer && !port_flag && !port_flag_clearing;

  always_ff @(posedge rclk) begin
    if (rrst) begin
      request   <= 1'b0;
      cancelled <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else if (core_flag_new) begin
      request   <= 1'b0;
      cancelled <= request && !request_fresh;
    end else if (request && acknowledge_sync) begin
      request   <= 1'b0;
      reg_ack   <= 1'b1;
      reg_rdata <= read_data;
    end else if (cancelled && !core_flag_sync) begin
      cancelled <= 1'b0;
      if (!core_flag_repeat_sync) begin
        reg_ack   <= 1'b1;
        reg_rdata <= '0;
      end
    end else if (access_begin) begin
      request <= 1'b1;
    end else if (reg_ack && !reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  always_ff @(posedge rclk) begin
    if (access_begin) begin
      command_write   <= reg_we;
      command_address <= reg_addr;
      command_data    <= reg_wdata[23:0];
    end
  end

endmodule
