// Register file, layer start and done, and the register crossing
//
// Accesses come from the rclk front end as a request level and are performed
// here on clk, one at a time, with an acknowledge level and held read data
// going back. A START write checks the shape, takes a copy of it for the
// layer and sets BUSY until the last output beat has been taken. Each domain's
// reset state crosses as a flag that the other side must answer before
// accesses flow again, so a reset of one domain never replays an access.
//
// Release 1.1 (specification, change record): the interrupt also follows
// CONFIG_ERROR, STATUS bit 3 records an output stall, and the version is 2.

module fmb_regs #(
  parameter int EXPAND_COLUMNS = 4,
  parameter int STRIP_PIXELS   = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rclk,
  input  logic        rrst,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic [7:0]  cfg_width,
  output logic [15:0] cfg_height,
  output logic [7:0]  cfg_cin,
  output logic [7:0]  cfg_cexp,
  output logic [7:0]  cfg_cout,
  output logic        cfg_residual,
  output logic        start,
  output logic        busy,
  output logic        irq_done,

  input  logic        act_out_valid,
  input  logic        act_out_ready,

  input  logic [7:0]  sched_t,
  input  logic [7:0]  sched_g,
  input  logic        pixel_sent,
  input  logic        layer_done
);

  localparam logic [7:0] ADDRESS_CAPABILITY = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL    = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS     = 8'h08;
  localparam logic [7:0] ADDRESS_WIDTH      = 8'h0C;
  localparam logic [7:0] ADDRESS_HEIGHT     = 8'h10;
  localparam logic [7:0] ADDRESS_CHANNELS   = 8'h14;
  localparam logic [7:0] ADDRESS_MODE       = 8'h18;
  localparam logic [7:0] ADDRESS_SCHEDULE   = 8'h1C;
  localparam logic [7:0] ADDRESS_PIXELS_OUT = 8'h20;

  logic        request;
  logic        command_write;
  logic [7:0]  command_address;
  logic [23:0] command_data;
  logic        acknowledge;
  logic [31:0] read_hold;
  logic        port_flag;
  logic        port_flag_answer;
  logic        core_flag;
  logic        core_flag_answer;

  logic        request_sync;
  logic        port_flag_sync;
  logic        core_flag_answer_sync;

  logic        core_flag_clearing;
  logic        core_flag_again;
  logic        core_flag_repeat;

  logic        access;
  logic        perform;
  logic        write;
  logic        access_write;
  logic [7:0]  access_address;
  logic [23:0] access_data;

  logic        irq_enable;
  logic        done;
  logic        config_error;
  logic        stall_seen;
  logic        output_stalled;
  logic [7:0]  width;
  logic [15:0] height;
  logic [7:0]  cin;
  logic [7:0]  cexp;
  logic [7:0]  cout;
  logic        residual;
  logic [23:0] pixels_out;

  logic        cin_legal;
  logic        cout_legal;
  logic        shape_legal;
  logic        start_request;
  logic        layer_start;
  logic [31:0] read_value;
  logic [7:0]  version;

  // Version, from tie cells that a metal change can join anew
  fmb_revision #(.VERSION(8'd2)) u_revision (.version(version));

  // Front end on rclk
  fmb_regs_port u_port (
    .rclk             (rclk),
    .rrst             (rrst),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .request          (request),
    .command_write    (command_write),
    .command_address  (command_address),
    .command_data     (command_data),
    .acknowledge      (acknowledge),
    .read_data        (read_hold),
    .port_flag        (port_flag),
    .port_flag_answer (port_flag_answer),
    .core_flag        (core_flag),
    .core_flag_repeat (core_flag_repeat),
    .core_flag_answer (core_flag_answer)
  );

  fmb_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  fmb_sync u_port_flag_sync (
    .clk (clk),
    .d   (port_flag),
    .q   (port_flag_sync)
  );

  fmb_sync u_core_flag_answer_sync (
    .clk (clk),
    .d   (core_flag_answer),
    .q   (core_flag_answer_sync)
  );

  // The core flag is raised by a reset and cleared once the front end has
  // answered it and dropped its request. The flag then stays low until the
  // answer has fallen, even if another reset comes meanwhile, so that the
  // front end always sees the flag fall and every answer is a fresh one.
  // A flag raised again at the end of that exchange is marked as a repeat.
  // The core has performed no access since the flag before, so the front end
  // begins again whatever it holds pending, however late the flag reaches it.
  // The mark is set as an exchange ends and cleared as a reset raises the
  // flag from rest, so it is steady while the front end reads it.
  always_ff @(posedge clk) begin
    if (core_flag_clearing) begin
      if (!core_flag_answer_sync) begin
        core_flag          <= core_flag_again || rst;
        core_flag_repeat   <= 1'b1;
        core_flag_clearing <= 1'b0;
        core_flag_again    <= 1'b0;
      end else if (rst) begin
        core_flag_again <= 1'b1;
      end
    end else if (rst) begin
      if (!core_flag)
        core_flag_repeat <= 1'b0;
      core_flag          <= 1'b1;
      core_flag_clearing <= 1'b0;
      core_flag_again    <= 1'b0;
    end else if (core_flag && core_flag_answer_sync && !request_sync) begin
      core_flag          <= 1'b0;
      core_flag_clearing <= 1'b1;
    end
  end

  // Answer to the front end's flag
  always_ff @(posedge clk) begin
    if (rst)
      port_flag_answer <= 1'b0;
    else
      port_flag_answer <= port_flag_sync;
  end

  // Access handshake
  // The command is copied into core flops in the cycle the request is seen
  // and performed from that copy in the next, so that nothing but the copy
  // samples the flops of the other domain.
  assign access = request_sync && !perform && !acknowledge && !core_flag && !core_flag_clearing && !port_flag_sync;
  assign write  = perform && access_write;

  always_ff @(posedge clk) begin
    if (access) begin
      access_write   <= command_write;
      access_address <= command_address;
      access_data    <= command_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      perform     <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      perform <= access;
      if (perform)
        acknowledge <= 1'b1;
      else if (!request_sync)
        acknowledge <= 1'b0;
    end
  end

  // Shape check
  // The check is registered, one cycle behind the shape registers, which is
  // safe because two accesses are always several core cycles apart.
  assign cin_legal  = cin == 8'd8 || cin == 8'd16 || cin == 8'd24 || cin == 8'd32;
  assign cout_legal = cout == 8'd8 || cout == 8'd16 || cout == 8'd24 || cout == 8'd32;

  always_ff @(posedge clk) begin
    shape_legal <= width != 8'd0 && width <= 8'd128 && height != 16'd0 && cin_legal &&
                   cexp != 8'd0 && cexp <= 8'd128 && cout_legal && (!residual || cout == cin);
  end

  assign start_request = write && access_address == ADDRESS_CONTROL && access_data[0] && !busy;
  assign layer_start   = start_request && shape_legal;

  // Control and status
  always_ff @(posedge clk) begin
    if (rst) begin
      start        <= 1'b0;
      busy         <= 1'b0;
      done         <= 1'b0;
      config_error <= 1'b0;
      irq_enable   <= 1'b0;
      irq_done     <= 1'b0;
    end else begin
      start    <= layer_start;
      irq_done <= irq_enable && (done || config_error);

      if (layer_start)
        busy <= 1'b1;
      else if (layer_done)
        busy <= 1'b0;

      if (layer_done)
        done <= 1'b1;
      else if (write && access_address == ADDRESS_STATUS && access_data[1])
        done <= 1'b0;

      if (start_request && !shape_legal)
        config_error <= 1'b1;
      else if (write && access_address == ADDRESS_STATUS && access_data[2])
        config_error <= 1'b0;

      if (write && access_address == ADDRESS_CONTROL)
        irq_enable <= access_data[1];
    end
  end

  // Output stall
  // act_out_ready arrives late in the cycle, so a stall is first taken into a
  // register of its own and sets OUTPUT_STALLED one edge later. A stall wins
  // over a clear in the same cycle, as the end of a layer does for DONE; a
  // START clears nothing.
  always_ff @(posedge clk) begin
    if (rst) begin
      stall_seen     <= 1'b0;
      output_stalled <= 1'b0;
    end else begin
      stall_seen <= act_out_valid && !act_out_ready;

      if (stall_seen)
        output_stalled <= 1'b1;
      else if (write && access_address == ADDRESS_STATUS && access_data[3])
        output_stalled <= 1'b0;
    end
  end

  // Shape registers
  always_ff @(posedge clk) begin
    if (rst) begin
      width    <= '0;
      height   <= '0;
      cin      <= '0;
      cexp     <= '0;
      cout     <= '0;
      residual <= 1'b0;
    end else if (write) begin
      if (access_address == ADDRESS_WIDTH)
        width <= access_data[7:0];
      if (access_address == ADDRESS_HEIGHT)
        height <= access_data[15:0];
      if (access_address == ADDRESS_CHANNELS) begin
        cin  <= access_data[7:0];
        cexp <= access_data[15:8];
        cout <= access_data[23:16];
      end
      if (access_address == ADDRESS_MODE)
        residual <= access_data[0];
    end
  end

  // Layer copy of the shape
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_width    <= '0;
      cfg_height   <= '0;
      cfg_cin      <= '0;
      cfg_cexp     <= '0;
      cfg_cout     <= '0;
      cfg_residual <= 1'b0;
    end else if (layer_start) begin
      cfg_width    <= width;
      cfg_height   <= height;
      cfg_cin      <= cin;
      cfg_cexp     <= cexp;
      cfg_cout     <= cout;
      cfg_residual <= residual;
    end
  end

  // Output pixel count
  always_ff @(posedge clk) begin
    if (rst || layer_start)
      pixels_out <= '0;
    else if (pixel_sent)
      pixels_out <= pixels_out + 24'd1;
  end

  // Read data
  always_comb begin
    case (access_address)
      ADDRESS_CAPABILITY: read_value = {8'd0, version, 8'(STRIP_PIXELS), 8'(EXPAND_COLUMNS)};
      ADDRESS_CONTROL:    read_value = {30'd0, irq_enable, 1'b0};
      ADDRESS_STATUS:     read_value = {28'd0, output_stalled, config_error, done, busy};
      ADDRESS_WIDTH:      read_value = {24'd0, width};
      ADDRESS_HEIGHT:     read_value = {16'd0, height};
      ADDRESS_CHANNELS:   read_value = {8'd0, cout, cexp, cin};
      ADDRESS_MODE:       read_value = {31'd0, residual};
      ADDRESS_SCHEDULE:   read_value = {16'd0, sched_g, sched_t};
      ADDRESS_PIXELS_OUT: read_value = {8'd0, pixels_out};
      default:            read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (perform)
      read_hold <= access_write ? '0 : read_value;
  end

  // Checks
  layer_done_when_busy: assert property (@(posedge clk) disable iff (rst) layer_done |-> busy);
  acknowledge_after_request: assert property (@(posedge clk) disable iff (rst) $rose(acknowledge) |-> $past(perform));

endmodule
