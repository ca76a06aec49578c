// Merge crossbar. Depth lines are kept two at a time, the latest and the one before it,
// which covers every group because a group's depth bytes never span more than two lines.
// The gather stage takes a group's 3*LANES depth bytes from those lines as three blocks of
// LANES bytes, and the join stage puts them together with the expanded stencil bytes
// into packed pixels in the tile's format. At 8 lanes a beat is built in two halves.
module dsp_merge_xbar
  import dsplane_pkg::*;
#(
  parameter int LANES = 16,
  localparam int SLOT = 64 / LANES
) (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 test_enable,

  input  logic                 in_valid,
  input  logic [BEAT_W-1:0]    in_row,
  input  logic [1:0]           in_kind,
  input  logic                 in_format,
  input  logic [7:0]           in_clear,
  input  logic [1:0]           in_state,

  input  logic [LANES*8-1:0]   stencil,
  input  logic [LANES-1:0]     taken,

  output logic                 out_valid,
  output logic [BEAT_W-1:0]    out_data,
  output logic                 out_last
);

  localparam int STEP = 16 / LANES;
  localparam int BLOCK_W = LANES * 8;
  localparam int PART_W = LANES * 32;

  // Line in `latest` while group `group` is gathered. Line k arrives STEP*(k+1) cycles
  // into the slot, and group g is gathered at cycle g + STEP + 1.
  function automatic int latest_line(int group);
    int line;
    line = group / STEP;
    if (line > 2) begin
      line = 2;
    end
    return line;
  endfunction

  // Groups whose depth block `block` sits at line position `position` of the latest line,
  // or of the line before it
  function automatic logic [SLOT-1:0] sources(int block, int position, bit from_latest);
    logic [SLOT-1:0] groups;
    groups = '0;
    for (int group = 0; group < SLOT; group++) begin
      if ((3 * group + block) % SLOT == position) begin
        if ((((3 * group + block) / SLOT) == latest_line(group)) == from_latest) begin
          groups[group] = 1'b1;
        end
      end
    end
    return groups;
  endfunction

  // Lowest line position that is ever read from the earlier line
  function automatic int earlier_low();
    int low;
    low = SLOT;
    for (int position = SLOT - 1; position >= 0; position--) begin
      for (int block = 0; block < 3; block++) begin
        if (sources(block, position, 1'b0) != '0) begin
          low = position;
        end
      end
    end
    return low;
  endfunction

  localparam int EARLIER_LOW = earlier_low();

  // Depth lines
  logic                                depth_arrives;
  logic [BEAT_W-1:0]                   latest;
  logic [BEAT_W-1:BLOCK_W*EARLIER_LOW] earlier;
  logic                                lines_clk;

  assign depth_arrives = in_valid & (in_kind != 2'd3);

  dsp_clock_gate u_lines_gate (
    .clk         (clk),
    .enable      (depth_arrives),
    .test_enable (test_enable),
    .gclk        (lines_clk)
  );

  always_ff @(posedge lines_clk) begin
    latest <= in_row;
    earlier <= latest[BEAT_W-1:BLOCK_W*EARLIER_LOW];
  end

  // Tile values, taken with depth line 0
  logic       line0;
  logic       tile_format;
  logic [7:0] tile_clear;
  logic       tile_blank;

  assign line0 = in_valid & (in_kind == 2'd0);

  always_ff @(posedge clk) begin
    if (line0) begin
      tile_format <= in_format;
      tile_clear <= in_clear;
      tile_blank <= in_state == ST_CLEAR;
    end
  end

  // Gather stage
  logic [SLOT-1:0] gather_hot;
  logic            gather_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      gather_hot <= '0;
    end else begin
      gather_hot <= {gather_hot[SLOT-2:0], line0};
    end
  end

  assign gather_valid = |gather_hot;

  logic [3*BLOCK_W-1:0] depth_next;

  for (genvar block = 0; block < 3; block++) begin : g_block
    always_comb begin
      depth_next[BLOCK_W*block +: BLOCK_W] = '0;
      for (int position = 0; position < SLOT; position++) begin
        depth_next[BLOCK_W*block +: BLOCK_W] = depth_next[BLOCK_W*block +: BLOCK_W] | ({BLOCK_W{|(gather_hot & sources(block, position, 1'b1))}} & latest[BLOCK_W*position +: BLOCK_W]);
        if (position >= EARLIER_LOW) begin
          depth_next[BLOCK_W*block +: BLOCK_W] = depth_next[BLOCK_W*block +: BLOCK_W] | ({BLOCK_W{|(gather_hot & sources(block, position, 1'b0))}} & earlier[BLOCK_W*position +: BLOCK_W]);
        end
      end
    end
  end

  // Join stage
  logic                 join_valid;
  logic                 join_last;
  logic                 join_format;
  logic [7:0]           join_clear;
  logic                 join_blank;
  logic [3*BLOCK_W-1:0] depth;
  logic                 depth_clk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      join_valid <= 1'b0;
      join_last <= 1'b0;
    end else begin
      join_valid <= gather_valid;
      join_last <= gather_hot[SLOT-1];
    end
  end

  always_ff @(posedge clk) begin
    if (gather_valid) begin
      join_format <= tile_format;
      join_clear <= tile_clear;
      join_blank <= tile_blank;
    end
  end

  dsp_clock_gate u_depth_gate (
    .clk         (clk),
    .enable      (gather_valid),
    .test_enable (test_enable),
    .gclk        (depth_clk)
  );

  always_ff @(posedge depth_clk) begin
    depth <= depth_next;
  end

  logic [PART_W-1:0] pixels;

  always_comb begin
    logic [7:0]  value;
    logic [23:0] depth_value;
    for (int j = 0; j < LANES; j++) begin
      value = (taken[j] & ~join_blank) ? stencil[8*j +: 8] : join_clear;
      depth_value = depth[24*j +: 24];
      if (join_format == FMT_S8D24) begin
        pixels[32*j +: 32] = {depth_value, value};
      end else begin
        pixels[32*j +: 32] = {value, depth_value};
      end
    end
  end

  // Packed beat
  if (STEP == 1) begin : g_whole_beat
    logic out_clk;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        out_valid <= 1'b0;
        out_last <= 1'b0;
      end else begin
        out_valid <= join_valid;
        out_last <= join_valid & join_last;
      end
    end

    dsp_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (join_valid),
      .test_enable (test_enable),
      .gclk        (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_data <= pixels;
    end
  end else begin : g_half_beat
    // Odd groups fill the upper half and complete the beat.
    logic              join_upper;
    logic [PART_W-1:0] lower;
    logic [PART_W-1:0] upper;
    logic              lower_clk;
    logic              upper_clk;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        join_upper <= 1'b0;
        out_valid <= 1'b0;
        out_last <= 1'b0;
      end else begin
        join_upper <= |(gather_hot & {SLOT/2{2'b10}});
        out_valid <= join_valid & join_upper;
        out_last <= join_valid & join_last;
      end
    end

    dsp_clock_gate u_lower_gate (
      .clk         (clk),
      .enable      (join_valid & ~join_upper),
      .test_enable (test_enable),
      .gclk        (lower_clk)
    );

    dsp_clock_gate u_upper_gate (
      .clk         (clk),
      .enable      (join_valid & join_upper),
      .test_enable (test_enable),
      .gclk        (upper_clk)
    );

    always_ff @(posedge lower_clk) begin
      lower <= pixels;
    end

    always_ff @(posedge upper_clk) begin
      upper <= pixels;
    end

    assign out_data = {upper, lower};
  end

endmodule
