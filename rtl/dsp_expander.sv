// Stencil expander. It starts on a tile's stencil line and rebuilds LANES stencil bytes a
// cycle. Each group first takes a window of LANES line bytes at byte 9 plus the number of
// exceptions before the group. Each quad of four lanes then takes four slots from the
// window after the exceptions of earlier quads, and each pixel whose mask bit is set
// picks its slot by its count within the quad. A raw tile is handled as a mask of all
// ones with windows at byte LANES*g. Pixels that take no byte are marked, and the merge
// crossbar gives them the clear value.
module dsp_expander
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
  input  logic [BEAT_W-1:0]    in_row,
  input  logic [1:0]           in_kind,
  input  logic [63:0]          in_mask,
  input  logic                 in_raw,

  output logic [LANES*8-1:0]   stencil,
  output logic [LANES-1:0]     taken
);

  localparam int STEP = 16 / LANES;
  localparam int BLOCK_W = LANES * 8;
  localparam int COUNT_W = (LANES > 8) ? 5 : 4;
  localparam int QUADS = LANES / 4;
  localparam logic [6:0] FIRST_PLACE = 7'd9;

  // Window starts that can occur: every exception place and every raw group start
  function automatic logic [63:0] window_starts();
    logic [63:0] starts;
    for (int s = 0; s < 64; s++) begin
      starts[s] = s >= FIRST_PLACE || s % LANES == 0;
    end
    return starts;
  endfunction

  localparam logic [63:0] STARTS = window_starts();

  // Lane m of a quad can take slot 0 to m, from this offset in the quad's ten selects
  function automatic int select_offset(int lane);
    return lane * (lane + 1) / 2;
  endfunction

  // Fetch stage
  logic               start;
  logic               run;
  logic [GROUP_W-1:0] run_index;
  logic               fetch_valid;
  logic [GROUP_W-1:0] fetch_index;

  assign start = in_valid & (in_kind == 2'd3);
  assign fetch_valid = start | run;
  assign fetch_index = run ? run_index : '0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      run <= 1'b0;
      run_index <= '0;
    end else begin
      run <= fetch_valid & (fetch_index != GROUP_W'(SLOT - 1));
      run_index <= fetch_index + 1'b1;
    end
  end

  // Mask of the later groups, shifted down a group a cycle
  logic [63-LANES:0] later_mask;
  logic              raw_tile;
  logic              later_clk;

  dsp_clock_gate u_later_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (test_enable),
    .gclk        (later_clk)
  );

  always_ff @(posedge later_clk) begin
    later_mask <= start ? in_mask[63:LANES] : later_mask >> LANES;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      raw_tile <= in_raw;
    end
  end

  // The count of a raw group is LANES, and the counts of both mask sources are formed
  // before the choice to keep the stencil line's own cycle short.
  logic               raw_now;
  logic [LANES-1:0]   fetch_bits;
  logic [COUNT_W-1:0] arriving_count;
  logic [COUNT_W-1:0] later_count;
  logic [COUNT_W-1:0] fetch_count;

  assign raw_now = run ? raw_tile : in_raw;
  assign fetch_bits = raw_now ? '1 : (run ? later_mask[LANES-1:0] : in_mask[LANES-1:0]);

  always_comb begin
    arriving_count = '0;
    later_count = '0;
    for (int j = 0; j < LANES; j++) begin
      arriving_count = arriving_count + COUNT_W'(in_mask[j]);
      later_count = later_count + COUNT_W'(later_mask[j]);
    end
  end

  assign fetch_count = raw_now ? COUNT_W'(LANES) : (run ? later_count : arriving_count);

  // Window start of each group
  logic [6:0]         position;
  logic [6:0]         position_next;
  logic [COUNT_W-1:0] pick_count;
  logic [63:0]        window_hot;
  logic               hot_clk;

  assign position_next = (fetch_index == '0) ? (raw_now ? 7'd0 : FIRST_PLACE) : position + 7'(pick_count);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      position <= '0;
    end else if (fetch_valid) begin
      position <= position_next;
    end
  end

  dsp_clock_gate u_hot_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (test_enable),
    .gclk        (hot_clk)
  );

  for (genvar s = 0; s < 64; s++) begin : g_start
    if (STARTS[s]) begin : g_used
      always_ff @(posedge hot_clk) begin
        window_hot[s] <= position_next == 7'(s);
      end
    end else begin : g_unused
      assign window_hot[s] = 1'b0;
    end
  end

  // Pick stage
  logic               pick_valid;
  logic [LANES-1:0]   pick_bits;
  logic [BEAT_W-1:0]  row;
  logic               row_clk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    pick_bits <= fetch_bits;
    pick_count <= fetch_count;
  end

  dsp_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gclk        (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row <= in_row;
  end

  logic [BLOCK_W-1:0] window_next;

  always_comb begin
    window_next = '0;
    for (int w = 0; w < LANES; w++) begin
      for (int s = 0; s + w < 64; s++) begin
        if (STARTS[s]) begin
          window_next[8*w +: 8] = window_next[8*w +: 8] | ({8{window_hot[s]}} & row[8*(s+w) +: 8]);
        end
      end
    end
  end

  // Exceptions before each quad of the group, and for every lane the slot of its quad
  // that holds its byte
  logic [QUADS*4-5:0] bases_next;
  logic [QUADS*10-1:0] slot_select_next;

  always_comb begin
    logic [2:0] quad_count [QUADS];
    logic [3:0] quad_base;
    logic [1:0] rank;
    quad_base = '0;
    for (int q = 0; q < QUADS; q++) begin
      quad_count[q] = 3'(pick_bits[4*q]) + 3'(pick_bits[4*q+1]) + 3'(pick_bits[4*q+2]) + 3'(pick_bits[4*q+3]);
    end
    for (int q = 1; q < QUADS; q++) begin
      quad_base = quad_base + 4'(quad_count[q-1]);
      bases_next[4*q-4 +: 4] = quad_base;
    end
    for (int q = 0; q < QUADS; q++) begin
      for (int m = 0; m < 4; m++) begin
        rank = '0;
        for (int k = 0; k < m; k++) begin
          rank = rank + 2'(pick_bits[4*q+k]);
        end
        for (int k = 0; k <= m; k++) begin
          slot_select_next[10*q + select_offset(m) + k] = pick_bits[4*q+m] & (rank == 2'(k));
        end
      end
    end
  end

  // Spread stage
  logic                  spread_valid;
  logic [LANES-1:0]      spread_bits;
  logic [BLOCK_W-1:0]    window;
  logic [QUADS*4-5:0]    bases;
  logic [QUADS*10-1:0]   slot_select;
  logic                  window_clk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      spread_valid <= 1'b0;
    end else begin
      spread_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    spread_bits <= pick_bits;
  end

  dsp_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (pick_valid),
    .test_enable (test_enable),
    .gclk        (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= window_next;
    bases <= bases_next;
    slot_select <= slot_select_next;
  end

  // Each quad's four slots from the window, then each lane's byte from its quad's slots
  logic [BLOCK_W-1:0] spread_next;

  always_comb begin
    logic [31:0] slots;
    spread_next = '0;
    for (int q = 0; q < QUADS; q++) begin
      slots = '0;
      for (int k = 0; k < 4; k++) begin
        if (q == 0) begin
          slots[8*k +: 8] = window[8*k +: 8];
        end else begin
          for (int b = 0; b <= 4 * q; b++) begin
            if (bases[4*q-4 +: 4] == 4'(b)) begin
              slots[8*k +: 8] = slots[8*k +: 8] | window[8*(b+k) +: 8];
            end
          end
        end
      end
      for (int m = 0; m < 4; m++) begin
        for (int k = 0; k <= m; k++) begin
          spread_next[8*(4*q+m) +: 8] = spread_next[8*(4*q+m) +: 8] | ({8{slot_select[10*q + select_offset(m) + k]}} & slots[8*k +: 8]);
        end
      end
    end
  end

  // Expanded bytes, aligned with the merge crossbar's join stage
  logic [BLOCK_W-1:0] spread;
  logic [LANES-1:0]   spread_taken;
  logic               spread_clk;

  dsp_clock_gate u_spread_gate (
    .clk         (clk),
    .enable      (spread_valid),
    .test_enable (test_enable),
    .gclk        (spread_clk)
  );

  always_ff @(posedge spread_clk) begin
    spread <= spread_next;
  end

  always_ff @(posedge clk) begin
    spread_taken <= spread_bits;
  end

  if (STEP == 1) begin : g_no_delay
    assign stencil = spread;
    assign taken = spread_taken;
  end else begin : g_delay
    // Depth groups reach the join stage a cycle later at 8 lanes.
    logic align_valid;
    logic align_clk;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        align_valid <= 1'b0;
      end else begin
        align_valid <= spread_valid;
      end
    end

    dsp_clock_gate u_align_gate (
      .clk         (clk),
      .enable      (align_valid),
      .test_enable (test_enable),
      .gclk        (align_clk)
    );

    always_ff @(posedge align_clk) begin
      stencil <= spread;
    end

    always_ff @(posedge clk) begin
      taken <= spread_taken;
    end
  end

endmodule
