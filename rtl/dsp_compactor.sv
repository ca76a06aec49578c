// Stencil compactor. Every pixel's stencil is compared with the tile's clear value as its
// beat arrives, and each exception byte then goes straight to its place in the compressed
// line, byte 9 plus the number of exceptions before it in the tile. We work in quads of
// four lanes: a quad's exceptions are packed into four slots, and the quad's start place,
// the running count of the tile plus the exceptions of earlier quads, is predecoded one
// stage before the bytes move, so the move itself is one AND-OR per line byte. The raw
// bytes and the mask are kept beside it, and the tile's count chooses the line.
module dsp_compactor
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
  input  logic [7:0]           in_clear,
  input  logic [16*8-1:0]      beat_stencil,

  input  logic                 group_valid,
  input  logic [GROUP_W-1:0]   group_index,
  input  logic [LANES*8-1:0]   group_stencil,

  output logic                 last_clear,
  output logic                 stencil_load,
  output logic [BEAT_W-1:0]    stencil_line,
  output logic [BE_W-1:0]      stencil_be,

  output logic                 sum_valid,
  output logic [63:0]          sum_mask,
  output logic [1:0]           sum_state
);

  localparam int BLOCK_W = LANES * 8;
  localparam int COUNT_W = (LANES > 8) ? 5 : 4;
  localparam int QUADS = LANES / 4;
  localparam logic [6:0] FIRST_PLACE = 7'd9;
  localparam logic [6:0] RAW_PLACE = FIRST_PLACE + 7'(MAX_EXCEPTIONS + 1);

  // Exceptions of the arriving beat
  logic [15:0]      beat_exceptions;
  logic [LANES-1:0] start_exceptions;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      beat_exceptions[i] = beat_stencil[8*i +: 8] != in_clear;
    end
  end

  if (LANES == 16) begin : g_whole_beat
    assign start_exceptions = beat_exceptions;
  end else begin : g_half_beat
    logic             upper_pending;
    logic [LANES-1:0] upper_exceptions;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        upper_pending <= 1'b0;
      end else begin
        upper_pending <= in_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (in_valid) begin
        upper_exceptions <= beat_exceptions[15 -: LANES];
      end
    end

    assign start_exceptions = upper_pending ? upper_exceptions : beat_exceptions[LANES-1:0];
  end

  // Clear value, kept until the tile's line is built
  logic [7:0] beat_clear;
  logic [7:0] line_clear;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      beat_clear <= in_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid && group_index == GROUP_W'(SLOT - 1)) begin
      line_clear <= beat_clear;
    end
  end

  // Group stage: exceptions before each quad of the group
  logic [LANES-1:0]   exceptions;
  logic [2:0]         quad_count [QUADS];
  logic [QUADS*4-5:0] bases_next;
  logic [COUNT_W-1:0] count_next;

  always_ff @(posedge clk) begin
    exceptions <= start_exceptions;
  end

  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      quad_count[q] = 3'(exceptions[4*q]) + 3'(exceptions[4*q+1]) + 3'(exceptions[4*q+2]) + 3'(exceptions[4*q+3]);
    end
  end

  if (QUADS == 4) begin : g_four_quads
    logic [3:0] first_pair;

    assign first_pair = 4'(quad_count[0]) + 4'(quad_count[1]);
    assign bases_next[3:0] = 4'(quad_count[0]);
    assign bases_next[7:4] = first_pair;
    assign bases_next[11:8] = first_pair + 4'(quad_count[2]);
    assign count_next = 5'(first_pair) + 5'(4'(quad_count[2]) + 4'(quad_count[3]));
  end else begin : g_two_quads
    assign bases_next = 4'(quad_count[0]);
    assign count_next = 4'(quad_count[0]) + 4'(quad_count[1]);
  end

  // Place stage: where each quad's exceptions start in the line
  logic               place_valid;
  logic               place_first;
  logic               place_last;
  logic [LANES-1:0]   place_exceptions;
  logic [QUADS*4-5:0] place_bases;
  logic [COUNT_W-1:0] place_count;
  logic [BLOCK_W-1:0] place_stencil;
  logic               place_clk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      place_valid <= 1'b0;
      place_first <= 1'b0;
      place_last <= 1'b0;
    end else begin
      place_valid <= group_valid;
      place_first <= group_index == '0;
      place_last <= group_index == GROUP_W'(SLOT - 1);
    end
  end

  always_ff @(posedge clk) begin
    place_exceptions <= exceptions;
    place_bases <= bases_next;
    place_count <= count_next;
  end

  dsp_clock_gate u_place_gate (
    .clk         (clk),
    .enable      (group_valid),
    .test_enable (test_enable),
    .gclk        (place_clk)
  );

  always_ff @(posedge place_clk) begin
    place_stencil <= group_stencil;
  end

  // Line position of the group's first exception
  logic [6:0] base;
  logic [6:0] end_place;

  assign end_place = base + 7'(place_count);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      base <= FIRST_PLACE;
    end else if (place_valid) begin
      base <= place_last ? FIRST_PLACE : end_place;
    end
  end

  // Row (place bits 5:3) and column (bits 2:0) of each quad's start. Row 0 never holds
  // an exception, and starts from 64 up only happen on raw tiles, so neither is decoded.
  logic [QUADS*7-1:0] rows_next;
  logic [QUADS*8-1:0] columns_next;

  always_comb begin
    logic [6:0] start;
    for (int q = 0; q < QUADS; q++) begin
      start = (q == 0) ? base : base + 7'(place_bases[4*q-4 +: 4]);
      for (int r = 1; r < 8; r++) begin
        rows_next[7*q + r - 1] = ~start[6] & (start[5:3] == 3'(r));
      end
      for (int c = 0; c < 8; c++) begin
        columns_next[8*q + c] = start[2:0] == 3'(c);
      end
    end
  end

  // Exceptions of each quad packed into four slots, slot k holding the k-th
  logic [BLOCK_W-1:0] slots_next;

  always_comb begin
    logic [1:0] rank;
    slots_next = '0;
    for (int q = 0; q < QUADS; q++) begin
      for (int m = 0; m < 4; m++) begin
        rank = '0;
        for (int k = 0; k < m; k++) begin
          rank = rank + 2'(place_exceptions[4*q+k]);
        end
        for (int k = 0; k <= m; k++) begin
          if (place_exceptions[4*q+m] && rank == 2'(k)) begin
            slots_next[8*(4*q+k) +: 8] = slots_next[8*(4*q+k) +: 8] | place_stencil[8*(4*q+m) +: 8];
          end
        end
      end
    end
  end

  // Raw bytes and mask, shifted in a group at a time
  logic [BEAT_W-1:0] raw;
  logic [63:0]       mask;
  logic              raw_clk;

  dsp_clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (place_valid),
    .test_enable (test_enable),
    .gclk        (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw <= {place_stencil, raw[BEAT_W-1:BLOCK_W]};
    mask <= {place_exceptions, mask[63:LANES]};
  end

  // On the last group the tile's other groups sit in mask[63:LANES].
  assign last_clear = ~|mask[63:LANES] & ~|place_exceptions;

  logic [1:0] state;
  logic [6:0] fill;

  always_ff @(posedge clk) begin
    if (place_valid && place_last) begin
      if (last_clear) begin
        state <= ST_CLEAR;
      end else if (end_place >= RAW_PLACE) begin
        state <= ST_RAW;
      end else begin
        state <= ST_COMPRESSED;
      end
      fill <= end_place;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= place_valid & place_last;
    end
  end

  assign sum_mask = mask;
  assign sum_state = state;

  // Move stage
  logic               move_valid;
  logic               move_first;
  logic               move_last;
  logic [QUADS*7-1:0] rows;
  logic [QUADS*8-1:0] columns;
  logic [BLOCK_W-1:0] slots;
  logic               move_clk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      move_valid <= 1'b0;
      move_first <= 1'b0;
      move_last <= 1'b0;
    end else begin
      move_valid <= place_valid;
      move_first <= place_first;
      move_last <= place_last;
    end
  end

  dsp_clock_gate u_move_gate (
    .clk         (clk),
    .enable      (place_valid),
    .test_enable (test_enable),
    .gclk        (move_clk)
  );

  always_ff @(posedge move_clk) begin
    rows <= rows_next;
    columns <= columns_next;
    slots <= slots_next;
  end

  // Exception bytes of this group at their places, bytes 9 to 63. Slot k of a quad goes
  // k bytes after the quad's start.
  logic [BEAT_W-1:72] placed;

  always_comb begin
    placed = '0;
    for (int p = 9; p < 64; p++) begin
      for (int q = 0; q < QUADS; q++) begin
        for (int k = 0; k < 4; k++) begin
          if (p - k >= 9) begin
            placed[8*p +: 8] = placed[8*p +: 8] | ({8{rows[7*q + (p-k)/8 - 1] & columns[8*q + (p-k)%8]}} & slots[8*(4*q+k) +: 8]);
          end
        end
      end
    end
  end

  // Exception bytes of the tile's earlier groups
  logic [BEAT_W-1:72] gathered;
  logic [BEAT_W-1:72] gathered_next;
  logic               gathered_clk;

  assign gathered_next = (move_first ? '0 : gathered) | placed;

  dsp_clock_gate u_gathered_gate (
    .clk         (clk),
    .enable      (move_valid & ~move_last),
    .test_enable (test_enable),
    .gclk        (gathered_clk)
  );

  always_ff @(posedge gathered_clk) begin
    gathered <= gathered_next;
  end

  // Stencil line of the last group
  assign stencil_load = move_valid & move_last & (state != ST_CLEAR);

  always_comb begin
    if (state[1]) begin
      stencil_line = raw;
      stencil_be = '1;
    end else begin
      stencil_line = {gathered_next, mask, line_clear};
      for (int p = 0; p < BE_W; p++) begin
        stencil_be[p] = 7'(p) < fill;
      end
    end
  end

endmodule
