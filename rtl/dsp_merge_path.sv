// Merge path: expander and merge crossbar
module dsp_merge_path
  import dsplane_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 test_enable,

  input  logic                 in_valid,
  input  logic [BEAT_W-1:0]    in_row,
  input  logic [1:0]           in_kind,
  input  logic                 in_format,
  input  logic [7:0]           in_clear,
  input  logic [63:0]          in_mask,
  input  logic [1:0]           in_state,

  output logic                 out_valid,
  output logic [BEAT_W-1:0]    out_data,
  output logic                 out_last
);

  localparam int STEP = 16 / LANES;

  // Packed beat k is out (k + 2) * STEP + 2 cycles after the start of the tile's slot,
  // the cycle in which its stencil line enters or would enter. That is beats at 4, 5, 6
  // and 7 at 16 lanes, and at 6, 8, 10 and 12 at 8 lanes.
  localparam int BEAT0_LATENCY = 2 * STEP + 2;
  localparam int BEAT_SPACING = STEP;

  logic [LANES*8-1:0] stencil;
  logic [LANES-1:0]   taken;

  dsp_expander #(
    .LANES (LANES)
  ) u_expander (
    .clk         (clk),
    .core_reset  (core_reset),
    .test_enable (test_enable),
    .in_valid    (in_valid),
    .in_row      (in_row),
    .in_kind     (in_kind),
    .in_mask     (in_mask),
    .in_raw      (in_state[1]),
    .stencil     (stencil),
    .taken       (taken)
  );

  dsp_merge_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk         (clk),
    .core_reset  (core_reset),
    .test_enable (test_enable),
    .in_valid    (in_valid),
    .in_row      (in_row),
    .in_kind     (in_kind),
    .in_format   (in_format),
    .in_clear    (in_clear),
    .in_state    (in_state),
    .stencil     (stencil),
    .taken       (taken),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_last    (out_last)
  );

endmodule
