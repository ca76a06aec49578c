// Split crossbar. Each packed beat is first put into D24S8 order, so that nothing behind
// this stage sees the format, and then LANES pixels a cycle move on as a group. A group's
// depth bytes make three blocks of LANES bytes, and a depth line holds 64/LANES blocks, so
// we place the three blocks at a block offset that turns with the group number. Blocks of
// a line that is not finished yet wait in their own registers until the group that
// closes the line arrives.
module dsp_split_xbar
  import dsplane_pkg::*;
#(
  parameter int LANES = 16,
  localparam int SLOT = 64 / LANES,
  localparam int GROUP_W = (SLOT > 4) ? 3 : 2
) (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 test_enable,

  input  logic                 in_valid,
  input  logic [BEAT_W-1:0]    in_beat,
  input  logic [1:0]           in_index,
  input  logic                 in_format,
  output logic [16*8-1:0]      beat_stencil,

  output logic                 group_valid,
  output logic [GROUP_W-1:0]   group_index,
  output logic [LANES*8-1:0]   group_stencil,

  output logic                 depth_load,
  output logic [1:0]           depth_number,
  output logic [BEAT_W-1:0]    depth_line,
  output logic [8:0]           zmin,
  output logic [8:0]           zmax
);

  localparam int PIXEL_W = 32;
  localparam int GROUP_PIXELS_W = LANES * PIXEL_W;
  localparam int BLOCK_W = LANES * 8;
  localparam int QUADS = LANES / 4;

  // Line that group `group` closes, or -1
  function automatic int closed_line(int group);
    int line;
    line = -1;
    for (int block = 0; block < 3; block++) begin
      if ((3 * group + block) % SLOT == SLOT - 1) begin
        line = (3 * group + block) / SLOT;
      end
    end
    return line;
  endfunction

  // Groups whose depth block `block` lands on line position `position`, either on the
  // line that the group closes or on a later one
  function automatic logic [SLOT-1:0] writers(int position, int block, bit closing);
    logic [SLOT-1:0] groups;
    groups = '0;
    for (int group = 0; group < SLOT; group++) begin
      if ((3 * group + block) % SLOT == position) begin
        if ((((3 * group + block) / SLOT) == closed_line(group)) == closing) begin
          groups[group] = 1'b1;
        end
      end
    end
    return groups;
  endfunction

  function automatic logic [SLOT-1:0] closers();
    logic [SLOT-1:0] groups;
    groups = '0;
    for (int group = 0; group < SLOT; group++) begin
      groups[group] = closed_line(group) >= 0;
    end
    return groups;
  endfunction

  // Least or greatest of the present values, ties to the lower slot
  function automatic logic [8:0] extreme(logic [5*9-1:0] values, logic [4:0] present, bit greatest);
    logic [4:0] wins;
    logic [8:0] result;
    logic [8:0] own;
    logic [8:0] other;
    for (int i = 0; i < 5; i++) begin
      wins[i] = present[i];
      own = values[9*i +: 9];
      for (int k = 0; k < 5; k++) begin
        other = values[9*k +: 9];
        if (k < i) begin
          wins[i] = wins[i] & (~present[k] | (greatest ? (own > other) : (own < other)));
        end else if (k > i) begin
          wins[i] = wins[i] & (~present[k] | (greatest ? (own >= other) : (own <= other)));
        end
      end
    end
    result = '0;
    for (int i = 0; i < 5; i++) begin
      result = result | ({9{wins[i]}} & values[9*i +: 9]);
    end
    return result;
  endfunction

  // Beat in D24S8 order
  logic [BEAT_W-1:0] beat;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (in_format == FMT_S8D24) begin
        beat[PIXEL_W*i +: PIXEL_W] = {in_beat[PIXEL_W*i +: 8], in_beat[PIXEL_W*i + 8 +: 24]};
      end else begin
        beat[PIXEL_W*i +: PIXEL_W] = in_beat[PIXEL_W*i +: PIXEL_W];
      end
      beat_stencil[8*i +: 8] = beat[PIXEL_W*i + 24 +: 8];
    end
  end

  // Group entering the crossbar
  logic                      start_valid;
  logic [GROUP_W-1:0]        start_index;
  logic [GROUP_PIXELS_W-1:0] start_pixels;

  if (LANES == 16) begin : g_whole_beat
    assign start_valid = in_valid;
    assign start_index = in_index;
    assign start_pixels = beat;
  end else begin : g_half_beat
    // The upper half of a beat follows one cycle after the lower half.
    logic                      upper_pending;
    logic [1:0]                upper_index;
    logic [GROUP_PIXELS_W-1:0] upper_pixels;
    logic                      upper_clk;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        upper_pending <= 1'b0;
        upper_index <= '0;
      end else begin
        upper_pending <= in_valid;
        upper_index <= in_index;
      end
    end

    dsp_clock_gate u_upper_gate (
      .clk         (clk),
      .enable      (in_valid),
      .test_enable (test_enable),
      .gclk        (upper_clk)
    );

    always_ff @(posedge upper_clk) begin
      upper_pixels <= beat[BEAT_W-1 -: GROUP_PIXELS_W];
    end

    assign start_valid = in_valid | upper_pending;
    assign start_index = upper_pending ? {upper_index, 1'b1} : {in_index, 1'b0};
    assign start_pixels = upper_pending ? upper_pixels : beat[GROUP_PIXELS_W-1:0];
  end

  // Group stage
  logic [GROUP_PIXELS_W-1:0] pixels;
  logic                      pixels_clk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      group_valid <= 1'b0;
      group_index <= '0;
    end else begin
      group_valid <= start_valid;
      group_index <= start_index;
    end
  end

  dsp_clock_gate u_pixels_gate (
    .clk         (clk),
    .enable      (start_valid),
    .test_enable (test_enable),
    .gclk        (pixels_clk)
  );

  always_ff @(posedge pixels_clk) begin
    pixels <= start_pixels;
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      group_stencil[8*j +: 8] = pixels[PIXEL_W*j + 24 +: 8];
    end
  end

  // Depth bytes and quad depth ranges
  logic [3*BLOCK_W-1:0] depth;
  logic [QUADS*9-1:0]   quad_low;
  logic [QUADS*9-1:0]   quad_high;
  logic [QUADS*9-1:0]   quad_low_next;
  logic [QUADS*9-1:0]   quad_high_next;
  logic                 depth_clk;

  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      logic [5*9-1:0] values;
      values = '0;
      for (int k = 0; k < 4; k++) begin
        values[9*k +: 9] = pixels[PIXEL_W*(4*q + k) + 15 +: 9];
      end
      quad_low_next[9*q +: 9] = extreme(values, 5'b01111, 1'b0);
      quad_high_next[9*q +: 9] = extreme(values, 5'b01111, 1'b1);
    end
  end

  dsp_clock_gate u_depth_gate (
    .clk         (clk),
    .enable      (group_valid),
    .test_enable (test_enable),
    .gclk        (depth_clk)
  );

  always_ff @(posedge depth_clk) begin
    for (int j = 0; j < LANES; j++) begin
      depth[24*j +: 24] <= pixels[PIXEL_W*j +: 24];
    end
    quad_low <= quad_low_next;
    quad_high <= quad_high_next;
  end

  // Line stage
  logic            place_valid;
  logic [SLOT-1:0] place_hot;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      place_valid <= 1'b0;
      place_hot <= '0;
    end else begin
      place_valid <= group_valid;
      for (int g = 0; g < SLOT; g++) begin
        place_hot[g] <= group_index == GROUP_W'(g);
      end
    end
  end

  assign depth_load = place_valid & |(place_hot & closers());

  always_comb begin
    depth_number = '0;
    for (int g = 0; g < SLOT; g++) begin
      if (closed_line(g) >= 0) begin
        depth_number = depth_number | ({2{place_hot[g]}} & 2'(closed_line(g)));
      end
    end
  end

  for (genvar position = 0; position < SLOT; position++) begin : g_position
    logic [2:0]         close_select;
    logic [2:0]         keep_select;
    logic [BLOCK_W-1:0] closing;
    logic [BLOCK_W-1:0] keeping;

    for (genvar block = 0; block < 3; block++) begin : g_block
      assign close_select[block] = |(place_hot & writers(position, block, 1'b1));
      assign keep_select[block] = |(place_hot & writers(position, block, 1'b0));
    end

    always_comb begin
      closing = '0;
      keeping = '0;
      for (int block = 0; block < 3; block++) begin
        closing = closing | ({BLOCK_W{close_select[block]}} & depth[BLOCK_W*block +: BLOCK_W]);
        keeping = keeping | ({BLOCK_W{keep_select[block]}} & depth[BLOCK_W*block +: BLOCK_W]);
      end
    end

    if (|(writers(position, 0, 1'b0) | writers(position, 1, 1'b0) | writers(position, 2, 1'b0))) begin : g_kept
      logic [BLOCK_W-1:0] kept;
      logic               kept_clk;

      dsp_clock_gate u_kept_gate (
        .clk         (clk),
        .enable      (place_valid & |keep_select),
        .test_enable (test_enable),
        .gclk        (kept_clk)
      );

      always_ff @(posedge kept_clk) begin
        kept <= keeping;
      end

      assign depth_line[BLOCK_W*position +: BLOCK_W] = |close_select ? closing : kept;
    end else begin : g_direct
      assign depth_line[BLOCK_W*position +: BLOCK_W] = closing;
    end
  end

  // Depth range of the tile so far
  logic [5*9-1:0] range_low;
  logic [5*9-1:0] range_high;
  logic [4:0]     range_present;

  always_comb begin
    range_low = '0;
    range_high = '0;
    range_present = '0;
    for (int q = 0; q < QUADS; q++) begin
      range_low[9*q +: 9] = quad_low[9*q +: 9];
      range_high[9*q +: 9] = quad_high[9*q +: 9];
      range_present[q] = 1'b1;
    end
    range_low[9*QUADS +: 9] = zmin;
    range_high[9*QUADS +: 9] = zmax;
    range_present[QUADS] = ~place_hot[0];
  end

  always_ff @(posedge clk) begin
    if (place_valid) begin
      zmin <= extreme(range_low, range_present, 1'b0);
      zmax <= extreme(range_high, range_present, 1'b1);
    end
  end

endmodule
