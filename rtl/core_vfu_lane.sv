// Vector lane

module core_vfu_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               enable,

  // Pass settings
  input  logic [4:0]         shift,
  input  logic [1:0]         activation,

  // Pipeline control, shared by the lanes
  input  logic               interpolate_issue,
  input  logic               interpolate_tree,
  input  logic               clamp_load,
  input  logic               result_valid,

  // Element operands at issue
  input  logic signed [17:0] input_value,
  input  logic signed [15:0] scale,
  input  logic signed [15:0] bias,

  // INT8 result, valid eight cycles after issue
  output logic [7:0]         result
);

  import huasco_pkg::*;

  logic lane_clk;

  logic signed [17:0] multiplicand;
  logic signed [15:0] multiplier;
  logic signed [15:0] addend;
  logic [4:0]         addend_shift;
  logic signed [47:0] product;

  logic signed [47:0] shifted;
  logic               shifted_fits;
  logic signed [11:0] clamped;
  logic signed [11:0] clamp;

  logic [3:0]         segment;
  logic [7:0]         offset;
  logic               clamp_fits;
  logic signed [7:0]  clamp_int8;
  logic signed [7:0]  relu_int8;
  logic signed [7:0]  table_base;
  logic signed [7:0]  table_slope;
  logic               interpolate;
  logic signed [7:0]  base;
  logic signed [7:0]  slope;

  logic               product_fits;

  // Stop the lane clock when no element is in flight
  huasco_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .test_mode (test_mode),
    .gated_clk (lane_clk)
  );

  // Load the multiplier, with the scale on issue or the slope two cycles after the clamp
  always_ff @(posedge lane_clk) begin
    if (interpolate_issue) begin
      multiplicand <= 18'(offset);
      multiplier   <= 16'(slope);
      addend       <= 16'(base);
    end else begin
      multiplicand <= input_value;
      multiplier   <= scale;
      addend       <= bias;
    end
  end

  // Place the bias at the shift, or the base above the 8 fraction bits
  // The bias added shifted left by the shift has no bits below it, so shifting the sum
  // back gives ((a * m) >>> shift) + bias exactly.
  assign addend_shift = interpolate_tree ? 5'd8 : shift;

  core_vfu_multiplier u_multiplier (
    .clk          (lane_clk),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .addend       (addend),
    .addend_shift (addend_shift),
    .product      (product)
  );

  // Shift back and saturate to 12 bits
  assign shifted      = product >>> shift;
  assign shifted_fits = &shifted[47:11] || ~|shifted[47:11];

  assign clamped = shifted_fits ? shifted[11:0] : shifted[47] ? -12'sd2048 : 12'sd2047;

  always_ff @(posedge lane_clk) begin
    if (clamp_load) begin
      clamp <= clamped;
    end
  end

  // Look up the segment
  assign segment = {~clamp[11], clamp[10:8]};
  assign offset  = clamp[7:0];

  assign clamp_fits = &clamp[11:7] || ~|clamp[11:7];
  assign clamp_int8 = clamp_fits ? clamp[7:0] : clamp[11] ? -8'sd128 : 8'sd127;

  assign table_base  = activation == ACT_SIGMOID ? SIGMOID_BASE[segment * 8 +: 8] : TANH_BASE[segment * 8 +: 8];
  assign table_slope = activation == ACT_SIGMOID ? SIGMOID_SLOPE[segment * 8 +: 8] : TANH_SLOPE[segment * 8 +: 8];
  assign relu_int8   = clamp[11] ? 8'sd0 : clamp_int8;

  // None and ReLU pass through the base with a zero slope
  assign interpolate = activation == ACT_SIGMOID || activation == ACT_TANH;
  assign base  = interpolate ? table_base : activation == ACT_RELU ? relu_int8 : clamp_int8;
  assign slope = interpolate ? table_slope : 8'sd0;

  // Drop the fraction
  // The interpolation never leaves -127 to 127, because each segment ends at or below
  // the base of the next one, so the result needs no saturation here.
  assign result = product[15:8];

  assign product_fits = &product[47:15] || ~|product[47:15];

  // The assertions stand down from the rise of test_mode until the next reset, since scan
  // shift leaves every register in an arbitrary state until then
  logic checks_off;
  always_ff @(posedge clk)
    if (!rst_n)
      checks_off <= 1'b0;
    else if (test_mode)
      checks_off <= 1'b1;

  interpolation_in_range: assert property (@(posedge clk) disable iff (!rst_n || test_mode || checks_off)
    !result_valid || product_fits);

endmodule
