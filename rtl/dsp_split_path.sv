// Split path: crossbar and compactor behind one line register
module dsp_split_path
  import dsplane_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 test_enable,

  input  logic                 in_valid,
  input  logic [BEAT_W-1:0]    in_beat,
  input  logic [1:0]           in_index,
  input  logic                 in_format,
  input  logic [7:0]           in_clear,

  output logic                 line_valid,
  output logic [BEAT_W-1:0]    line_data,
  output logic [BE_W-1:0]      line_be,
  output logic                 line_stencil,
  output logic                 line_last,

  output logic                 sum_valid,
  output logic [63:0]          sum_mask,
  output logic [1:0]           sum_state,
  output logic [8:0]           sum_zmin,
  output logic [8:0]           sum_zmax
);

  localparam int SLOT = 64 / LANES;
  localparam int GROUP_W = (SLOT > 4) ? 3 : 2;

  // Output timing in cycles after the tile's beat 0 enters, so that the control can
  // count line credits. A group of LANES pixels enters each cycle, and depth line k is
  // out three cycles after the group that holds its last byte.
  //
  //   output          16 lanes   8 lanes
  //   depth line 0        4         5
  //   depth line 1        5         8
  //   depth line 2        6        10
  //   stencil line        7        11
  //   summary             6        10
  localparam int LINE0_LATENCY = (SLOT - 1) / 3 + 3;
  localparam int LINE1_LATENCY = (2 * SLOT - 1) / 3 + 3;
  localparam int LINE2_LATENCY = (3 * SLOT - 1) / 3 + 3;
  localparam int STENCIL_LATENCY = SLOT + 3;
  localparam int SUMMARY_LATENCY = SLOT + 2;

  logic [16*8-1:0]    beat_stencil;
  logic               group_valid;
  logic [GROUP_W-1:0] group_index;
  logic [LANES*8-1:0] group_stencil;
  logic               depth_load;
  logic [1:0]         depth_number;
  logic [BEAT_W-1:0]  depth_line;
  logic               last_clear;
  logic               stencil_load;
  logic [BEAT_W-1:0]  stencil_line;
  logic [BE_W-1:0]    stencil_be;

  dsp_split_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk           (clk),
    .core_reset    (core_reset),
    .test_enable   (test_enable),
    .in_valid      (in_valid),
    .in_beat       (in_beat),
    .in_index      (in_index),
    .in_format     (in_format),
    .beat_stencil  (beat_stencil),
    .group_valid   (group_valid),
    .group_index   (group_index),
    .group_stencil (group_stencil),
    .depth_load    (depth_load),
    .depth_number  (depth_number),
    .depth_line    (depth_line),
    .zmin          (sum_zmin),
    .zmax          (sum_zmax)
  );

  dsp_compactor #(
    .LANES (LANES)
  ) u_compactor (
    .clk           (clk),
    .core_reset    (core_reset),
    .test_enable   (test_enable),
    .in_valid      (in_valid),
    .in_clear      (in_clear),
    .beat_stencil  (beat_stencil),
    .group_valid   (group_valid),
    .group_index   (group_index),
    .group_stencil (group_stencil),
    .last_clear    (last_clear),
    .stencil_load  (stencil_load),
    .stencil_line  (stencil_line),
    .stencil_be    (stencil_be),
    .sum_valid     (sum_valid),
    .sum_mask      (sum_mask),
    .sum_state     (sum_state)
  );

  // Line register
  logic line_clk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      line_valid <= 1'b0;
      line_stencil <= 1'b0;
      line_last <= 1'b0;
    end else begin
      line_valid <= depth_load | stencil_load;
      line_stencil <= stencil_load;
      line_last <= stencil_load | (depth_load & depth_number == 2'd2 & last_clear);
    end
  end

  dsp_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (depth_load | stencil_load),
    .test_enable (test_enable),
    .gclk        (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_data <= stencil_load ? stencil_line : depth_line;
    line_be <= stencil_load ? stencil_be : '1;
  end

endmodule
