// Merge path unit testbench
`timescale 1ns / 1ps

module merge_path_tb;

  parameter int LANES = 16;
  localparam int SLOT = 64 / LANES;
  localparam int STEP = 16 / LANES;
  localparam int RANDOM_TILES = 400;
  localparam int CYCLE_LIMIT = 20000;

  typedef struct {
    int           cycle;
    logic [511:0] data;
    logic         last;
  } beat_t;

  logic         clk = 1'b0;
  logic         core_reset = 1'b1;
  logic         in_valid = 1'b0;
  logic [511:0] in_row = '0;
  logic [1:0]   in_kind = '0;
  logic         in_format = 1'b0;
  logic [7:0]   in_clear = '0;
  logic [63:0]  in_mask = '0;
  logic [1:0]   in_state = '0;
  logic         out_valid;
  logic [511:0] out_data;
  logic         out_last;

  int cycle = 0;
  int beats_checked = 0;
  int tiles_sent = 0;
  int state_seen [4];

  beat_t expected_beats [$];

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  dsp_merge_path #(
    .LANES (LANES)
  ) dut (
    .clk         (clk),
    .core_reset  (core_reset),
    .test_enable (1'b0),
    .in_valid    (in_valid),
    .in_row      (in_row),
    .in_kind     (in_kind),
    .in_format   (in_format),
    .in_clear    (in_clear),
    .in_mask     (in_mask),
    .in_state    (in_state),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_last    (out_last)
  );

  // A tile as the L2 holds it, and the pixels that it stands for
  logic [23:0]  tile_depth [64];
  logic [7:0]   tile_stencil [64];
  logic [511:0] tile_line;
  logic [63:0]  tile_mask;
  logic [1:0]   tile_state;
  logic [7:0]   tile_clear;
  logic         tile_format;

  // Reference: fill the planes from the pixels. CLEAR tiles get a random mask, RAW tiles
  // often do, and COMPRESSED lines get random bytes 0 to 8 and after the exceptions,
  // since none of these may be used.
  task automatic make_planes();
    int next;

    tile_line = '0;
    for (int w = 0; w < 16; w++) begin
      tile_line[32*w +: 32] = $urandom;
    end

    case (tile_state)
      2'd0: begin
        tile_mask = {$urandom, $urandom};
      end
      2'd1: begin
        next = 9;
        for (int i = 0; i < 64; i++) begin
          if (tile_mask[i]) begin
            tile_line[8*next +: 8] = tile_stencil[i];
            next++;
          end
        end
      end
      default: begin
        if ($urandom_range(1, 0) == 0) begin
          tile_mask = {$urandom, $urandom};
        end
        for (int i = 0; i < 64; i++) begin
          tile_line[8*i +: 8] = tile_stencil[i];
        end
      end
    endcase
  endtask

  function automatic logic [511:0] depth_line(int k);
    logic [511:0] line;
    int p;
    for (int b = 0; b < 64; b++) begin
      p = 64 * k + b;
      line[8*b +: 8] = tile_depth[p / 3][8*(p % 3) +: 8];
    end
    return line;
  endfunction

  // Reference: the packed beats of the tile whose slot starts at `start`
  task automatic expect_tile(int start);
    beat_t beat;
    int i;
    for (int b = 0; b < 4; b++) begin
      beat.cycle = start + dut.BEAT0_LATENCY + b * dut.BEAT_SPACING;
      beat.last = b == 3;
      for (int p = 0; p < 16; p++) begin
        i = 16 * b + p;
        if (tile_format) begin
          beat.data[32*p +: 32] = {tile_depth[i], tile_stencil[i]};
        end else begin
          beat.data[32*p +: 32] = {tile_stencil[i], tile_depth[i]};
        end
      end
      expected_beats.push_back(beat);
    end
    state_seen[tile_state]++;
  endtask

  // Stimulus
  task automatic idle();
    @(negedge clk);
    in_valid = 1'b0;
    for (int w = 0; w < 16; w++) begin
      in_row[32*w +: 32] = $urandom;
    end
    in_kind = 2'($urandom);
    in_format = 1'($urandom);
    in_clear = 8'($urandom);
    in_mask = {$urandom, $urandom};
    in_state = 2'($urandom);
  endtask

  task automatic send_line(logic [511:0] row, logic [1:0] kind);
    @(negedge clk);
    in_valid = 1'b1;
    in_row = row;
    in_kind = kind;
    in_format = tile_format;
    in_clear = tile_clear;
    in_mask = tile_mask;
    in_state = tile_state;
  endtask

  task automatic send_tile();
    for (int c = 0; c < SLOT; c++) begin
      if (c == 0) begin
        if (tile_state != 2'd0) begin
          send_line(tile_line, 2'd3);
        end else begin
          idle();
        end
        expect_tile(cycle);
      end else if (c % STEP == 0 && c / STEP <= 3) begin
        send_line(depth_line(c / STEP - 1), 2'(c / STEP - 1));
      end else begin
        idle();
      end
    end
    tiles_sent++;
  endtask

  // Tile in state `state` whose stencil differs from the clear value on `count` pixels.
  // Pattern 0 scatters them, 1 puts them first, 2 puts them last.
  task automatic make_tile(logic [1:0] state, int count, int pattern);
    int order [64];
    int pick;
    int swap;

    for (int i = 0; i < 64; i++) begin
      order[i] = (pattern == 2) ? 63 - i : i;
    end
    if (pattern == 0) begin
      for (int i = 63; i > 0; i--) begin
        pick = $urandom_range(i, 0);
        swap = order[i];
        order[i] = order[pick];
        order[pick] = swap;
      end
    end

    tile_state = state;
    tile_clear = 8'($urandom);
    tile_format = 1'($urandom);
    tile_mask = '0;
    for (int e = 0; e < count; e++) begin
      tile_mask[order[e]] = 1'b1;
    end
    for (int i = 0; i < 64; i++) begin
      tile_depth[i] = 24'($urandom);
      tile_stencil[i] = tile_mask[i] ? tile_clear + 8'($urandom_range(255, 1)) : tile_clear;
    end
    make_planes();
  endtask

  task automatic gap();
    if ($urandom_range(3, 0) == 0) begin
      repeat ($urandom_range(5, 1)) idle();
    end
  endtask

  // Checks
  always @(negedge clk) begin
    if (!core_reset) begin
      if (out_valid) begin
        beat_t beat;
        if (expected_beats.size() == 0) begin
          $error("cycle %0d: beat out with none expected", cycle);
        end else begin
          beat = expected_beats.pop_front();
          if (cycle != beat.cycle) $error("cycle %0d: beat expected at cycle %0d", cycle, beat.cycle);
          if (out_data !== beat.data) $error("cycle %0d: beat data\n  got      %h\n  expected %h", cycle, out_data, beat.data);
          if (out_last !== beat.last) $error("cycle %0d: out_last %b, expected %b", cycle, out_last, beat.last);
          beats_checked++;
        end
      end else begin
        if (out_last !== 1'b0) $error("cycle %0d: out_last without out_valid", cycle);
        if (expected_beats.size() != 0 && expected_beats[0].cycle <= cycle) begin
          $error("cycle %0d: beat expected at cycle %0d is missing", cycle, expected_beats[0].cycle);
          void'(expected_beats.pop_front());
        end
      end
    end
  end

  always @(negedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      $fatal(1, "no end after %0d cycles", CYCLE_LIMIT);
    end
  end

  initial begin
    static int compressed_counts [5] = '{1, 2, 54, 55, 17};
    static int raw_counts [4] = '{56, 63, 64, 64};

    // The contract: one beat a cycle at most, and back-to-back tiles keep their beats apart.
    if (dut.BEAT_SPACING < 1) $error("beats closer than a cycle");
    if (dut.BEAT0_LATENCY + 3 * dut.BEAT_SPACING >= dut.BEAT0_LATENCY + SLOT) $error("beats of back-to-back tiles overlap");

    repeat (4) idle();
    core_reset = 1'b0;
    idle();

    // Directed states and counts, all patterns, back to back
    for (int pattern = 0; pattern < 3; pattern++) begin
      make_tile(2'd0, 0, pattern);
      send_tile();
      for (int n = 0; n < 5; n++) begin
        make_tile(2'd1, compressed_counts[n], pattern);
        send_tile();
      end
      for (int n = 0; n < 4; n++) begin
        make_tile(2'd2 + 2'(n % 2), raw_counts[n], pattern);
        send_tile();
      end
    end

    // Random states, counts, formats and gaps
    for (int t = 0; t < RANDOM_TILES; t++) begin
      case ($urandom_range(3, 0))
        0: make_tile(2'd0, 0, 0);
        1, 2: make_tile(2'd1, $urandom_range(55, 1), $urandom_range(2, 0));
        default: make_tile(2'd2 + 2'($urandom_range(1, 0)), $urandom_range(64, 56), $urandom_range(2, 0));
      endcase
      send_tile();
      gap();
    end

    repeat (3 * SLOT + 8) idle();

    if (expected_beats.size() != 0) begin
      $error("%0d beats never came out", expected_beats.size());
    end
    if (beats_checked != 4 * tiles_sent) begin
      $error("checked %0d beats for %0d tiles", beats_checked, tiles_sent);
    end
    if (state_seen[0] == 0 || state_seen[1] == 0 || state_seen[2] == 0 || state_seen[3] == 0) begin
      $error("a stencil state was never sent");
    end
    $display("merge path, %0d lanes: %0d tiles, %0d beats (clear %0d, compressed %0d, raw %0d and %0d)",
             LANES, tiles_sent, beats_checked, state_seen[0], state_seen[1], state_seen[2], state_seen[3]);
    $display("UNIT PASS");
    $finish;
  end

endmodule
