// Requantize lane: bias, scale, round, saturate and, on the expand side, the activation
//
// One value enters a cycle with its channel's parameter word, which the
// parameter memory delivers in the same cycle, and leaves as INT8 after four
// stages, or six with the activation. The scale multiply is split into two
// byte-wide partial products and their sum. Rounding is half up: the shifted
// value keeps one fraction bit, adds one and drops it.

module fmb_requant #(
  parameter bit ACTIVATION = 1'b1,
  parameter int TAG_BITS = 1
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                in_valid,
  input  logic [23:0]         in_value,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [63:0]         parameters,

  output logic                out_valid,
  output logic [7:0]          out_value,
  output logic [TAG_BITS-1:0] out_tag
);

  localparam int STAGES = ACTIVATION ? 6 : 4;

  logic [STAGES:0]               stage_valid;
  logic [TAG_BITS-1:0]           stage_tag [STAGES+1];
  logic                          lane_clk;

  // Stage 0: value and parameters
  logic signed [23:0]            value_0;
  logic signed [23:0]            bias_0;
  logic [15:0]                   mult_0;
  logic [5:0]                    shift_0;

  // Stage 1: bias
  logic signed [24:0]            biased_1;
  logic [15:0]                   mult_1;
  logic [5:0]                    shift_1;

  // Stage 2: partial products of the scale
  logic signed [32:0]            low_2;
  logic signed [32:0]            high_2;
  logic [5:0]                    shift_2;

  // Stage 3: scaled value
  logic signed [40:0]            scaled_3;
  logic [5:0]                    shift_3;

  // Stage 4: rounded and saturated
  logic signed [41:0]            shifted;
  logic [7:0]                    rounded;
  logic signed [7:0]             saturated_4;

  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[STAGES-1:0], in_valid};
  end

  fmb_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (rst || in_valid || |stage_valid[STAGES-1:0]),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    stage_tag[0] <= in_tag;
    for (int stage = 1; stage <= STAGES; stage++)
      stage_tag[stage] <= stage_tag[stage - 1];
  end

  always_ff @(posedge lane_clk) begin
    value_0   <= in_value;
    bias_0    <= parameters[23:0];
    mult_0    <= parameters[39:24];
    shift_0   <= parameters[45:40];

    biased_1  <= 25'(value_0) + 25'(bias_0);
    mult_1    <= mult_0;
    shift_1   <= shift_0;

    low_2     <= biased_1 * $signed({1'b0, mult_1[7:0]});
    high_2    <= biased_1 * $signed({1'b0, mult_1[15:8]});
    shift_2   <= shift_1;

    scaled_3  <= 41'(low_2) + (41'(high_2) <<< 8);
    shift_3   <= shift_2;

    saturated_4 <= shifted >= 42'sd255 ? 8'sd127 : shifted < -42'sd257 ? -8'sd128 : rounded[7:0];
  end

  // (m + 2^(shift - 1)) >> shift is (m >> (shift - 1) + 1) >> 1, and
  // m << 1 >> shift covers shift = 0 as well. Only the bottom bits matter
  // once the range checks have passed.
  assign shifted = $signed({scaled_3, 1'b0}) >>> shift_3;
  assign rounded = 8'((shifted[9:0] + 10'd1) >> 1);

  if (ACTIVATION) begin : gen_activation
    // Stage 5: clamped ReLU, the hard-swish clamp t and q x act_mul
    logic signed [7:0]  quantized_5;
    logic signed [7:0]  relu_5;
    logic [7:0]         clamp_5;
    logic signed [16:0] scaled_5;
    logic [1:0]         act_5;
    logic signed [8:0]  lifted;

    // Stage 6: hard-swish and the choice of activation
    logic signed [25:0] swish;

    // Activation fields ride beside stages 0 to 4
    logic [4:0][1:0]    act_stage;
    logic [4:0][7:0]    act_max_stage;
    logic [4:0][7:0]    act_mul_stage;
    logic [1:0]         act_4;
    logic [7:0]         act_max_4;
    logic [7:0]         act_mul_4;

    always_ff @(posedge lane_clk) begin
      act_stage     <= {act_stage[3:0], parameters[47:46]};
      act_max_stage <= {act_max_stage[3:0], parameters[55:48]};
      act_mul_stage <= {act_mul_stage[3:0], parameters[63:56]};
    end

    assign act_4     = act_stage[4];
    assign act_max_4 = act_max_stage[4];
    assign act_mul_4 = act_mul_stage[4];

    assign lifted = 9'(saturated_4) + 9'({1'b0, act_max_4[7:1]});

    always_ff @(posedge lane_clk) begin
      quantized_5 <= saturated_4;
      if (saturated_4 < 0)
        relu_5 <= '0;
      else if ({1'b0, saturated_4} > $signed({1'b0, act_max_4}))
        relu_5 <= act_max_4;
      else
        relu_5 <= saturated_4;
      if (lifted < 0)
        clamp_5 <= '0;
      else if (lifted > $signed({1'b0, act_max_4}))
        clamp_5 <= act_max_4;
      else
        clamp_5 <= lifted[7:0];
      scaled_5 <= saturated_4 * $signed({1'b0, act_mul_4});
      act_5    <= act_4;
    end

    assign swish = scaled_5 * $signed({1'b0, clamp_5}) + 26'sd2048;

    always_ff @(posedge lane_clk) begin
      case (act_5)
        2'd1:    out_value <= relu_5;
        2'd2:    out_value <= swish >= 26'sd524288 ? 8'sd127 : swish < -26'sd524288 ? -8'sd128 : swish[19:12];
        default: out_value <= quantized_5;
      endcase
    end
  end else begin : gen_plain
    assign out_value = saturated_4;
  end

  assign out_valid = stage_valid[STAGES];
  assign out_tag   = stage_tag[STAGES];

endmodule
