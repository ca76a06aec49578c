// Split path unit testbench
`timescale 1ns / 1ps

module split_path_tb;

  parameter int LANES = 16;
  localparam int SLOT = 64 / LANES;
  localparam int STEP = 16 / LANES;
  localparam int RANDOM_TILES = 400;
  localparam int CYCLE_LIMIT = 20000;

  typedef struct {
    int           cycle;
    logic [511:0] data;
    logic [63:0]  be;
    logic         stencil;
    logic         last;
  } line_t;

  typedef struct {
    int          cycle;
    logic [63:0] mask;
    logic [1:0]  state;
    logic [8:0]  zmin;
    logic [8:0]  zmax;
  } summary_t;

  logic         clk = 1'b0;
  logic         core_reset = 1'b1;
  logic         in_valid = 1'b0;
  logic [511:0] in_beat = '0;
  logic [1:0]   in_index = '0;
  logic         in_format = 1'b0;
  logic [7:0]   in_clear = '0;
  logic         line_valid;
  logic [511:0] line_data;
  logic [63:0]  line_be;
  logic         line_stencil;
  logic         line_last;
  logic         sum_valid;
  logic [63:0]  sum_mask;
  logic [1:0]   sum_state;
  logic [8:0]   sum_zmin;
  logic [8:0]   sum_zmax;

  int cycle = 0;
  int lines_checked = 0;
  int summaries_checked = 0;
  int tiles_sent = 0;
  int state_seen [4];

  line_t    expected_lines [$];
  summary_t expected_summaries [$];

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  dsp_split_path #(
    .LANES (LANES)
  ) dut (
    .clk          (clk),
    .core_reset   (core_reset),
    .test_enable  (1'b0),
    .in_valid     (in_valid),
    .in_beat      (in_beat),
    .in_index     (in_index),
    .in_format    (in_format),
    .in_clear     (in_clear),
    .line_valid   (line_valid),
    .line_data    (line_data),
    .line_be      (line_be),
    .line_stencil (line_stencil),
    .line_last    (line_last),
    .sum_valid    (sum_valid),
    .sum_mask     (sum_mask),
    .sum_state    (sum_state),
    .sum_zmin     (sum_zmin),
    .sum_zmax     (sum_zmax)
  );

  // Reference: packed beat b of a tile
  function automatic logic [511:0] packed_beat(logic [23:0] depth [64], logic [7:0] stencil [64], logic format, int b);
    logic [511:0] beat;
    for (int p = 0; p < 16; p++) begin
      int i;
      i = 16 * b + p;
      if (format) begin
        beat[32*p +: 32] = {depth[i], stencil[i]};
      end else begin
        beat[32*p +: 32] = {stencil[i], depth[i]};
      end
    end
    return beat;
  endfunction

  // Reference: the lines and summary of a tile whose beat 0 enters at `start`
  task automatic expect_tile(logic [23:0] depth [64], logic [7:0] stencil [64], logic [7:0] clear, int start);
    logic [7:0]  plane [192];
    logic [63:0] mask;
    int          count;
    logic [1:0]  state;
    logic [8:0]  zmin;
    logic [8:0]  zmax;
    line_t       line;
    summary_t    summary;
    int          line_cycle [3];

    for (int i = 0; i < 64; i++) begin
      for (int k = 0; k < 3; k++) begin
        plane[3*i + k] = depth[i][8*k +: 8];
      end
    end

    mask = '0;
    count = 0;
    zmin = 9'h1ff;
    zmax = 9'h000;
    for (int i = 0; i < 64; i++) begin
      if (stencil[i] != clear) begin
        mask[i] = 1'b1;
        count++;
      end
      if (depth[i][23:15] < zmin) zmin = depth[i][23:15];
      if (depth[i][23:15] > zmax) zmax = depth[i][23:15];
    end
    state = (count == 0) ? 2'd0 : (count <= 55) ? 2'd1 : 2'd2;
    state_seen[state]++;

    line_cycle[0] = start + dut.LINE0_LATENCY;
    line_cycle[1] = start + dut.LINE1_LATENCY;
    line_cycle[2] = start + dut.LINE2_LATENCY;
    for (int k = 0; k < 3; k++) begin
      line.cycle = line_cycle[k];
      for (int p = 0; p < 64; p++) begin
        line.data[8*p +: 8] = plane[64*k + p];
      end
      line.be = '1;
      line.stencil = 1'b0;
      line.last = (k == 2) && (state == 2'd0);
      expected_lines.push_back(line);
    end

    if (state != 2'd0) begin
      line.cycle = start + dut.STENCIL_LATENCY;
      line.data = '0;
      line.be = '0;
      line.stencil = 1'b1;
      line.last = 1'b1;
      if (state == 2'd1) begin
        int next;
        line.data[7:0] = clear;
        line.data[71:8] = mask;
        line.be[8:0] = '1;
        next = 9;
        for (int i = 0; i < 64; i++) begin
          if (mask[i]) begin
            line.data[8*next +: 8] = stencil[i];
            line.be[next] = 1'b1;
            next++;
          end
        end
      end else begin
        for (int i = 0; i < 64; i++) begin
          line.data[8*i +: 8] = stencil[i];
        end
        line.be = '1;
      end
      expected_lines.push_back(line);
    end

    summary.cycle = start + dut.SUMMARY_LATENCY;
    summary.mask = mask;
    summary.state = state;
    summary.zmin = zmin;
    summary.zmax = zmax;
    expected_summaries.push_back(summary);
  endtask

  // Stimulus
  task automatic idle();
    @(negedge clk);
    in_valid = 1'b0;
    for (int w = 0; w < 16; w++) begin
      in_beat[32*w +: 32] = $urandom;
    end
    in_index = 2'($urandom);
    in_format = 1'($urandom);
    in_clear = 8'($urandom);
  endtask

  task automatic send_tile(logic [23:0] depth [64], logic [7:0] stencil [64], logic format, logic [7:0] clear);
    for (int c = 0; c < SLOT; c++) begin
      if (c % STEP == 0) begin
        @(negedge clk);
        if (c == 0) begin
          expect_tile(depth, stencil, clear, cycle);
        end
        in_valid = 1'b1;
        in_beat = packed_beat(depth, stencil, format, c / STEP);
        in_index = 2'(c / STEP);
        in_format = format;
        in_clear = clear;
      end else begin
        idle();
      end
    end
    tiles_sent++;
  endtask

  // Tile with exactly `count` exceptions. Pattern 0 scatters them, 1 puts them first,
  // 2 puts them last. Depth mode 0 is random, 1 gives many equal D[23:15], 2 is flat.
  task automatic make_tile(int count, int pattern, int depth_mode, logic [7:0] clear,
                           output logic [23:0] depth [64], output logic [7:0] stencil [64]);
    int order [64];
    int pick;
    int swap;
    logic [23:0] flat;

    for (int i = 0; i < 64; i++) begin
      order[i] = i;
    end
    if (pattern == 0) begin
      for (int i = 63; i > 0; i--) begin
        pick = $urandom_range(i, 0);
        swap = order[i];
        order[i] = order[pick];
        order[pick] = swap;
      end
    end else if (pattern == 2) begin
      for (int i = 0; i < 64; i++) begin
        order[i] = 63 - i;
      end
    end

    for (int i = 0; i < 64; i++) begin
      stencil[i] = clear;
    end
    for (int e = 0; e < count; e++) begin
      stencil[order[e]] = clear + 8'($urandom_range(255, 1));
    end

    flat = 24'($urandom);
    for (int i = 0; i < 64; i++) begin
      case (depth_mode)
        0: depth[i] = 24'($urandom);
        1: depth[i] = {8'h80 + 8'($urandom_range(1, 0)), 1'($urandom), 15'($urandom)};
        default: depth[i] = flat;
      endcase
    end
  endtask

  task automatic gap();
    if ($urandom_range(3, 0) == 0) begin
      repeat ($urandom_range(5, 1)) idle();
    end
  endtask

  // Checks
  always @(negedge clk) begin
    if (!core_reset) begin
      if (line_valid) begin
        line_t line;
        if (expected_lines.size() == 0) begin
          $error("cycle %0d: line out with none expected", cycle);
        end else begin
          line = expected_lines.pop_front();
          if (cycle != line.cycle) $error("cycle %0d: line expected at cycle %0d", cycle, line.cycle);
          if (line_be !== line.be) $error("cycle %0d: byte enables %h, expected %h", cycle, line_be, line.be);
          if (line_data !== line.data) $error("cycle %0d: line data\n  got      %h\n  expected %h", cycle, line_data, line.data);
          if (line_stencil !== line.stencil) $error("cycle %0d: line_stencil %b, expected %b", cycle, line_stencil, line.stencil);
          if (line_last !== line.last) $error("cycle %0d: line_last %b, expected %b", cycle, line_last, line.last);
          lines_checked++;
        end
      end else if (expected_lines.size() != 0 && expected_lines[0].cycle <= cycle) begin
        $error("cycle %0d: line expected at cycle %0d is missing", cycle, expected_lines[0].cycle);
        void'(expected_lines.pop_front());
      end

      if (sum_valid) begin
        summary_t summary;
        if (expected_summaries.size() == 0) begin
          $error("cycle %0d: summary with none expected", cycle);
        end else begin
          summary = expected_summaries.pop_front();
          if (cycle != summary.cycle) $error("cycle %0d: summary expected at cycle %0d", cycle, summary.cycle);
          if (sum_mask !== summary.mask) $error("cycle %0d: mask %h, expected %h", cycle, sum_mask, summary.mask);
          if (sum_state !== summary.state) $error("cycle %0d: state %0d, expected %0d", cycle, sum_state, summary.state);
          if (sum_zmin !== summary.zmin) $error("cycle %0d: zmin %h, expected %h", cycle, sum_zmin, summary.zmin);
          if (sum_zmax !== summary.zmax) $error("cycle %0d: zmax %h, expected %h", cycle, sum_zmax, summary.zmax);
          summaries_checked++;
        end
      end else if (expected_summaries.size() != 0 && expected_summaries[0].cycle <= cycle) begin
        $error("cycle %0d: summary expected at cycle %0d is missing", cycle, expected_summaries[0].cycle);
        void'(expected_summaries.pop_front());
      end
    end
  end

  always @(negedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      $fatal(1, "no end after %0d cycles", CYCLE_LIMIT);
    end
  end

  initial begin
    int counts [7] = '{0, 1, 54, 55, 56, 63, 64};
    logic [23:0] depth [64];
    logic [7:0]  stencil [64];
    logic [7:0]  clear;

    // The contract: depth line 0 at most 3 cycles after beat 1, one line a cycle at most,
    // and the summary no later than the tile's last line.
    if (dut.LINE0_LATENCY > STEP + 3) $error("depth line 0 latency %0d is over the limit", dut.LINE0_LATENCY);
    if (dut.LINE1_LATENCY <= dut.LINE0_LATENCY || dut.LINE2_LATENCY <= dut.LINE1_LATENCY
        || dut.STENCIL_LATENCY <= dut.LINE2_LATENCY) $error("lines out of order");
    if (dut.LINE0_LATENCY + SLOT <= dut.STENCIL_LATENCY) $error("lines of back-to-back tiles overlap");
    if (dut.SUMMARY_LATENCY > dut.LINE2_LATENCY) $error("summary later than depth line 2");

    repeat (4) idle();
    core_reset = 1'b0;
    idle();

    // Directed counts, both formats, all patterns, back to back
    for (int format = 0; format < 2; format++) begin
      for (int n = 0; n < 7; n++) begin
        for (int pattern = 0; pattern < 3; pattern++) begin
          clear = 8'($urandom);
          make_tile(counts[n], pattern, pattern, clear, depth, stencil);
          send_tile(depth, stencil, 1'(format), clear);
        end
      end
    end

    // Random counts, formats and gaps
    for (int t = 0; t < RANDOM_TILES; t++) begin
      clear = 8'($urandom);
      make_tile($urandom_range(64, 0), $urandom_range(2, 0), $urandom_range(2, 0), clear, depth, stencil);
      send_tile(depth, stencil, 1'($urandom), clear);
      gap();
    end

    repeat (3 * SLOT + 8) idle();

    if (expected_lines.size() != 0 || expected_summaries.size() != 0) begin
      $error("%0d lines and %0d summaries never came out", expected_lines.size(), expected_summaries.size());
    end
    if (lines_checked == 0 || summaries_checked != tiles_sent) begin
      $error("checked %0d lines and %0d summaries for %0d tiles", lines_checked, summaries_checked, tiles_sent);
    end
    if (state_seen[0] == 0 || state_seen[1] == 0 || state_seen[2] == 0) begin
      $error("a stencil state was never produced");
    end
    $display("split path, %0d lanes: %0d tiles, %0d lines, %0d summaries (clear %0d, compressed %0d, raw %0d)",
             LANES, tiles_sent, lines_checked, summaries_checked, state_seen[0], state_seen[1], state_seen[2]);
    $display("UNIT PASS");
    $finish;
  end

endmodule
