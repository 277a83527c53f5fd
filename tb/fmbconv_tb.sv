// Self-checking top-level testbench of fmbconv, driven and checked at its ports only
`timescale 1ns / 1ps

module fmbconv_tb;

  // Register map
  localparam logic [7:0] CAPABILITY = 8'h00;
  localparam logic [7:0] CONTROL = 8'h04;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] WIDTH = 8'h0C;
  localparam logic [7:0] HEIGHT = 8'h10;
  localparam logic [7:0] CHANNELS = 8'h14;
  localparam logic [7:0] MODE = 8'h18;
  localparam logic [7:0] SCHEDULE = 8'h1C;
  localparam logic [7:0] PIXELS_OUT = 8'h20;

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] IRQ_ENABLE = 32'h2;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] DONE = 32'h2;
  localparam logic [31:0] CONFIG_ERROR = 32'h4;
  localparam logic [31:0] OUTPUT_STALLED = 32'h8;

  localparam int MAX_WORDS = 4096;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_PIXELS = 4096;
  localparam real RCLK_PERIOD_NS = 5.0;

  // A reset takes effect at the third rising edge of its own clock after the pin falls.
  localparam int RESET_SETTLE_CYCLES = 3;
  localparam int RESET_SETTLE_RCLK = 3;

  // Cycles after a core reset before wload_ready must show the idle state
  localparam int IDLE_SETTLE_CYCLES = 16;

  typedef struct packed {
    int width;
    int height;
    int cin;
    int cexp;
    int cout;
    int residual;
    int load_words;
    int feature_beats;
    int output_beats;
  } shape_t;

  typedef enum logic [1:0] {
    IDLE,
    STARTING,
    RUNNING,
    ENDING
  } layer_state_t;

  // Clocks
  real clk_period_ns = 0.909;

  // The rclk side sees a core reset about 2 clk and 3 rclk cycles after the
  // pin falls; an answer already on its way may still arrive before that.
  int flag_seen_rclk = 5;

  logic clk = 1'b0;
  logic rclk = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    flag_seen_rclk = 4 + int'($ceil(2.0 * clk_period_ns / RCLK_PERIOD_NS));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // rclk starts off the clk grid, and 5 ns is no multiple of the clk period.
  initial begin
    #1.37;
    forever #(RCLK_PERIOD_NS / 2.0) rclk = ~rclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Ports
  logic rst_n = 1'b0;
  logic rrst_n = 1'b0;
  logic feat_in_valid = 1'b0;
  wire feat_in_ready;
  logic [63:0] feat_in_data = '0;
  logic wload_valid = 1'b0;
  wire wload_ready;
  logic [11:0] wload_addr = '0;
  logic [127:0] wload_data = '0;
  wire act_out_valid;
  logic act_out_ready = 1'b0;
  wire [63:0] act_out_data;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire irq_done;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  fmbconv dut (
    .clk(clk),
    .rst_n(rst_n),
    .feat_in_valid(feat_in_valid),
    .feat_in_ready(feat_in_ready),
    .feat_in_data(feat_in_data),
    .wload_valid(wload_valid),
    .wload_ready(wload_ready),
    .wload_addr(wload_addr),
    .wload_data(wload_data),
    .act_out_valid(act_out_valid),
    .act_out_ready(act_out_ready),
    .act_out_data(act_out_data),
    .rclk(rclk),
    .rrst_n(rrst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .irq_done(irq_done),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Errors and the end of a run
  int errors = 0;
  string test_name = "workload";
  longint watchdog_cycles = 100000;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0t, cycle %0d: %s", $time, cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  task automatic end_run();
    repeat (20) @(posedge clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // Release under test: 1.1, or with +release=base the base, which keeps the
  // register behaviour of 1.0 (version 1, no OUTPUT_STALLED, interrupt on DONE alone)
  string release_name = "1.1";
  bit base_release = 1'b0;
  logic [7:0] version = 8'd2;

  initial begin
    void'($value$plusargs("release=%s", release_name));
    base_release = release_name == "base";
    version = base_release ? 8'd1 : 8'd2;
    if (!base_release && release_name != "1.1") fail($sformatf("unknown release %s", release_name));
  end

  // +skip=NAME,NAME leaves out the named parts of a run: one_strip,
  // residual_ahead and restart (or one of its chains, restart_same and
  // restart_shape) in the run shapes, reset_write and reset_again in the run
  // core_reset.
  string skip_list = "";

  initial void'($value$plusargs("skip=%s", skip_list));

  function automatic bit skipped(string name);
    int first = 0;
    for (int i = 0; i <= skip_list.len(); i++) begin
      if (i == skip_list.len() || skip_list[i] == ",") begin
        if (i > first && skip_list.substr(first, i - 1) == name) return 1'b1;
        first = i + 1;
      end
    end
    return 1'b0;
  endfunction

  // Random numbers (xorshift), seeded by +seed
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    int unsigned bound = limit;
    return int'(random_next() % bound);
  endfunction

  // Case files
  logic [31:0] shape_words [0:8];
  logic [139:0] load_words [0:MAX_WORDS - 1];
  int load_count = 0;
  logic [63:0] feature_beats [0:MAX_BEATS - 1];
  int feature_count = 0;
  logic [63:0] expected_beats [0:MAX_BEATS - 1];

  function automatic string case_file(string name, string file);
    return $sformatf("tests/cases/%s/%s", name, file);
  endfunction

  task automatic read_shape(string name, output shape_t shape);
    for (int i = 0; i < 9; i++) shape_words[i] = '0;
    $readmemh(case_file(name, "layer.hex"), shape_words);
    shape.width = int'(shape_words[0]);
    shape.height = int'(shape_words[1]);
    shape.cin = int'(shape_words[2]);
    shape.cexp = int'(shape_words[3]);
    shape.cout = int'(shape_words[4]);
    shape.residual = int'(shape_words[5]);
    shape.load_words = int'(shape_words[6]);
    shape.feature_beats = int'(shape_words[7]);
    shape.output_beats = int'(shape_words[8]);
    if (shape.width == 0 || shape.output_beats == 0 || shape.load_words > MAX_WORDS
        || shape.feature_beats > MAX_BEATS || shape.output_beats > MAX_BEATS
        || shape.width * shape.height > MAX_PIXELS) begin
      fail($sformatf("case %s: layer.hex is missing or out of range", name));
      $finish;
    end
  endtask

  task automatic read_weights(string name);
    shape_t shape;
    read_shape(name, shape);
    $readmemh(case_file(name, "wload.hex"), load_words, 0, shape.load_words - 1);
    load_count = shape.load_words;
  endtask

  task automatic read_features(string name);
    shape_t shape;
    read_shape(name, shape);
    $readmemh(case_file(name, "feat.hex"), feature_beats, 0, shape.feature_beats - 1);
    feature_count = shape.feature_beats;
  endtask

  // Junk in every weight and parameter word, so that a layer that reads a word
  // it did not load gives a wrong result.
  task automatic fill_weight_junk();
    for (int address = 0; address < 'hAA0; address++) begin
      load_words[address] = {address[11:0], random_next(), random_next(), random_next(), random_next()};
    end
    load_count = 'hAA0;
  endtask

  // Reset state seen from the bench
  int core_reset_cycles = 0;
  int core_run_cycles = 0;
  int port_reset_rclk = 0;
  int core_reset_rclk = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_cycles <= core_reset_cycles + 1;
      core_run_cycles <= 0;
    end else begin
      core_reset_cycles <= 0;
      core_run_cycles <= core_run_cycles + 1;
    end
  end

  always @(posedge rclk) begin
    port_reset_rclk <= rrst_n ? 0 : port_reset_rclk + 1;
    core_reset_rclk <= rst_n ? 0 : core_reset_rclk + 1;
  end

  // Layer bookkeeping, shared by the tasks and the port monitors
  layer_state_t layer_state = IDLE;
  shape_t checked_shape = '0;
  string checked_name = "";
  int features_allowed = 0;
  int outputs_left = 0;
  int outputs_taken = 0;
  longint start_request_cycle = 0;
  longint last_beat_cycle = 0;
  longint pixel_first_cycle [0:MAX_PIXELS - 1];
  bit start_in_doubt = 1'b0;
  bit stream_checks = 1'b0;

  // Set while DONE or CONFIG_ERROR is left set on purpose, so that irq_done may stay high in a layer
  bit done_left_set = 1'b0;
  bit error_left_set = 1'b0;

  // Output port: every beat against the model, in order
  logic out_waiting = 1'b0;
  logic [63:0] out_waiting_data = '0;

  always @(posedge clk) begin
    if (stream_checks && rst_n && core_reset_cycles == 0) begin
      if (out_waiting && !act_out_valid) begin
        fail("act_out_valid fell before its beat was taken");
      end else if (out_waiting && act_out_data != out_waiting_data) begin
        fail($sformatf("act_out_data changed from %h to %h while waiting", out_waiting_data, act_out_data));
      end
      if (act_out_valid && outputs_left == 0 && !start_in_doubt) begin
        fail($sformatf("act_out_valid high with no beat due (%0d of layer %s taken)", outputs_taken, checked_name));
      end
      if (act_out_valid && act_out_ready && outputs_left > 0) begin
        check_beat(outputs_taken, act_out_data);
        if (outputs_taken % (checked_shape.cout / 8) == 0) begin
          pixel_first_cycle[outputs_taken / (checked_shape.cout / 8)] = cycle;
        end
        outputs_taken++;
        outputs_left--;
        last_beat_cycle = cycle;
        if (outputs_left == 0 && layer_state == RUNNING) layer_state = ENDING;
      end
    end
    out_waiting <= act_out_valid && !act_out_ready && rst_n;
    out_waiting_data <= act_out_data;
  end

  function automatic void check_beat(int index, logic [63:0] data);
    int octets = checked_shape.cout / 8;
    int pixel = index / octets;
    logic [63:0] expected = expected_beats[index];
    if (data !== expected) begin
      for (int b = 0; b < 8; b++) begin
        if (data[8 * b +: 8] !== expected[8 * b +: 8]) begin
          fail($sformatf("layer %s beat %0d: pixel %0d (row %0d, x %0d) channel %0d expected %0d, got %0d",
                         checked_name, index, pixel, pixel / checked_shape.width, pixel % checked_shape.width,
                         8 * (index % octets) + b, $signed(expected[8 * b +: 8]), $signed(data[8 * b +: 8])));
        end
      end
    end
  endfunction

  // Feature and weight ports, and the interrupt
  always @(posedge clk) begin
    if (stream_checks && rst_n && core_reset_cycles == 0) begin
      if (feat_in_valid && feat_in_ready) begin
        if (features_allowed == 0) fail("feature beat taken with no layer started or all its beats in");
        else features_allowed--;
      end
      if (layer_state == RUNNING && wload_ready) begin
        fail("wload_ready high while a layer runs");
      end
      if (layer_state == IDLE && !start_in_doubt && core_run_cycles > IDLE_SETTLE_CYCLES && !wload_ready) begin
        fail("wload_ready low with the core out of reset and no layer running");
      end
      if (layer_state == RUNNING && irq_done && !done_left_set && !(error_left_set && !base_release)) begin
        fail("irq_done high while a layer runs after DONE was cleared");
      end
    end
  end

  // feat_in_ready in every cycle. It is free only while the START write is
  // pending, and at the first beat of a row y >= 4 until the first beat of the
  // last pixel of output row y - 3 has been offered, because the release of
  // row y - 4 that it waits for is not seen at the ports. +row_slots=N makes
  // the bench expect N row slots instead of 4, so that the rule can be seen to fail.
  int row_slots = 4;
  int ready_features_taken = 0;
  int ready_outputs_taken = 0;
  bit start_acked = 1'b0;

  initial void'($value$plusargs("row_slots=%d", row_slots));

  // 1 where the rule wants ready high, 0 where low, -1 where it is free
  function automatic int feature_ready_due();
    int row_beats;
    int next_row;
    int release_beat;
    if (layer_state == IDLE) return 0;
    if (layer_state == STARTING && !start_acked) return -1;
    if (ready_features_taken >= checked_shape.feature_beats) return 0;
    row_beats = checked_shape.width * checked_shape.cin / 8;
    next_row = ready_features_taken / row_beats;
    if (next_row < row_slots || ready_features_taken % row_beats != 0) return 1;
    release_beat = ((next_row - row_slots + 2) * checked_shape.width - 1) * (checked_shape.cout / 8);
    if (ready_outputs_taken > release_beat || (ready_outputs_taken == release_beat && act_out_valid)) return 1;
    return -1;
  endfunction

  always @(posedge clk) begin
    int due;
    if (stream_checks && rst_n && core_reset_cycles == 0 && !start_in_doubt) begin
      due = feature_ready_due();
      if (due == 1 && !feat_in_ready) begin
        fail($sformatf("feat_in_ready low before beat %0d of layer %s, whose row slot is free", ready_features_taken,
                       checked_name));
      end else if (due == 0 && feat_in_ready) begin
        fail("feat_in_ready high with no layer started or all its beats in");
      end
    end
    if (feat_in_valid && feat_in_ready) ready_features_taken++;
    if (act_out_valid && act_out_ready) ready_outputs_taken++;
    if (layer_state == STARTING && reg_req && reg_we && reg_addr == CONTROL && reg_ack) start_acked = 1'b1;
  end

  // The watchdog names the step under way and what the running layer still owes.
  string watchdog_step = "";

  function automatic string watchdog_detail();
    string text = "";
    if (watchdog_step != "") text = {text, ", ", watchdog_step};
    if (layer_state != IDLE) begin
      text = {text, $sformatf(", layer %s has sent %0d of %0d output beats and taken %0d of %0d feature beats",
                              checked_name, outputs_taken, checked_shape.output_beats, ready_features_taken,
                              checked_shape.feature_beats)};
    end
    return text;
  endfunction

  always @(posedge clk) begin
    if (cycle == watchdog_cycles) begin
      $display("BENCH FAIL: watchdog, test %s still running after %0d cycles%s", test_name, cycle, watchdog_detail());
      $finish;
    end
  end

  // Ports are quiet while the core is in reset.
  always @(posedge clk) begin
    if (!rst_n && core_reset_cycles >= RESET_SETTLE_CYCLES) begin
      if (feat_in_ready) fail("feat_in_ready high during core reset");
      if (wload_ready) fail("wload_ready high during core reset");
      if (act_out_valid) fail("act_out_valid high during core reset");
      if (irq_done) fail("irq_done high during core reset");
    end
  end

  // Register port: no acknowledge during a reset or without a request
  logic last_reg_ack = 1'b0;
  bit stale_request_acked = 1'b0;

  // A request that is high when the register port leaves reset is ignored until it falls.
  bit stale_request = 1'b0;

  always @(posedge rclk) begin
    if (!rrst_n && reg_req) stale_request <= 1'b1;
    else if (!reg_req) stale_request <= 1'b0;
    if (stale_request && reg_ack) stale_request_acked <= 1'b1;
  end

  always @(posedge rclk) begin
    if (!rrst_n && port_reset_rclk >= RESET_SETTLE_RCLK && reg_ack) begin
      fail("reg_ack high during register-port reset");
    end
    if (!rst_n && core_reset_rclk >= flag_seen_rclk && reg_ack && !last_reg_ack) begin
      fail("reg_ack raised during core reset");
    end
    if (rrst_n && reg_ack && !last_reg_ack && !reg_req) begin
      fail("reg_ack raised with no request");
    end
    last_reg_ack <= reg_ack;
  end

  // Register port tasks
  bit reg_port_busy = 1'b0;
  bit reg_acked = 1'b0;
  longint reg_request_cycle = 0;
  realtime reg_ack_time = 0;

  // A four-phase access. The bench drops the request when the register
  // port is reset, as the host's own port would.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input int timeout_rclk = 200, input bit at_once = 1'b0);
    int waited = 0;
    read_data = '0;
    while (reg_port_busy) @(posedge rclk);
    reg_port_busy = 1'b1;
    reg_acked = 1'b0;
    if (!at_once) begin
      @(posedge rclk);
      #0.1;
    end
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_request_cycle = cycle;
    forever begin
      @(posedge rclk);
      if (!rrst_n) break;
      if (reg_ack) begin
        reg_acked = 1'b1;
        reg_ack_time = $realtime;
        read_data = reg_rdata;
        if (write && address == STATUS && data[3]) stall_cleared();
        break;
      end
      waited++;
      if (waited == timeout_rclk) begin
        fail($sformatf("no reg_ack for %s of address %h after %0d rclk cycles",
                       write ? "write" : "read", address, timeout_rclk));
        break;
      end
    end
    #0.1;
    reg_req = 1'b0;
    if (reg_acked) begin
      if (write && read_data != 0) fail($sformatf("write of address %h returned read data %h", address, read_data));
      waited = 0;
      do begin
        @(posedge rclk);
        waited++;
      end while (reg_ack && rrst_n && waited < timeout_rclk);
      if (reg_ack && rrst_n) fail($sformatf("reg_ack stayed high after the request of address %h fell", address));
    end
    reg_port_busy = 1'b0;
  endtask

  // OUTPUT_STALLED as the ports show it. A stall is act_out_valid high and
  // act_out_ready low at an edge, and the bit sets at the next edge. The
  // bench does not see the edge at which an access is performed, so a clear
  // that meets a stall leaves the bit in doubt until the next stall after it.
  longint stall_first = -1;
  longint stall_last = -1;
  longint stall_doubt_until = -1;
  bit stall_doubt = 1'b0;

  always @(posedge clk) begin
    if (!rst_n && core_reset_cycles >= RESET_SETTLE_CYCLES) begin
      stall_first = -1;
      stall_doubt = 1'b0;
    end else if (rst_n && core_reset_cycles == 0 && act_out_valid && !act_out_ready) begin
      stall_last = cycle;
      if (stall_doubt && cycle > stall_doubt_until) begin
        stall_doubt = 1'b0;
        stall_first = cycle;
      end else if (!stall_doubt && stall_first < 0) begin
        stall_first = cycle;
      end
    end
  end

  // A STATUS write with bit 3 set, just acknowledged
  function automatic void stall_cleared();
    if (stall_last >= reg_request_cycle - 1) begin
      stall_doubt = 1'b1;
      stall_doubt_until = cycle;
    end else begin
      stall_first = -1;
      stall_doubt = 1'b0;
    end
  endfunction

  // OUTPUT_STALLED due in the access just made: 1, 0, or -1 where either is allowed
  function automatic int stalled_due();
    if (base_release) return 0;
    if (stall_doubt) return -1;
    if (stall_first < 0) return 0;
    if (stall_first < reg_request_cycle - 1) return 1;
    return -1;
  endfunction

  // STATUS from the access just made, against bits 2:0 as given and bit 3 as due
  function automatic bit status_is(logic [31:0] data, logic [31:0] expected);
    int stalled = stalled_due();
    expected[3] = stalled == 1;
    if (stalled < 0) data[3] = 1'b0;
    return data === expected;
  endfunction

  function automatic string status_text(logic [31:0] expected);
    int stalled = stalled_due();
    expected[3] = stalled == 1;
    return stalled < 0 ? $sformatf("%h with OUTPUT_STALLED either", expected) : $sformatf("%h", expected);
  endfunction

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  // STATUS is compared with OUTPUT_STALLED as the port monitor gives it.
  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (address == STATUS) begin
      if (!status_is(data, expected)) fail($sformatf("%s: STATUS reads %h, expected %s", what, data, status_text(expected)));
    end else if (data !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  // Shape and schedule
  int columns = 4;

  function automatic logic [31:0] channels_word(shape_t shape);
    return {8'h00, shape.cout[7:0], shape.cexp[7:0], shape.cin[7:0]};
  endfunction

  function automatic int groups_of(shape_t shape);
    return (shape.cexp + columns - 1) / columns;
  endfunction

  function automatic int pixel_time_of(shape_t shape);
    int groups = groups_of(shape);
    int pixel_time = shape.cin / 2;
    if (shape.cout / 2 > pixel_time) pixel_time = shape.cout / 2;
    if (columns > pixel_time) pixel_time = columns;
    if ((shape.cout + groups - 1) / groups > pixel_time) pixel_time = (shape.cout + groups - 1) / groups;
    return pixel_time;
  endfunction

  function automatic logic [31:0] schedule_word(shape_t shape);
    int groups = groups_of(shape);
    int pixel_time = pixel_time_of(shape);
    return {16'h0000, groups[7:0], pixel_time[7:0]};
  endfunction

  function automatic int strip_cycles_of(shape_t shape);
    return 8 * groups_of(shape) * pixel_time_of(shape);
  endfunction

  task automatic configure(shape_t shape);
    reg_write(WIDTH, shape.width);
    reg_write(HEIGHT, shape.height);
    reg_write(CHANNELS, channels_word(shape));
    reg_write(MODE, shape.residual);
  endtask

  // CAPABILITY above EXPAND_COLUMNS: the version and STRIP_PIXELS
  function automatic logic [23:0] capability_high();
    return {8'h00, version, 8'h08};
  endfunction

  task automatic read_capability(bit print_figure);
    logic [31:0] capability;
    int built_columns;
    reg_access(1'b0, CAPABILITY, '0, capability, 200, 1'b1);
    columns = int'(capability[7:0]);
    if (columns != 4 && columns != 5) fail($sformatf("CAPABILITY EXPAND_COLUMNS is %0d", columns));
    if ($value$plusargs("columns=%d", built_columns) && columns != built_columns) begin
      fail($sformatf("CAPABILITY EXPAND_COLUMNS is %0d, the build has %0d", columns, built_columns));
    end
    if (capability[31:8] !== capability_high()) fail($sformatf("CAPABILITY reads %h", capability));

    // The schedule arithmetic divides by the column count, so a run that
    // has already failed on it goes on with the built value.
    if (columns < 1) columns = 4;
    if (print_figure) $display("FIGURE expand_columns %0d", columns);
  endtask

  // Stream drivers. They are clocked processes, like the logic they face,
  // so that a transfer is seen at exactly the edge where it happens. A task
  // starts one and waits until it has sent its last word.
  int feature_gap_mode = 0;
  int load_gap_mode = 0;
  int gap_scale = 64;
  bit stream_abort = 1'b0;
  bit feeding = 1'b0;
  bit loading = 1'b0;
  int feature_next = 0;
  int feature_gap = 0;
  int load_next = 0;
  int load_gap = 0;

  function automatic int pick_gap(int mode);
    int draw;
    if (mode == 0) return 0;
    draw = random_below(100);
    if (mode == 1) return draw < 30 ? 1 + random_below(3) : 0;
    if (draw < 2) return gap_scale + random_below(2 * gap_scale);
    if (draw < 45) return 1 + random_below(6);
    return 0;
  endfunction

  always @(posedge clk) begin
    if (feat_in_valid && feat_in_ready) begin
      feature_next++;
      feature_gap = pick_gap(feature_gap_mode);
    end
    if (stream_abort || !feeding || feature_next >= feature_count) begin
      feat_in_valid <= 1'b0;
      feeding = 1'b0;
    end else if (feat_in_valid && !feat_in_ready) begin
      feat_in_valid <= 1'b1;
    end else if (feature_gap > 0) begin
      feat_in_valid <= 1'b0;
      feature_gap--;
    end else begin
      feat_in_valid <= 1'b1;
      feat_in_data <= feature_beats[feature_next];
    end
  end

  always @(posedge clk) begin
    if (wload_valid && wload_ready) begin
      load_next++;
      load_gap = pick_gap(load_gap_mode);
    end
    if (stream_abort || !loading || load_next >= load_count) begin
      wload_valid <= 1'b0;
      loading = 1'b0;
    end else if (wload_valid && !wload_ready) begin
      wload_valid <= 1'b1;
    end else if (load_gap > 0) begin
      wload_valid <= 1'b0;
      load_gap--;
    end else begin
      wload_valid <= 1'b1;
      wload_addr <= load_words[load_next][139:128];
      wload_data <= load_words[load_next][127:0];
    end
  end

  task automatic start_feeding();
    feature_next = 0;
    feature_gap = pick_gap(feature_gap_mode);
    feeding = 1'b1;
  endtask

  task automatic start_loading();
    load_next = 0;
    load_gap = pick_gap(load_gap_mode);
    loading = 1'b1;
  endtask

  task automatic load_weights(string name);
    wait (!loading);
    read_weights(name);
    start_loading();
    wait (!loading);
  endtask

  // Output ready patterns: 0 always, 1 random, 2 long random stalls,
  // 3 a stall of one strip time after every short burst of ready, 4 every
  // beat at once but the layer's last, which waits for release_last_beat,
  // 5 never
  int ready_mode = 0;
  int stall_scale = 256;
  int stall_left = 0;
  int stall_kind = 0;
  int held_layer_taken = 0;
  bit release_last_beat = 1'b0;

  always @(posedge clk) begin
    case (ready_mode)
      0: act_out_ready <= 1'b1;
      1: act_out_ready <= random_below(4) != 0;
      2: begin
        if (stall_left > 0) begin
          stall_left <= stall_left - 1;
          if (stall_kind == 2) act_out_ready <= random_below(2) != 0;
        end else begin
          stall_kind = random_below(3);
          if (stall_kind == 0) stall_left <= 1 + random_below(2 * stall_scale);
          else stall_left <= 1 + random_below(stall_scale);
          act_out_ready <= stall_kind != 0;
        end
      end
      4: begin
        if (act_out_valid && act_out_ready) held_layer_taken++;
        act_out_ready <= release_last_beat || held_layer_taken < checked_shape.output_beats - 1;
      end
      5: act_out_ready <= 1'b0;
      default: begin
        if (stall_left > 0) begin
          stall_left <= stall_left - 1;
        end else begin
          stall_kind = stall_kind == 0 ? 1 : 0;
          stall_left <= stall_kind == 0 ? stall_scale : stall_scale / 7 + 1;
          act_out_ready <= stall_kind != 0;
        end
      end
    endcase
  end

  // Layer control
  bit irq_on = 1'b0;
  longint layer_timeout = 200000;

  task automatic start_layer(string name, shape_t shape);
    read_expected(name, shape);
    start_checked_layer(shape);
  endtask

  // Starts the layer whose expected beats are already in place
  task automatic start_checked_layer(shape_t shape);
    features_allowed = features_allowed + shape.feature_beats;
    outputs_left = shape.output_beats;
    outputs_taken = 0;
    ready_features_taken = 0;
    ready_outputs_taken = 0;
    start_acked = 1'b0;
    layer_state = STARTING;
    reg_write(CONTROL, START | (irq_on ? IRQ_ENABLE : 0));
    start_request_cycle = reg_request_cycle;
    if (layer_state == STARTING) layer_state = outputs_left > 0 ? RUNNING : ENDING;
  endtask

  task automatic read_expected(string name, shape_t shape);
    $readmemh(case_file(name, "out.hex"), expected_beats, 0, shape.output_beats - 1);
    checked_shape = shape;
    checked_name = name;
  endtask

  task automatic wait_outputs();
    longint limit = cycle + layer_timeout;
    while (outputs_left > 0 && cycle < limit) @(posedge clk);
    if (outputs_left > 0) begin
      fail($sformatf("layer %s: %0d of %0d output beats after %0d cycles", checked_name, outputs_taken,
                     checked_shape.output_beats, layer_timeout));
      end_run();
    end
  endtask

  // After the last beat: DONE, BUSY, the interrupt, PIXELS_OUT and SCHEDULE,
  // then DONE and OUTPUT_STALLED are cleared.
  task automatic finish_layer();
    logic [31:0] status;
    logic [31:0] error = error_left_set ? CONFIG_ERROR : 0;
    repeat (10) @(posedge clk);
    reg_read(STATUS, status);
    if (!status_is(status, DONE | error)) begin
      fail($sformatf("layer %s: STATUS reads %h after the last beat, expected %s", checked_name, status,
                     status_text(DONE | error)));
    end
    reg_expect(PIXELS_OUT, checked_shape.width * checked_shape.height, "PIXELS_OUT after the layer");
    reg_expect(SCHEDULE, schedule_word(checked_shape), "SCHEDULE of the layer");
    if (irq_on && !irq_done) fail($sformatf("layer %s: irq_done low with DONE and IRQ_ENABLE set", checked_name));
    if (!irq_on && irq_done) fail($sformatf("layer %s: irq_done high with IRQ_ENABLE clear", checked_name));
    reg_write(STATUS, DONE | OUTPUT_STALLED);
    repeat (8) @(posedge clk);
    if (irq_done && !(irq_on && error_left_set && !base_release)) fail("irq_done still high after DONE was cleared");
    reg_expect(STATUS, error, "STATUS after DONE is cleared");
    layer_state = IDLE;
    $display("layer %s: %0d beats checked, last beat %0d cycles after START", checked_name, outputs_taken,
             last_beat_cycle - start_request_cycle);
  endtask

  task automatic run_layer(string name, bit load = 1'b1);
    shape_t shape;
    read_shape(name, shape);
    if (load) load_weights(name);
    configure(shape);
    read_features(name);
    start_feeding();
    stall_scale = strip_cycles_of(shape);
    start_layer(name, shape);
    wait_outputs();
    finish_layer();
    wait (!feeding);
  endtask

  // Both resets. The register port leaves reset ten rclk cycles before the
  // core, so it has seen the core's reset by then, and the first access, made
  // as the core leaves reset, must wait and be performed.
  task automatic reset_both();
    stream_checks = 1'b0;
    rst_n = 1'b0;
    rrst_n = 1'b0;
    #50.3;
    rrst_n = 1'b1;
    #50.4;
    rst_n = 1'b1;
    stream_checks = 1'b1;
  endtask

  // The bench side of a core reset: every stream stops, as the host's would.
  task automatic core_reset_begin();
    stream_abort = 1'b1;
    stream_checks = 1'b0;
    rst_n = 1'b0;
    layer_state = IDLE;
    features_allowed = 0;
    outputs_left = 0;
    repeat (2) @(posedge clk);
    stream_abort = 1'b0;
  endtask

  task automatic core_reset_end();
    rst_n = 1'b1;
    stream_checks = 1'b1;
  endtask

  task automatic expect_cleared_registers(string what);
    reg_expect(CONTROL, 0, what);
    reg_expect(STATUS, 0, what);
    reg_expect(WIDTH, 0, what);
    reg_expect(HEIGHT, 0, what);
    reg_expect(CHANNELS, 0, what);
    reg_expect(MODE, 0, what);
    reg_expect(SCHEDULE, 0, what);
    reg_expect(PIXELS_OUT, 0, what);
  endtask

  //--------------------------------------------------------------------------
  // Tests

  // 32-128-32 tile of 16 x 4 pixels at full rate.
  // pixel_cycles is the mean spacing of first beats from output pixel 8 to
  // output pixel 56, the first pixels of the second strip of rows 0 and 3.
  // Every pixel of a strip finishes at once, so this spans six whole strips
  // and reads the steady rate, row changes included.
  task automatic test_workload();
    shape_t shape;
    longint pixel_cycles;
    longint tile_cycles;
    watchdog_cycles = 80000;
    reset_both();
    read_capability(1'b1);
    irq_on = 1'b1;
    read_shape("workload", shape);
    run_layer("workload");
    pixel_cycles = (pixel_first_cycle[56] - pixel_first_cycle[8] + 24) / 48;
    tile_cycles = last_beat_cycle - start_request_cycle;
    if (pixel_cycles != groups_of(shape) * pixel_time_of(shape)) begin
      fail($sformatf("steady state %0d cycles a pixel, the schedule gives G x T = %0d", pixel_cycles,
                     groups_of(shape) * pixel_time_of(shape)));
    end
    $display("FIGURE pixel_cycles %0d", pixel_cycles);
    $display("FIGURE tile_cycles %0d", tile_cycles);
  endtask

  // Output stalls, long and random, in every phase of a strip
  task automatic test_stalls();
    watchdog_cycles = 150000;
    reset_both();
    read_capability(1'b0);
    irq_on = 1'b1;
    ready_mode = 2;
    run_layer("stall_a");
    ready_mode = 3;
    run_layer("stall_b");
    ready_mode = 2;
    run_layer("narrow");
  endtask

  // Short and odd shapes back to back, each next layer's first feature beat
  // offered while the layer before still runs
  task automatic test_shapes();
    string names [7] = '{"project_lane", "wide", "deep", "odd", "tiny", "edges", "halves"};
    shape_t shape;
    watchdog_cycles = 100000;
    reset_both();
    read_capability(1'b0);
    fill_weight_junk();
    start_loading();
    wait (!loading);
    irq_on = 1'b0;
    for (int i = 0; i < 7; i++) begin
      read_shape(names[i], shape);
      if (names[i] == "tiny") begin
        configure(shape);
        start_after_last_word(names[i]);
      end else begin
        load_weights(names[i]);
        configure(shape);
      end
      if (i == 0) begin
        read_features(names[i]);
        start_feeding();
      end
      ready_mode = i % 2;
      stall_scale = strip_cycles_of(shape);
      start_layer(names[i], shape);
      if (i < 6) begin
        wait (!feeding);
        read_features(names[i + 1]);
        start_feeding();
      end
      wait_outputs();
      finish_layer();
    end
    ready_mode = 0;
    if (!skipped("one_strip")) test_one_strip();
    if (!skipped("residual_ahead")) test_residual_ahead();
    if (!skipped("restart") && !skipped("restart_same")) test_restart("restart_same", 1'b1);
    if (!skipped("restart") && !skipped("restart_shape")) test_restart("restart_shape", 1'b0);
    watchdog_step = "";
  endtask

  // The START write is made as the layer's weight stream ends, while a
  // replay of its last 16 words follows. Replayed words leave the memories
  // as they were, so the layer starts with writes still on their way to the
  // memories, and the words not yet taken may wait for the end of the layer.
  task automatic start_after_last_word(string name);
    int words;
    wait (!loading);
    read_weights(name);
    words = load_count;
    for (int i = words - 16; i < words; i++) begin
      load_words[load_count] = load_words[i];
      load_count++;
    end
    start_loading();
    wait (load_next >= words);
  endtask

  // Slow feature input and weight load with random gaps
  task automatic test_feed();
    watchdog_cycles = 100000;
    reset_both();
    read_capability(1'b0);
    irq_on = 1'b1;
    feature_gap_mode = 2;
    load_gap_mode = 1;
    ready_mode = 1;
    gap_scale = 400;
    run_layer("feed_a");
    gap_scale = 200;
    run_layer("feed_b");
  endtask

  // A core reset. The streams of the next layer are offered from inside the
  // reset, so that every stream port has a transfer offered in the first
  // cycle after it.
  task automatic core_reset_pulse(realtime hold_ns, string next_name);
    realtime began = $realtime;
    core_reset_begin();
    read_weights(next_name);
    read_features(next_name);
    #(hold_ns - ($realtime - began) - 5.0);
    start_loading();
    start_feeding();
    #(hold_ns - ($realtime - began));
    core_reset_end();
  endtask

  // Core reset alone, twice in a running layer and once idle
  task automatic test_core_reset();
    shape_t shape;
    logic [31:0] data;
    realtime reset_time;
    realtime release_time;
    watchdog_cycles = 60000;
    reset_both();
    read_capability(1'b0);
    irq_on = 1'b1;
    ready_mode = 1;

    // First: a CAPABILITY read is pending when the reset begins. It must be
    // answered after the reset with data zero, unless it completed before
    // the rclk side could see the reset (only possible with a slow clk).
    read_shape("reset_a", shape);
    load_weights("reset_a");
    configure(shape);
    read_features("reset_a");
    start_feeding();
    start_layer("reset_a", shape);
    wait (outputs_taken >= shape.output_beats / 2);
    read_shape("reset_b", shape);
    fork
      reg_access(1'b0, CAPABILITY, '0, data, 400);
      begin
        @(posedge rclk);
        #0.2;
        reset_time = $realtime;
        core_reset_pulse(40 * RCLK_PERIOD_NS + 0.43, "reset_b");
        release_time = $realtime;
      end
    join
    if (reg_acked && reg_ack_time < reset_time + flag_seen_rclk * RCLK_PERIOD_NS) begin
      if (data[31:8] !== capability_high()) fail($sformatf("access completed at core reset returned %h", data));
    end else begin
      if (!reg_acked || reg_ack_time < release_time) fail("access pending at core reset not answered after it");
      if (data !== 0) fail($sformatf("access pending at core reset returned %h, expected zero", data));
    end
    expect_cleared_registers("after core reset");
    configure(shape);
    wait (!loading);
    start_layer("reset_b", shape);
    wait (outputs_taken >= shape.output_beats / 3);

    // Second: a CAPABILITY read made during the reset is performed after it.
    read_shape("reset_c", shape);
    fork
      begin
        repeat (flag_seen_rclk) @(posedge rclk);
        reg_access(1'b0, CAPABILITY, '0, data, 400);
      end
      begin
        core_reset_pulse(30 * RCLK_PERIOD_NS + 0.31, "reset_c");
        release_time = $realtime;
      end
    join
    if (!reg_acked || reg_ack_time < release_time) fail("access made during core reset not answered after it");
    if (data[31:8] !== capability_high()) fail($sformatf("access made during core reset read CAPABILITY as %h", data));
    configure(shape);
    wait (!loading);
    start_layer("reset_c", shape);
    wait_outputs();
    finish_layer();

    // Third: an idle reset, and a write in the first rclk cycle after it
    core_reset_pulse(8 * RCLK_PERIOD_NS + 0.77, "reset_c");
    reg_access(1'b1, WIDTH, shape.width, data, 200, 1'b1);
    reg_expect(WIDTH, shape.width, "write in the first cycle after core reset");
    configure(shape);
    wait (!loading);
    stall_scale = strip_cycles_of(shape);
    start_layer("reset_c", shape);
    wait_outputs();
    finish_layer();

    if (!skipped("reset_write")) test_reset_write();
    if (!skipped("reset_again")) test_reset_again();
  endtask

  // Register writes raised after a core reset has taken effect, each read
  // back. Every one must take effect, whether it is raised before or after
  // the rclk side sees the core's reset flag.
  localparam int LONG_RESET_CYCLES = 60;

  int reset_write_value = 77;

  task automatic write_and_read_back(string what);
    logic [31:0] data;
    reg_access(1'b1, WIDTH, reset_write_value, data, 400, 1'b1);
    if (!reg_acked) fail($sformatf("no reg_ack for a write of WIDTH %s", what));
    reg_expect(WIDTH, reset_write_value, $sformatf("WIDTH written %s", what));
    reset_write_value++;
  endtask

  // Pin low across the given number of clk edges, starting just after one
  task automatic core_reset_edges(int edges);
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
  endtask

  task automatic test_reset_write();
    realtime raise_at;
    realtime fall_at;
    realtime core_rise_at;
    realtime port_rise_at;
    int raise_cycles [14] = '{3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 16, 24, 36, 50};
    watchdog_step = "reset_write";

    // A core reset across one to three clk edges. The write is raised at
    // the first rclk edge after the reset ends, at the third clk edge after
    // the pin rises.
    for (int edges = 1; edges <= 3; edges++) begin
      for (int phase = 0; phase < 3; phase++) begin
        @(posedge rclk);
        #(0.4 + 1.7 * phase);
        core_reset_edges(edges);
        repeat (RESET_SETTLE_CYCLES) @(posedge clk);
        @(posedge rclk);
        #0.1;
        write_and_read_back($sformatf("at the first rclk edge after a core reset across %0d clk edges", edges));
      end
    end

    // A core reset of 60 clk cycles, and a write raised at an rclk edge a
    // given number of clk cycles after the pin falls
    foreach (raise_cycles[i]) begin
      @(posedge rclk);
      raise_at = $realtime + RCLK_PERIOD_NS * $ceil((raise_cycles[i] * clk_period_ns + 1.0) / RCLK_PERIOD_NS) + 0.1;
      fall_at = raise_at - 0.1 - raise_cycles[i] * clk_period_ns;
      fork
        begin
          #(fall_at - $realtime);
          rst_n = 1'b0;
          repeat (LONG_RESET_CYCLES) @(posedge clk);
          #0.2;
          rst_n = 1'b1;
        end
        begin
          #(raise_at - $realtime);
          write_and_read_back($sformatf("from %0d clk cycles into a core reset of %0d", raise_cycles[i],
                                        LONG_RESET_CYCLES));
        end
      join
    end

    // A register-port reset that ends inside a long core reset. The write
    // is raised as the port leaves its reset, while the core is still in reset.
    rrst_n = 1'b0;
    repeat (2) @(posedge rclk);
    #1.3;
    rst_n = 1'b0;
    repeat (4) @(posedge rclk);
    #0.6;
    rrst_n = 1'b1;
    fork
      begin
        repeat (RESET_SETTLE_RCLK) @(posedge rclk);
        #0.1;
        write_and_read_back("as the register port leaves a reset inside a core reset");
      end
      begin
        repeat (12) @(posedge rclk);
        #0.3;
        rst_n = 1'b1;
      end
    join

    // A long core reset that ends inside a register-port reset
    rst_n = 1'b0;
    repeat (2) @(posedge rclk);
    #2.1;
    rrst_n = 1'b0;
    repeat (3) @(posedge rclk);
    #1.7;
    rst_n = 1'b1;
    repeat (4) @(posedge rclk);
    #0.9;
    rrst_n = 1'b1;
    repeat (RESET_SETTLE_RCLK) @(posedge rclk);
    #0.1;
    write_and_read_back("as the register port leaves a reset in which a core reset ended");

    // A core reset across one clk edge near the end of a register-port
    // reset. The write is raised once both have ended.
    for (int step = 0; step < 6; step++) begin
      rrst_n = 1'b0;
      repeat (6) @(posedge rclk);
      #(0.3 + 1.6 * step);
      fork
        begin
          core_reset_edges(1);
          core_rise_at = $realtime;
        end
        begin
          #(RCLK_PERIOD_NS * 2.0);
          rrst_n = 1'b1;
          port_rise_at = $realtime;
        end
      join
      repeat (RESET_SETTLE_CYCLES) @(posedge clk);
      repeat (RESET_SETTLE_RCLK) @(posedge rclk);
      #0.1;
      write_and_read_back($sformatf("after a core reset across one clk edge, rst_n rising %0.1f ns before rrst_n",
                                    port_rise_at - core_rise_at));
    end
    watchdog_step = "";
  endtask

  // A second core reset soon after a first, and a write of WIDTH raised at
  // the first or second rclk edge after the second takes effect. The second
  // can fall while the flag of the first is still being answered; the write
  // must wait all the same and be performed after the reset.
  localparam int AGAIN_FIRST_GAP = 5;
  localparam int AGAIN_LAST_GAP = 45;
  localparam int AGAIN_LONG_CYCLES = 50;

  task automatic test_reset_again();
    int second_edges [3] = '{1, 2, AGAIN_LONG_CYCLES};
    string ordinals [2] = '{"first", "second"};
    string what;
    watchdog_step = "reset_again";

    // A case takes about 170 cycles; the watchdog allows each 400.
    watchdog_cycles = cycle + 400 * 3 * (AGAIN_LAST_GAP - AGAIN_FIRST_GAP + 1) * 3 * 2;

    for (int first_edges = 1; first_edges <= 3; first_edges++) begin
      for (int gap = AGAIN_FIRST_GAP; gap <= AGAIN_LAST_GAP; gap++) begin
        foreach (second_edges[i]) begin
          for (int raise = 1; raise <= 2; raise++) begin
            what = $sformatf("at the %s rclk edge after a core reset across %0d clk edges, %0d cycles after one across %0d",
                             ordinals[raise - 1], second_edges[i], gap, first_edges);
            repeat (2) @(posedge rclk);
            core_reset_edges(first_edges);
            fork
              begin
                repeat (gap) @(posedge clk);
                #0.2;
                rst_n = 1'b0;
                repeat (second_edges[i]) @(posedge clk);
                #0.2;
                rst_n = 1'b1;
              end
              begin
                repeat (gap + RESET_SETTLE_CYCLES) @(posedge clk);
                repeat (raise) @(posedge rclk);
                #0.1;

                // Keep the value within W's 8 bits and off zero, the reset value.
                if (reset_write_value > 255) reset_write_value = 1;
                write_and_read_back(what);
              end
            join
          end
        end
      end
    end
    watchdog_step = "";
  endtask

  // A core reset of five cycles while a START write is pending or has just
  // been acknowledged. Wherever it falls, no layer may run after it.
  task automatic test_short_reset();
    shape_t shape;
    logic [31:0] data;
    watchdog_cycles = 60000;
    reset_both();
    read_capability(1'b0);
    irq_on = 1'b0;
    read_shape("short_reset", shape);
    load_weights("short_reset");
    for (int step = 0; step < 24; step++) begin
      configure(shape);
      start_in_doubt = 1'b1;
      fork
        reg_access(1'b1, CONTROL, START, data, 400);
        begin
          @(posedge rclk);
          #(0.3 + 2.9 * step);
          rst_n = 1'b0;
          repeat (5) @(posedge clk);
          #0.1;
          rst_n = 1'b1;
        end
      join
      repeat (20) @(posedge rclk);
      start_in_doubt = 1'b0;
      reg_expect(STATUS, 0, $sformatf("STATUS after a short reset %0.1f ns into a START", 0.3 + 2.9 * step));
      reg_expect(SCHEDULE, 0, "SCHEDULE after a short reset");
      reg_expect(WIDTH, 0, "WIDTH after a short reset");
    end
    irq_on = 1'b1;
    run_layer("short_reset");
  endtask

  // A STATUS write that clears DONE, as the layer ends. DONE is left set by
  // the layer before, so irq_done shows the edge at which the write takes
  // effect, one edge after DONE clears. The last output beat is held and
  // released at a growing offset after the rclk edge at which the write is
  // requested, which moves the end of the layer across that edge.
  localparam int COLLISION_STEPS = 24;
  localparam real COLLISION_FIRST_NS = 3.5;
  localparam real COLLISION_STEP_NS = 0.25;

  typedef enum {
    CLEARED_BEFORE,
    CLEARED_TOGETHER,
    CLEARED_AFTER,
    CLEAR_WON
  } collision_t;

  bit done_watch = 1'b0;
  logic irq_before = 1'b0;
  longint irq_fall_cycle = -1;
  longint irq_rise_cycle = -1;
  int irq_changes = 0;
  longint ack_cycle = -1;

  always @(posedge clk) begin
    if (done_watch) begin
      if (irq_before && !irq_done) begin
        irq_changes++;
        if (irq_fall_cycle < 0) irq_fall_cycle = cycle;
      end
      if (!irq_before && irq_done) begin
        irq_changes++;
        if (irq_rise_cycle < 0) irq_rise_cycle = cycle;
      end
      if (reg_ack && ack_cycle < 0) ack_cycle = cycle;
    end
    irq_before = irq_done;
  end

  // A layer that ends with DONE and irq_done set, and leaves them so
  task automatic layer_leaving_done(string name, shape_t shape);
    ready_mode = 0;
    read_features(name);
    start_feeding();
    start_layer(name, shape);
    wait_outputs();
    repeat (10) @(posedge clk);
    reg_expect(STATUS, DONE, $sformatf("layer %s ended", name));
    if (!irq_done) fail("irq_done low with DONE and IRQ_ENABLE set");
    layer_state = IDLE;
  endtask

  task automatic test_done_clear();
    shape_t shape;
    logic [31:0] status;
    realtime offset;
    longint ended;
    collision_t outcome;
    collision_t stated;
    string seen_irq;
    bit clear_wins = $test$plusargs("clear_wins");
    bit done_set = 1'b0;
    int seen [4] = '{0, 0, 0, 0};
    watchdog_cycles = 100000;
    reset_both();
    read_capability(1'b0);
    irq_on = 1'b1;
    read_shape("tiny", shape);
    load_weights("tiny");
    configure(shape);
    for (int step = 0; step < COLLISION_STEPS; step++) begin
      offset = COLLISION_FIRST_NS + COLLISION_STEP_NS * step;
      if (!done_set) layer_leaving_done("tiny", shape);
      done_left_set = 1'b1;

      // The layer, with its last beat held at the head of the queue
      read_features("tiny");
      start_feeding();
      held_layer_taken = 0;
      release_last_beat = 1'b0;
      ready_mode = 4;
      start_layer("tiny", shape);
      wait (act_out_valid && outputs_left == 1);
      repeat (4) @(posedge clk);
      if (!irq_done) fail("irq_done low in a layer started with DONE and IRQ_ENABLE set");

      irq_fall_cycle = -1;
      irq_rise_cycle = -1;
      irq_changes = 0;
      ack_cycle = -1;
      done_watch = 1'b1;
      fork
        reg_write(STATUS, DONE);
        begin
          @(posedge rclk);
          #(offset);
          release_last_beat = 1'b1;
        end
      join
      wait (outputs_left == 0);
      repeat (12) @(posedge clk);
      done_watch = 1'b0;
      release_last_beat = 1'b0;
      ended = last_beat_cycle;

      // DONE sets one edge after the last beat is taken, and irq_done
      // follows DONE one edge later, so a clear at or before the edge at which
      // DONE sets leaves a dip that ends 3 edges after the beat.
      if (irq_fall_cycle < 0) outcome = CLEARED_TOGETHER;
      else if (irq_fall_cycle <= ended + 2) outcome = CLEARED_BEFORE;
      else if (irq_fall_cycle == ended + 3) outcome = CLEAR_WON;
      else outcome = CLEARED_AFTER;
      seen[outcome]++;
      stated = outcome;
      if (outcome == CLEAR_WON && !clear_wins) stated = CLEARED_TOGETHER;
      if (outcome == CLEARED_TOGETHER && clear_wins) stated = CLEAR_WON;
      if (stated != outcome) begin
        seen_irq = outcome == CLEAR_WON ? "fell as DONE set" : "stayed high";
        fail($sformatf("clear %0.2f ns into the write, last beat at cycle %0d: irq_done %s, expected %s", offset, ended,
                       seen_irq, stated.name()));
      end
      if (outcome == CLEARED_BEFORE && (irq_rise_cycle != ended + 3 || irq_changes != 2)) begin
        fail($sformatf("clear before the end, last beat at cycle %0d: irq_done fell at %0d and rose at %0d, %0d changes",
                       ended, irq_fall_cycle, irq_rise_cycle, irq_changes));
      end
      if ((outcome == CLEARED_AFTER || outcome == CLEAR_WON) && irq_changes != 1) begin
        fail($sformatf("clear after the end: irq_done changed %0d times", irq_changes));
      end
      if (outcome == CLEARED_TOGETHER && irq_changes != 0) begin
        fail($sformatf("clear as the layer ended: irq_done changed %0d times", irq_changes));
      end
      if (irq_fall_cycle >= 0 && (irq_fall_cycle - 2 <= reg_request_cycle || irq_fall_cycle - 2 >= ack_cycle)) begin
        fail($sformatf("DONE cleared at cycle %0d, outside the write (request %0d, acknowledge %0d)", irq_fall_cycle - 2,
                       reg_request_cycle, ack_cycle));
      end

      done_set = outcome == CLEARED_BEFORE || outcome == CLEARED_TOGETHER;
      reg_read(STATUS, status);
      if (!status_is(status, done_set ? DONE : 0)) begin
        fail($sformatf("STATUS reads %h after a clear %0.2f ns into the write, outcome %s", status, offset, outcome.name()));
      end
      if (irq_done !== done_set) fail($sformatf("irq_done is %b with DONE %b", irq_done, done_set));
      $display("collision step %0d: release %0.2f ns, last beat at cycle %0d, irq_done fell at %0d, %s", step, offset,
               ended, irq_fall_cycle, outcome.name());
      done_left_set = done_set;
      layer_state = IDLE;
    end

    if (seen[CLEARED_BEFORE] == 0 || seen[CLEARED_TOGETHER] + seen[CLEAR_WON] == 0 || seen[CLEARED_AFTER] == 0) begin
      fail($sformatf("the sweep met %0d clears before the end, %0d with it and %0d after it", seen[CLEARED_BEFORE],
                     seen[CLEARED_TOGETHER] + seen[CLEAR_WON], seen[CLEARED_AFTER]));
    end
    ready_mode = 0;
    reg_write(STATUS, DONE);
    done_left_set = 1'b0;
    repeat (8) @(posedge clk);
    if (irq_done) fail("irq_done high after DONE was cleared");
    reg_expect(STATUS, 0, "STATUS after the sweep");
  endtask

  // Register-port reset alone during a layer: the layer goes on
  task automatic test_port_reset();
    shape_t shape;
    logic [31:0] data;
    logic [31:0] height_after;
    watchdog_cycles = 60000;
    reset_both();
    read_capability(1'b0);
    irq_on = 1'b1;
    ready_mode = 1;
    read_shape("port_reset", shape);
    load_weights("port_reset");
    configure(shape);
    read_features("port_reset");
    start_feeding();
    stall_scale = strip_cycles_of(shape);
    start_layer("port_reset", shape);
    wait (outputs_taken >= shape.output_beats / 4);

    // A HEIGHT write is pending when the port is reset, and the host keeps
    // its request up until well after the reset. It must never be answered.
    wait (!reg_port_busy);
    reg_port_busy = 1'b1;
    @(posedge rclk);
    #0.1;
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = HEIGHT;
    reg_wdata = 32'h1234;
    @(posedge rclk);
    #1.1;
    rrst_n = 1'b0;
    #(8 * RCLK_PERIOD_NS);
    rrst_n = 1'b1;
    repeat (12) @(posedge rclk);
    #0.1;
    reg_req = 1'b0;
    reg_port_busy = 1'b0;
    if (stale_request_acked) fail("access pending at register-port reset was acknowledged");
    reg_read(HEIGHT, height_after);
    if (height_after !== shape.height && height_after !== 32'h1234) begin
      fail($sformatf("HEIGHT reads %h after a dropped write of 1234 over %h", height_after, shape.height));
    end
    reg_expect(STATUS, BUSY, "STATUS after register-port reset");

    // The shortest reset, low across one rclk edge, and a read in the first
    // cycle after it ends (the third rising edge after the pin rises)
    wait (outputs_taken >= shape.output_beats / 2);
    @(posedge rclk);
    #(RCLK_PERIOD_NS - 0.5);
    rrst_n = 1'b0;
    #1.0;
    rrst_n = 1'b1;
    repeat (3) @(posedge rclk);
    reg_access(1'b0, STATUS, '0, data, 200, 1'b1);
    if (!status_is(data, BUSY)) fail($sformatf("STATUS reads %h in the first cycle after a register-port reset", data));
    reg_expect(SCHEDULE, schedule_word(shape), "SCHEDULE after a register-port reset");
    wait_outputs();
    finish_layer();
    reg_expect(HEIGHT, height_after, "HEIGHT at the end");
  endtask

  // Register map, illegal shapes, START while BUSY, the interrupt
  task automatic illegal_start(int width, int height, int cin, int cexp, int cout, int residual);
    shape_t shape = '0;
    logic [31:0] status;
    shape.width = width;
    shape.height = height;
    shape.cin = cin;
    shape.cexp = cexp;
    shape.cout = cout;
    shape.residual = residual;
    configure(shape);
    reg_write(CONTROL, START);
    reg_read(STATUS, status);
    if (!status_is(status, CONFIG_ERROR)) begin
      fail($sformatf("shape %0d x %0d, %0d-%0d-%0d, residual %0d: STATUS reads %h, expected CONFIG_ERROR",
                     width, height, cin, cexp, cout, residual, status));
    end
    reg_write(STATUS, DONE);
    reg_expect(STATUS, CONFIG_ERROR, "CONFIG_ERROR after writing only the DONE bit");
    reg_write(STATUS, CONFIG_ERROR);
    reg_expect(STATUS, 0, "STATUS after clearing CONFIG_ERROR");
  endtask

  task automatic test_registers();
    logic [7:0] unlisted [12] = '{8'h24, 8'h28, 8'h40, 8'h80, 8'hFC, 8'h01, 8'h02, 8'h03, 8'h05, 8'h0D, 8'h0E, 8'h13};
    shape_t shape;
    shape_t next_shape;
    shape_t illegal_shape;
    logic [31:0] data;
    int taken_before;
    watchdog_cycles = 60000;
    reset_both();
    read_capability(1'b0);

    // Reset values, unlisted addresses, field widths, read-only registers
    expect_cleared_registers("after reset");
    for (int i = 0; i < 12; i++) begin
      reg_write(unlisted[i], 32'hFFFF_FFFF);
      reg_expect(unlisted[i], 0, "unlisted address");
    end
    expect_cleared_registers("after writes to unlisted addresses");
    reg_write(WIDTH, 32'hFFFF_FFFF);
    reg_expect(WIDTH, 32'h0000_00FF, "WIDTH field");
    reg_write(HEIGHT, 32'hFFFF_FFFF);
    reg_expect(HEIGHT, 32'h0000_FFFF, "HEIGHT field");
    reg_write(CHANNELS, 32'hFFFF_FFFF);
    reg_expect(CHANNELS, 32'h00FF_FFFF, "CHANNELS fields");
    reg_write(MODE, 32'hFFFF_FFFF);
    reg_expect(MODE, 32'h0000_0001, "MODE field");
    reg_write(CONTROL, 32'hFFFF_FFFE);
    reg_expect(CONTROL, IRQ_ENABLE, "CONTROL fields");
    reg_write(CONTROL, 0);
    reg_expect(CONTROL, 0, "CONTROL cleared");
    reg_write(CAPABILITY, 32'h0);
    reg_read(CAPABILITY, data);
    if (data[7:0] != columns[7:0] || data[31:8] !== capability_high()) fail("CAPABILITY changed by a write");
    reg_write(SCHEDULE, 32'hFFFF_FFFF);
    reg_expect(SCHEDULE, 0, "SCHEDULE is read-only");
    reg_write(PIXELS_OUT, 32'hFFFF_FFFF);
    reg_expect(PIXELS_OUT, 0, "PIXELS_OUT is read-only");
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_expect(STATUS, 0, "STATUS with nothing set");

    // Illegal shapes
    illegal_start(0, 4, 8, 8, 8, 0);
    illegal_start(129, 4, 8, 8, 8, 0);
    illegal_start(255, 4, 8, 8, 8, 0);
    illegal_start(8, 0, 8, 8, 8, 0);
    illegal_start(8, 4, 0, 8, 8, 0);
    illegal_start(8, 4, 12, 8, 8, 0);
    illegal_start(8, 4, 40, 8, 8, 0);
    illegal_start(8, 4, 33, 8, 8, 0);
    illegal_start(8, 4, 8, 0, 8, 0);
    illegal_start(8, 4, 8, 129, 8, 0);
    illegal_start(8, 4, 8, 255, 8, 0);
    illegal_start(8, 4, 8, 8, 0, 0);
    illegal_start(8, 4, 8, 8, 20, 0);
    illegal_start(8, 4, 8, 8, 64, 0);
    illegal_start(8, 4, 16, 8, 8, 1);
    illegal_start(8, 4, 24, 8, 32, 1);
    reg_expect(SCHEDULE, 0, "SCHEDULE after refused starts");

    // CONFIG_ERROR is left set here: a start clears neither it nor DONE.
    illegal_shape = '0;
    illegal_shape.width = 8;
    illegal_shape.height = 2;
    illegal_shape.cin = 16;
    illegal_shape.cexp = 8;
    illegal_shape.cout = 12;
    configure(illegal_shape);
    reg_write(CONTROL, START);

    // A layer with the interrupt off; the shape registers change under it.
    irq_on = 1'b0;
    ready_mode = 1;
    read_shape("regs_a", shape);
    read_shape("regs_b", next_shape);
    load_weights("regs_a");
    configure(shape);
    read_features("regs_a");
    start_feeding();
    start_layer("regs_a", shape);
    reg_expect(STATUS, BUSY | CONFIG_ERROR, "a start keeps CONFIG_ERROR");
    reg_write(STATUS, CONFIG_ERROR);
    reg_expect(STATUS, BUSY, "STATUS while running");
    reg_expect(SCHEDULE, schedule_word(shape), "SCHEDULE while running");
    illegal_shape = next_shape;
    illegal_shape.width = 0;
    configure(illegal_shape);
    reg_write(CONTROL, START);
    reg_expect(STATUS, BUSY, "START while BUSY with an illegal shape");
    configure(next_shape);
    reg_write(CONTROL, START);
    reg_expect(STATUS, BUSY, "START while BUSY");
    reg_expect(SCHEDULE, schedule_word(shape), "SCHEDULE after START while BUSY");
    for (int poll = 0; poll < 4 && outputs_left > 0; poll++) begin
      repeat (300) @(posedge clk);
      taken_before = outputs_taken / (shape.cout / 8);
      reg_read(PIXELS_OUT, data);
      if (int'(data) < taken_before || int'(data) > outputs_taken / (shape.cout / 8)) begin
        fail($sformatf("PIXELS_OUT reads %0d, pixels sent were %0d at the request and %0d at the answer",
                       data, taken_before, outputs_taken / (shape.cout / 8)));
      end
    end
    wait_outputs();
    repeat (10) @(posedge clk);
    reg_expect(STATUS, DONE, "STATUS after the layer");
    reg_expect(PIXELS_OUT, shape.width * shape.height, "PIXELS_OUT after the layer");
    repeat (30) @(posedge clk);
    if (irq_done) fail("irq_done high with IRQ_ENABLE clear");

    // The interrupt follows DONE and IRQ_ENABLE.
    reg_write(CONTROL, IRQ_ENABLE);
    repeat (8) @(posedge clk);
    if (!irq_done) fail("irq_done low after IRQ_ENABLE was set with DONE set");
    reg_write(CONTROL, 0);
    repeat (8) @(posedge clk);
    if (irq_done) fail("irq_done high after IRQ_ENABLE was cleared");
    reg_write(CONTROL, IRQ_ENABLE);
    reg_write(STATUS, CONFIG_ERROR);
    reg_expect(STATUS, DONE, "DONE after writing the CONFIG_ERROR bit");
    reg_write(STATUS, 0);
    reg_expect(STATUS, DONE, "DONE after writing zero");
    if (!irq_done) fail("irq_done low with DONE and IRQ_ENABLE set");
    reg_write(STATUS, DONE);
    repeat (8) @(posedge clk);
    if (irq_done) fail("irq_done high after DONE was cleared");
    reg_expect(STATUS, 0, "STATUS after clearing DONE");
    layer_state = IDLE;

    // The next START takes the shape written while the last layer ran.
    reg_expect(WIDTH, next_shape.width, "WIDTH written while BUSY");
    reg_expect(CHANNELS, channels_word(next_shape), "CHANNELS written while BUSY");
    irq_on = 1'b1;
    load_weights("regs_b");
    read_features("regs_b");
    start_feeding();
    start_layer("regs_b", next_shape);
    wait_outputs();
    repeat (10) @(posedge clk);
    reg_expect(STATUS, DONE, "STATUS after the layer");
    if (!irq_done) fail("irq_done low with DONE and IRQ_ENABLE set");

    // The same layer again with DONE still set; the START write also clears IRQ_ENABLE.
    irq_on = 1'b0;
    read_features("regs_b");
    start_feeding();
    start_layer("regs_b", next_shape);
    reg_expect(STATUS, BUSY | DONE, "a start keeps DONE");
    if (irq_done) fail("irq_done high after a START written with IRQ_ENABLE clear");
    wait_outputs();
    finish_layer();
  endtask

  // Shapes at and past the limits of each field. The model's verdict decides:
  // an illegal shape must be refused at START with CONFIG_ERROR and leave
  // everything else as it was, while the next layer's beats are offered, and
  // a legal one must run, with the model's schedule and outputs.
  localparam int MAX_BOUND_SHAPES = 64;
  localparam int BOUND_FIELDS = 11;

  logic [31:0] bound_words [0:BOUND_FIELDS * MAX_BOUND_SHAPES];
  logic [63:0] bound_features [0:MAX_BEATS - 1];
  logic [63:0] bound_outputs [0:MAX_BEATS - 1];

  task automatic test_bounds();
    shape_t base;
    shape_t shape;
    shape_t offered;
    logic [31:0] model_schedule;
    logic [31:0] schedule_before;
    logic [31:0] pixels_before;
    int shapes;
    int entry;
    int feature_base = 0;
    int output_base = 0;
    int offered_base = 0;
    int legal_count = 0;
    int refused_count = 0;
    watchdog_cycles = 150000;
    reset_both();
    read_capability(1'b0);
    irq_on = 1'b1;
    read_shape("bounds", base);
    load_weights("bounds");
    for (int i = 0; i < BOUND_FIELDS * MAX_BOUND_SHAPES + 1; i++) bound_words[i] = '0;
    $readmemh(case_file("bounds", "shapes.hex"), bound_words);
    $readmemh(case_file("bounds", "feat.hex"), bound_features, 0, base.feature_beats - 1);
    $readmemh(case_file("bounds", "out.hex"), bound_outputs, 0, base.output_beats - 1);
    shapes = int'(bound_words[0]);
    if (shapes < 1 || shapes > MAX_BOUND_SHAPES) begin
      fail($sformatf("case bounds: %0d shapes in shapes.hex", shapes));
      end_run();
    end

    for (int i = 0; i < shapes; i++) begin
      entry = 1 + BOUND_FIELDS * i;
      shape = '0;
      shape.width = int'(bound_words[entry]);
      shape.height = int'(bound_words[entry + 1]);
      shape.cin = int'(bound_words[entry + 2]);
      shape.cexp = int'(bound_words[entry + 3]);
      shape.cout = int'(bound_words[entry + 4]);
      shape.residual = int'(bound_words[entry + 5]);
      model_schedule = columns == 5 ? {16'h0000, bound_words[entry + 10][7:0], bound_words[entry + 9][7:0]}
                                    : {16'h0000, bound_words[entry + 8][7:0], bound_words[entry + 7][7:0]};

      // The beats of the next legal shape are offered from here on.
      if (!feeding) begin
        offered_base = feature_base;
        for (int j = i; j < shapes; j++) begin
          if (bound_words[1 + BOUND_FIELDS * j + 6] != 0) begin
            offered = '0;
            offered.width = int'(bound_words[1 + BOUND_FIELDS * j]);
            offered.height = int'(bound_words[1 + BOUND_FIELDS * j + 1]);
            offered.cin = int'(bound_words[1 + BOUND_FIELDS * j + 2]);
            feature_count = offered.width * offered.height * offered.cin / 8;
            for (int k = 0; k < feature_count; k++) feature_beats[k] = bound_features[offered_base + k];
            start_feeding();
            break;
          end
        end
      end

      reg_read(SCHEDULE, schedule_before);
      reg_read(PIXELS_OUT, pixels_before);
      configure(shape);
      if (bound_words[entry + 6] == 0) begin
        reg_write(CONTROL, START | IRQ_ENABLE);
        repeat (20) @(posedge clk);
        reg_expect(STATUS, CONFIG_ERROR, $sformatf("START with shape %0d x %0d, %0d-%0d-%0d, residual %0d",
                                                   shape.width, shape.height, shape.cin, shape.cexp, shape.cout,
                                                   shape.residual));
        reg_expect(SCHEDULE, schedule_before, "SCHEDULE after a refused start");
        reg_expect(PIXELS_OUT, pixels_before, "PIXELS_OUT after a refused start");
        reg_expect(WIDTH, shape.width & 'hFF, "WIDTH after a refused start");
        reg_expect(HEIGHT, shape.height & 'hFFFF, "HEIGHT after a refused start");
        reg_expect(CHANNELS, channels_word(shape), "CHANNELS after a refused start");
        if (base_release && irq_done) fail("irq_done high after a refused start");
        if (!base_release && !irq_done) fail("irq_done low after a start refused with IRQ_ENABLE set");
        reg_write(STATUS, CONFIG_ERROR);
        repeat (8) @(posedge clk);
        if (irq_done) fail("irq_done high after CONFIG_ERROR was cleared");
        refused_count++;
        continue;
      end

      shape.feature_beats = shape.width * shape.height * shape.cin / 8;
      shape.output_beats = shape.width * shape.height * shape.cout / 8;
      if (model_schedule != schedule_word(shape)) begin
        fail($sformatf("shape %0d-%0d-%0d: the model's schedule is %h, the bench's %h", shape.cin, shape.cexp,
                       shape.cout, model_schedule, schedule_word(shape)));
      end
      if (offered_base != feature_base) fail("case bounds: features offered out of order");
      for (int k = 0; k < shape.output_beats; k++) expected_beats[k] = bound_outputs[output_base + k];
      checked_shape = shape;
      checked_name = $sformatf("bounds %0d (%0d x %0d, %0d-%0d-%0d, residual %0d)", i, shape.width, shape.height,
                               shape.cin, shape.cexp, shape.cout, shape.residual);
      ready_mode = legal_count % 2;
      stall_scale = strip_cycles_of(shape);
      start_checked_layer(shape);
      wait_outputs();
      finish_layer();
      wait (!feeding);
      feature_base += shape.feature_beats;
      output_base += shape.output_beats;
      legal_count++;
    end

    if (feature_base != base.feature_beats || output_base != base.output_beats) begin
      fail($sformatf("case bounds: %0d of %0d feature and %0d of %0d output beats used", feature_base,
                     base.feature_beats, output_base, base.output_beats));
    end
    $display("bounds: %0d shapes refused, %0d run", refused_count, legal_count);
  endtask

  // A weight load offered while a layer runs waits for the end of the layer,
  // and the next layer uses the new weights.
  task automatic test_wload_busy();
    shape_t shape;
    watchdog_cycles = 60000;
    reset_both();
    read_capability(1'b0);
    irq_on = 1'b1;
    ready_mode = 1;
    read_shape("busy_a", shape);
    load_weights("busy_a");
    configure(shape);
    read_features("busy_a");
    start_feeding();
    start_layer("busy_a", shape);
    read_weights("busy_b");
    load_gap_mode = 1;
    start_loading();
    wait_outputs();
    finish_layer();
    wait (!loading && !feeding);
    run_layer("busy_b", 1'b0);
  endtask

  // Release 1.1 in the register block: the interrupt on CONFIG_ERROR, the
  // OUTPUT_STALLED bit and its collisions, checked against the base's rules
  // with +release=base. Each sweep holds the last beat of a layer and moves
  // its release across a write; irq_done shows the edge of the write, and the
  // model gives STATUS for that edge (tests/cases/status).
  localparam int SWEEP_STEPS = 24;
  localparam real SWEEP_FIRST_NS = 3.0;
  localparam real SWEEP_STEP_NS = 0.25;
  localparam int SWEEP_CLEAR = 0;
  localparam int SWEEP_START = 1;
  localparam int MAX_SWEEP_ENTRIES = 64;
  localparam logic [7:0] NO_EDGE = 8'h80;
  localparam int NO_OFFSET = -100;

  logic [47:0] sweep_words [0:MAX_SWEEP_ENTRIES];
  int sweep_entries = 0;
  longint watched_request_cycle = 0;

  // +stall_set_offset=N makes the bench expect OUTPUT_STALLED N edges later
  // than the model does, so that the edge check can be seen to fail.
  int stall_set_offset = 0;

  // The write edge of the model's step whose irq_done edges match the ones seen
  function automatic int sweep_offset(int scenario, logic [7:0] fall, logic [7:0] rise);
    for (int i = 1; i <= sweep_entries; i++) begin
      if (sweep_words[i][47:40] == scenario && sweep_words[i][39:32] == (base_release ? 0 : 1)
          && sweep_words[i][23:16] == fall && sweep_words[i][15:8] == rise) begin
        return int'($signed(sweep_words[i][31:24]));
      end
    end
    return NO_OFFSET;
  endfunction

  function automatic int sweep_status(int scenario, int offset);
    for (int i = 1; i <= sweep_entries; i++) begin
      if (sweep_words[i][47:40] == scenario && sweep_words[i][39:32] == (base_release ? 0 : 1)
          && $signed(sweep_words[i][31:24]) == offset) begin
        return int'(sweep_words[i][7:0]);
      end
    end
    return -1;
  endfunction

  // A write with irq_done watched until 8 cycles after it
  task automatic write_watched(logic [7:0] address, logic [31:0] data);
    irq_fall_cycle = -1;
    irq_rise_cycle = -1;
    irq_changes = 0;
    ack_cycle = -1;
    done_watch = 1'b1;
    reg_write(address, data);
    watched_request_cycle = reg_request_cycle;
    repeat (8) @(posedge clk);
    done_watch = 1'b0;
  endtask

  // irq_done after write_watched: 1 rises once, -1 falls once, 0 holds. A
  // change comes at the edge after the one at which the write is performed.
  task automatic expect_irq(string what, int change);
    longint seen = change > 0 ? irq_rise_cycle : irq_fall_cycle;
    if (change == 0 && irq_changes != 0) begin
      fail($sformatf("%s: irq_done changed %0d times, expected to hold", what, irq_changes));
    end else if (change != 0 && (irq_changes != 1 || seen < 0)) begin
      fail($sformatf("%s: irq_done changed %0d times, expected to %s once", what, irq_changes,
                     change > 0 ? "rise" : "fall"));
    end else if (change != 0 && (seen - 2 <= watched_request_cycle || seen - 2 >= ack_cycle)) begin
      fail($sformatf("%s: irq_done changed at %0d, outside the write (request %0d, acknowledge %0d)", what, seen,
                     watched_request_cycle, ack_cycle));
    end
  endtask

  // STATUS exactly; bit 3 stands for OUTPUT_STALLED in 1.1 and must read 0 in the base.
  task automatic expect_status(logic [31:0] expected, string what);
    logic [31:0] data;
    if (base_release) expected[3] = 1'b0;
    reg_read(STATUS, data);
    if (data !== expected) fail($sformatf("%s: STATUS reads %h, expected %h", what, data, expected));
  endtask

  // A refused START, from a width of 0, and the width put back
  task automatic refused_start(logic [31:0] control);
    reg_write(WIDTH, 0);
    write_watched(CONTROL, control);
    reg_write(WIDTH, checked_shape.width);
  endtask

  // The tiny layer, its single beat held until release_last_beat
  task automatic start_held_layer(shape_t shape);
    read_features("tiny");
    start_feeding();
    held_layer_taken = 0;
    release_last_beat = 1'b0;
    ready_mode = 4;
    start_layer("tiny", shape);
    wait (act_out_valid && outputs_left == 1);
    repeat (4) @(posedge clk);
  endtask

  // One step of a sweep. The write is requested at an rclk edge and the beat
  // released a given time after it. Gives the write's edge from the beat.
  task automatic sweep_step(int scenario, realtime release_ns, logic [7:0] address, logic [31:0] data,
                            output int offset);
    longint beat;
    logic [7:0] fall;
    logic [7:0] rise;
    logic [31:0] status;
    int expected;
    int stalled;
    irq_fall_cycle = -1;
    irq_rise_cycle = -1;
    irq_changes = 0;
    ack_cycle = -1;
    done_watch = 1'b1;
    fork
      begin
        reg_write(address, data);
        watched_request_cycle = reg_request_cycle;
      end
      begin
        @(posedge rclk);
        #(release_ns);
        release_last_beat = 1'b1;
      end
    join
    wait (outputs_left == 0);
    repeat (12) @(posedge clk);
    done_watch = 1'b0;
    release_last_beat = 1'b0;
    beat = last_beat_cycle;
    layer_state = IDLE;

    if (stall_last != beat - 1) fail($sformatf("last stall at cycle %0d, the held beat was taken at %0d", stall_last, beat));
    fall = irq_fall_cycle < 0 ? NO_EDGE : 8'(irq_fall_cycle - 1 - beat);
    rise = irq_rise_cycle < 0 ? NO_EDGE : 8'(irq_rise_cycle - 1 - beat);
    offset = sweep_offset(scenario, fall, rise);
    reg_read(STATUS, status);
    if (offset == NO_OFFSET) begin
      fail($sformatf("sweep %0d, release %0.2f ns: irq_done fell at %0d and rose at %0d from the beat, %s", scenario,
                     release_ns, $signed(fall), $signed(rise), "which no write edge gives in the model"));
      return;
    end
    if (beat + offset <= watched_request_cycle || beat + offset >= ack_cycle) begin
      fail($sformatf("write performed at cycle %0d, outside its access (request %0d, acknowledge %0d)", beat + offset,
                     watched_request_cycle, ack_cycle));
    end

    expected = sweep_status(scenario, offset);
    stalled = sweep_status(scenario, offset - stall_set_offset);
    if (expected >= 0 && stalled >= 0) expected[3] = stalled[3];
    if (expected < 0 || status !== 32'(expected)) begin
      fail($sformatf("sweep %0d, write %0d edges from the beat: STATUS reads %h, the model gives %h", scenario, offset,
                     status, expected));
    end
    $display("sweep %0d: release %0.2f ns, beat at cycle %0d, write at %0d, STATUS %h", scenario, release_ns, beat,
             offset, status);
  endtask

  task automatic test_status();
    shape_t shape;
    int offset;
    int seen [2][-4:5];
    bit done_set;
    watchdog_cycles = 120000;
    reset_both();
    read_capability(1'b0);
    for (int i = 0; i <= MAX_SWEEP_ENTRIES; i++) sweep_words[i] = '0;
    $readmemh(case_file("status", "sweep.hex"), sweep_words);
    sweep_entries = int'(sweep_words[0]);
    if (sweep_entries < 1 || sweep_entries > MAX_SWEEP_ENTRIES) begin
      fail($sformatf("case status: %0d entries in sweep.hex", sweep_entries));
      end_run();
    end
    void'($value$plusargs("stall_set_offset=%d", stall_set_offset));
    read_shape("tiny", shape);
    checked_shape = shape;
    load_weights("tiny");
    configure(shape);

    // A refused START, first with the interrupt off
    refused_start(START);
    expect_irq("START refused with IRQ_ENABLE clear", 0);
    expect_status(CONFIG_ERROR, "a refused START");
    write_watched(CONTROL, IRQ_ENABLE);
    expect_irq("IRQ_ENABLE set with CONFIG_ERROR set", base_release ? 0 : 1);
    write_watched(STATUS, CONFIG_ERROR);
    expect_irq("CONFIG_ERROR cleared", base_release ? 0 : -1);
    expect_status(0, "CONFIG_ERROR cleared");
    refused_start(START | IRQ_ENABLE);
    expect_irq("START refused with IRQ_ENABLE set", base_release ? 0 : 1);
    expect_status(CONFIG_ERROR, "BUSY after a refused START");

    // A layer runs with CONFIG_ERROR and the interrupt on; neither its START nor its end clears the error.
    error_left_set = 1'b1;
    irq_on = 1'b1;
    ready_mode = 0;
    read_features("tiny");
    start_feeding();
    start_layer("tiny", shape);
    expect_status(BUSY | CONFIG_ERROR, "a START keeps CONFIG_ERROR");
    if (irq_done === base_release) fail($sformatf("irq_done is %b in a layer started with CONFIG_ERROR set", irq_done));
    wait_outputs();
    repeat (10) @(posedge clk);
    layer_state = IDLE;
    expect_status(DONE | CONFIG_ERROR, "the layer ended with CONFIG_ERROR set");
    if (!irq_done) fail("irq_done low with DONE, CONFIG_ERROR and IRQ_ENABLE set");

    // Each bit clears alone, and irq_done holds while the other is set.
    write_watched(STATUS, CONFIG_ERROR);
    expect_irq("CONFIG_ERROR cleared with DONE set", 0);
    expect_status(DONE, "CONFIG_ERROR cleared with DONE set");
    refused_start(START | IRQ_ENABLE);
    expect_irq("START refused with DONE and IRQ_ENABLE set", 0);
    expect_status(DONE | CONFIG_ERROR, "a refused START with DONE set");
    write_watched(STATUS, DONE);
    expect_irq("DONE cleared with CONFIG_ERROR set", base_release ? -1 : 0);
    expect_status(CONFIG_ERROR, "DONE cleared with CONFIG_ERROR set");
    write_watched(STATUS, CONFIG_ERROR);
    expect_irq("CONFIG_ERROR cleared with DONE clear", base_release ? 0 : -1);
    expect_status(0, "both cleared");
    error_left_set = 1'b0;

    // No beat is offered, so act_out_ready held low is no stall.
    ready_mode = 5;
    repeat (64) @(posedge clk);
    expect_status(0, "act_out_ready low with no beat offered");

    // A held beat sets OUTPUT_STALLED. A clear of DONE, a refused START and the
    // next layer's START leave it; a clear of bit 3 alone clears it.
    start_held_layer(shape);
    release_last_beat = 1'b1;
    wait_outputs();
    repeat (10) @(posedge clk);
    release_last_beat = 1'b0;
    layer_state = IDLE;
    expect_status(DONE | OUTPUT_STALLED, "a layer whose beat was held");
    write_watched(STATUS, DONE);
    expect_irq("DONE cleared with OUTPUT_STALLED set", -1);
    expect_status(OUTPUT_STALLED, "DONE cleared with OUTPUT_STALLED set");
    refused_start(START);
    expect_status(CONFIG_ERROR | OUTPUT_STALLED, "a refused START with OUTPUT_STALLED set");
    reg_write(STATUS, CONFIG_ERROR);
    ready_mode = 0;
    read_features("tiny");
    start_feeding();
    start_layer("tiny", shape);
    expect_status(BUSY | OUTPUT_STALLED, "a START keeps OUTPUT_STALLED");
    wait_outputs();
    repeat (10) @(posedge clk);
    layer_state = IDLE;
    write_watched(STATUS, OUTPUT_STALLED);
    expect_irq("OUTPUT_STALLED cleared with DONE set", 0);
    expect_status(DONE, "OUTPUT_STALLED cleared alone");
    done_left_set = 1'b1;

    // Sweep of a clear of DONE, CONFIG_ERROR and OUTPUT_STALLED, with all three set, across the held beat
    foreach (seen[i, j]) seen[i][j] = 0;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      if (!done_left_set) begin
        layer_leaving_done("tiny", shape);
        done_left_set = 1'b1;
      end
      refused_start(START | IRQ_ENABLE);
      reg_write(STATUS, OUTPUT_STALLED);
      expect_status(DONE | CONFIG_ERROR, "before a step of the clear sweep");
      error_left_set = 1'b1;
      start_held_layer(shape);
      sweep_step(SWEEP_CLEAR, SWEEP_FIRST_NS + SWEEP_STEP_NS * step, STATUS, DONE | CONFIG_ERROR | OUTPUT_STALLED,
                 offset);
      error_left_set = 1'b0;
      if (offset != NO_OFFSET) begin
        if (offset >= -4 && offset <= 5) seen[SWEEP_CLEAR][offset]++;
        done_set = offset <= 1;
        if (irq_done !== done_set) fail($sformatf("irq_done is %b after the clear sweep step, DONE %b", irq_done, done_set));
      end
      done_left_set = offset != NO_OFFSET ? done_set : irq_done;
      reg_write(STATUS, OUTPUT_STALLED);
    end

    // Sweep of a START over a refused shape, with DONE set, across the held beat
    if (!done_left_set) begin
      layer_leaving_done("tiny", shape);
      done_left_set = 1'b1;
    end
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      start_held_layer(shape);
      reg_write(WIDTH, 0);
      sweep_step(SWEEP_START, SWEEP_FIRST_NS + SWEEP_STEP_NS * step, CONTROL, START, offset);
      if (offset >= -4 && offset <= 5) seen[SWEEP_START][offset]++;
      if (irq_done) fail("irq_done high after a START written with IRQ_ENABLE clear");
      reg_write(STATUS, CONFIG_ERROR | OUTPUT_STALLED);
      reg_write(WIDTH, shape.width);
    end

    // The edges that decide: the stall's last edge against the clear of bit 3
    // and DONE's edge against the clear, and the end of BUSY against START.
    if (seen[SWEEP_CLEAR][0] == 0 || seen[SWEEP_CLEAR][1] == 0 || seen[SWEEP_CLEAR][2] == 0) begin
      fail($sformatf("the clear sweep met the write %0d, %0d and %0d times at 0, 1 and 2 edges from the beat",
                     seen[SWEEP_CLEAR][0], seen[SWEEP_CLEAR][1], seen[SWEEP_CLEAR][2]));
    end
    if (seen[SWEEP_START][1] == 0 || seen[SWEEP_START][2] == 0) begin
      fail($sformatf("the START sweep met the write %0d and %0d times at 1 and 2 edges from the beat",
                     seen[SWEEP_START][1], seen[SWEEP_START][2]));
    end

    // A core reset in a stall clears CONFIG_ERROR, OUTPUT_STALLED and the
    // interrupt. The stall goes on until the reset takes effect.
    refused_start(START | IRQ_ENABLE);
    error_left_set = 1'b1;
    start_held_layer(shape);
    expect_status(BUSY | DONE | CONFIG_ERROR | OUTPUT_STALLED, "a stall with every bit set");
    if (!irq_done) fail("irq_done low before a core reset");
    core_reset_begin();
    repeat (8) @(posedge clk);
    core_reset_end();
    done_left_set = 1'b0;
    error_left_set = 1'b0;
    expect_cleared_registers("after a core reset in a stall");
    if (irq_done) fail("irq_done high after a core reset");
    read_capability(1'b0);
  endtask

  // Layers of one strip a row and one group, with five rows or more, at full
  // rate. A group slot is then a whole output row. one_strip_e has one group
  // only at C = 5.
  task automatic test_one_strip();
    string names [5] = '{"one_strip_a", "one_strip_b", "one_strip_c", "one_strip_d", "one_strip_e"};
    shape_t shape;
    irq_on = 1'b1;
    feature_gap_mode = 0;
    for (int i = 0; i < 5; i++) begin
      read_shape(names[i], shape);
      watchdog_step = $sformatf("one_strip: %0d x %0d, %0d-%0d-%0d, G %0d", shape.width, shape.height, shape.cin,
                                shape.cexp, shape.cout, groups_of(shape));
      run_layer(names[i]);
    end
  endtask

  // Residual layers of five rows or more in which the residual reads of a
  // row end before the last window fill over it, so that the fill frees the
  // row slot. residual_ahead_a has a second strip of one pixel.
  // residual_ahead_b is two pixels wide, so the residual buffer takes a whole
  // row while the project lane still works on the row before.
  task automatic test_residual_ahead();
    string names [2] = '{"residual_ahead_a", "residual_ahead_b"};
    shape_t shape;
    irq_on = 1'b1;
    feature_gap_mode = 0;
    ready_mode = 0;
    for (int i = 0; i < 2; i++) begin
      read_shape(names[i], shape);
      watchdog_step = $sformatf("residual_ahead: %0d x %0d, %0d-%0d-%0d with residual", shape.width, shape.height,
                                shape.cin, shape.cexp, shape.cout);
      run_layer(names[i]);
    end
  endtask

  // Chains of layers from tests/cases/restart_*, each started a swept number
  // of cycles after the layer before has ended. The START writes 0x3 with
  // DONE set and IRQ_ENABLE clear, so the rise of irq_done shows the edge at
  // which it was performed. With feed_late the layer's features are offered
  // 20 cycles after its START, otherwise from the end of the layer before.
  localparam int MAX_CHAIN_LAYERS = 32;
  localparam int CHAIN_FIELDS = 11;
  localparam int RESTART_FIRST = 10;
  localparam int RESTART_LAST = 160;
  localparam int FEED_DELAY = 20;

  // Mean cycles from the call of a write to the edge at which it is performed
  localparam int WRITE_LEAD = 13;

  logic [31:0] chain_words [0:CHAIN_FIELDS * MAX_CHAIN_LAYERS];
  logic [139:0] chain_late [0:MAX_WORDS - 1];
  logic [63:0] chain_features [0:MAX_BEATS - 1];
  logic [63:0] chain_outputs [0:MAX_BEATS - 1];

  function automatic shape_t chain_shape(int index);
    int entry = 1 + CHAIN_FIELDS * index;
    shape_t shape = '0;
    shape.width = int'(chain_words[entry]);
    shape.height = int'(chain_words[entry + 1]);
    shape.cin = int'(chain_words[entry + 2]);
    shape.cexp = int'(chain_words[entry + 3]);
    shape.cout = int'(chain_words[entry + 4]);
    shape.residual = int'(chain_words[entry + 5]);
    shape.feature_beats = shape.width * shape.height * shape.cin / 8;
    shape.output_beats = shape.width * shape.height * shape.cout / 8;
    return shape;
  endfunction

  // Writes the shape registers that differ from the running layer's
  task automatic configure_changes(shape_t running, shape_t next);
    if (next.width != running.width) reg_write(WIDTH, next.width);
    if (next.height != running.height) reg_write(HEIGHT, next.height);
    if (channels_word(next) != channels_word(running)) reg_write(CHANNELS, channels_word(next));
    if (next.residual != running.residual) reg_write(MODE, next.residual);
  endtask

  task automatic test_restart(string name, bit feed_late);
    shape_t base;
    shape_t shape;
    logic [31:0] model_schedule;
    int layers;
    int entry;
    int late_count = 0;
    int late_next = 0;
    int feature_base = 0;
    int output_base = 0;
    int target = 0;
    int offset = 0;
    int earliest = 1 << 30;
    int latest = -1;
    longint ended = 0;
    string started;
    read_shape(name, base);
    load_weights(name);
    for (int i = 0; i < CHAIN_FIELDS * MAX_CHAIN_LAYERS + 1; i++) chain_words[i] = '0;
    $readmemh(case_file(name, "chain.hex"), chain_words);
    $readmemh(case_file(name, "feat.hex"), chain_features, 0, base.feature_beats - 1);
    $readmemh(case_file(name, "out.hex"), chain_outputs, 0, base.output_beats - 1);
    layers = int'(chain_words[0]);
    if (layers < 3 || layers > MAX_CHAIN_LAYERS) begin
      fail($sformatf("case %s: %0d layers in chain.hex", name, layers));
      end_run();
    end
    for (int i = 0; i < layers; i++) late_count += int'(chain_words[7 + CHAIN_FIELDS * i]);
    if (late_count > 0) $readmemh(case_file(name, "late.hex"), chain_late, 0, late_count - 1);

    feature_gap_mode = 0;
    ready_mode = 0;
    done_left_set = 1'b1;
    shape = chain_shape(0);
    configure(shape);
    for (int i = 0; i < layers; i++) begin
      entry = 1 + CHAIN_FIELDS * i;
      shape = chain_shape(i);
      model_schedule = columns == 5 ? {16'h0000, chain_words[entry + 10][7:0], chain_words[entry + 9][7:0]}
                                    : {16'h0000, chain_words[entry + 8][7:0], chain_words[entry + 7][7:0]};
      if (model_schedule != schedule_word(shape)) begin
        fail($sformatf("case %s layer %0d: the model's schedule is %h, the bench's %h", name, i, model_schedule,
                       schedule_word(shape)));
      end
      wait (!feeding);
      for (int k = 0; k < shape.feature_beats; k++) feature_beats[k] = chain_features[feature_base + k];
      feature_count = shape.feature_beats;
      if (!feed_late || i == 0) start_feeding();

      // Expand parameters of the next layer, written between DONE and START
      late_count = int'(chain_words[entry + 6]);
      if (late_count > 0) begin
        for (int k = 0; k < late_count; k++) load_words[k] = chain_late[late_next + k];
        load_count = late_count;
        late_next += late_count;
        start_loading();
        wait (!loading);
      end

      if (i > 0) begin
        target = RESTART_FIRST + (RESTART_LAST - RESTART_FIRST) * (i - 1) / (layers - 2);
        while (cycle + WRITE_LEAD < ended + 1 + target) @(posedge clk);
      end
      for (int k = 0; k < shape.output_beats; k++) expected_beats[k] = chain_outputs[output_base + k];
      watchdog_step = i == 0 ? $sformatf("restart: first layer of %s", name)
                             : $sformatf("restart: layer %0d of %s, START aimed %0d cycles after DONE", i, name, target);
      irq_on = 1'b1;
      irq_rise_cycle = -1;
      irq_changes = 0;
      done_watch = 1'b1;
      fork
        begin
          checked_shape = shape;
          checked_name = $sformatf("%s %0d (%0d x %0d, %0d-%0d-%0d)", name, i, shape.width, shape.height, shape.cin,
                                   shape.cexp, shape.cout);
          start_checked_layer(shape);
        end
        if (feed_late && i > 0) begin
          for (int waited = 0; waited < 400 && !irq_done; waited++) @(posedge clk);
          repeat (FEED_DELAY - 2) @(posedge clk);
          start_feeding();
        end
      join
      done_watch = 1'b0;

      // The rise of irq_done is seen two edges after the START's edge, and
      // DONE sets one edge after the last beat.
      started = "first in its chain";
      if (i > 0) begin
        if (irq_rise_cycle < 0) begin
          fail($sformatf("layer %s: no rise of irq_done from its START with DONE set", checked_name));
          started = "at an unknown edge";
        end else begin
          offset = int'(irq_rise_cycle - 2 - (ended + 1));
          if (offset < earliest) earliest = offset;
          if (offset > latest) latest = offset;
          started = $sformatf("started %0d cycles after DONE", offset);
        end
        $display("restart %s: layer %0d %s", name, i, started);
      end
      watchdog_step = $sformatf("restart: layer %0d of %s, %s", i, name, started);
      reg_write(CONTROL, 0);
      irq_on = 1'b0;
      if (i + 1 < layers) configure_changes(shape, chain_shape(i + 1));
      reg_expect(SCHEDULE, schedule_word(shape), $sformatf("layer %s, %s", checked_name, started));
      wait_outputs();
      ended = last_beat_cycle;
      feature_base += shape.feature_beats;
      output_base += shape.output_beats;
    end
    finish_layer();
    done_left_set = 1'b0;

    if (feature_base != base.feature_beats || output_base != base.output_beats) begin
      fail($sformatf("case %s: %0d of %0d feature and %0d of %0d output beats used", name, feature_base,
                     base.feature_beats, output_base, base.output_beats));
    end
    if (earliest > RESTART_FIRST + 30 || latest < RESTART_LAST - 10) begin
      fail($sformatf("case %s: the STARTs met %0d to %0d cycles after DONE, not %0d to %0d", name, earliest, latest,
                     RESTART_FIRST, RESTART_LAST));
    end
  endtask

  //--------------------------------------------------------------------------

  int seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ seed;
    for (int i = 0; i < MAX_PIXELS; i++) pixel_first_cycle[i] = 0;
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "shapes": test_shapes();
      "feed": test_feed();
      "core_reset": test_core_reset();
      "short_reset": test_short_reset();
      "port_reset": test_port_reset();
      "registers": test_registers();
      "wload_busy": test_wload_busy();
      "done_clear": test_done_clear();
      "bounds": test_bounds();
      "status": test_status();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
