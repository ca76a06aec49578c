`timescale 1ns / 1ps

// Test sequences; +test=NAME selects the run
package dsplane_tests_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import dsplane_tb_pkg::*;
  import dsplane_scoreboard_pkg::*;
  import dsplane_env_pkg::*;

  typedef struct {
    bit [31:0] depth_base;
    bit [31:0] stencil_base;
    bit [31:0] meta_base;
    bit format;
    bit [7:0] salt;
  } surface_t;

  localparam surface_t SURFACE_MAIN = '{32'h0100_0000, 32'h0200_0000, 32'h0300_0000, FORMAT_D24S8, 8'h00};
  localparam surface_t SURFACE_OTHER = '{32'h0400_0000, 32'h0500_0000, 32'h0600_0000, FORMAT_S8D24, 8'h5A};
  localparam surface_t SURFACE_WRAP = '{32'hFFFF_FFF0, 32'hFFFF_FF00, 32'hFFFF_FFFF, FORMAT_S8D24, 8'h77};

  // Registers hold 0 after a core reset, so traffic in the first cycles after one uses
  // this surface, with tiles far enough apart that its planes and records do not overlap.
  localparam surface_t SURFACE_RESET = '{32'h0000_0000, 32'h0000_0000, 32'h0000_0000, FORMAT_D24S8, 8'h33};
  localparam bit [23:0] RESET_TILES = 24'h100000;

  typedef enum {CORE_RESET, REGISTER_RESET, BOTH_RESETS} reset_kind_t;

  function automatic string reset_name(reset_kind_t kind);
    case (kind)
      CORE_RESET: return "core";
      REGISTER_RESET: return "register";
      default: return "both";
    endcase
  endfunction

  // tiles of the metadata model checks' scenarios: A and B share line 0x85, C is on 0x86
  localparam bit [23:0] TILE_A = 24'h000105;
  localparam bit [23:0] TILE_B = 24'h0002C5;
  localparam bit [23:0] TILE_C = 24'h000106;

  // merged during the directed run's register writes, on line 0x3C, which the directed
  // tests' own tiles leave alone outside the traffic test
  localparam bit [23:0] OFFER_TILE = 24'h00003C;

  class test_program;

    line_t words[0:511];
    surface_t surface = SURFACE_MAIN;
    int reset_round = 0;
    string test_name = "workload";
    int lanes = 16;
    int seed = 1;
    real period_ns = 0.714;
    bit offer_during_writes = 1'b0;
    int offered_merges = 0;

    // Ending a run

    function automatic void fatal(string message);
      env.board.error(message);
      env.board.stop();
    endfunction

    // Waiting

    task automatic cycles(int count);
      repeat (count) @(env.clk_edge);
    endtask

    task automatic wait_idle(int limit, string what);
      longint start = env.cycle;
      while (!env.idle()) begin
        @(env.clk_edge);
        if (env.cycle - start > limit)
          fatal($sformatf("%s: not finished after %0d cycles (%0d commands and %0d beats to offer, %0d plane commands and %0d pk_out beats expected, %0d plane commands, %0d write beats and %0d returns in the L2 slice)",
                          what, limit, env.pk_commands.size(), env.pk_beats.size(), env.board.index_pending,
                          env.board.expected_beats.size(), env.l2.commands.size(), env.l2.beats.size(),
                          env.l2.data_returns.size() + env.l2.record_returns.size()));
      end
    endtask

    task automatic wait_accepted(int number, int limit, string what);
      longint start = env.cycle;
      while (env.board.history.size() <= number) begin
        @(env.clk_edge);
        if (env.cycle - start > limit)
          fatal($sformatf("%s: command %0d not taken after %0d cycles", what, number, limit));
      end
    endtask

    task automatic wait_done(int number, int limit, string what);
      longint start = env.cycle;
      wait_accepted(number, limit, what);
      while (env.board.history[number].done < 0) begin
        @(env.clk_edge);
        if (env.cycle - start > limit)
          fatal($sformatf("%s: tile 0x%06h not done after %0d cycles", what, env.board.history[number].tile, limit));
      end
    endtask

    // Register port

    task automatic wait_registers(int limit, string what);
      longint start = env.cycle;
      while (env.reg_requests.size() > 0) begin
        offer_command();
        @(env.clk_edge);
        if (env.cycle - start > limit)
          fatal($sformatf("%s: register request not acknowledged after %0d cycles", what, limit));
      end
      take_offered(limit, what);
    endtask

    // A write's hold shows only if a command is offered at its hold edge. Until then three
    // commands stay queued, so that pk_cmd_valid stays 1 whether the driver or the test
    // takes a clk edge first.
    function automatic void offer_command();
      if (!offer_during_writes || !write_pending() || env.board.hold_reached())
        return;
      while (env.pk_commands.size() < 3) begin
        merge(OFFER_TILE);
        offered_merges++;
      end
    endfunction

    // The merges still queued at the hold are taken once the write is applied, before the
    // test counts commands again.
    task automatic take_offered(int limit, string what);
      longint start = env.cycle;
      if (offered_merges == 0)
        return;
      while (env.pk_commands.size() > 0) begin
        @(env.clk_edge);
        if (env.cycle - start > limit)
          fatal($sformatf("%s: merges offered during the write not taken after %0d cycles", what, limit));
      end
      offered_merges = 0;
    endtask

    task automatic reg_write(bit [3:0] address, bit [31:0] data, int limit = 20000);
      env.reg_requests.push_back('{1'b1, address, data});
      wait_registers(limit, $sformatf("write of register %0d", address));
    endtask

    task automatic reg_read(bit [3:0] address, output bit [31:0] data);
      env.reg_requests.push_back('{1'b0, address, 32'h0});
      wait_registers(2000, $sformatf("read of register %0d", address));
      data = env.reg_read_data;
    endtask

    task automatic expect_register(bit [3:0] address, bit [31:0] expected, string what);
      bit [31:0] value;
      reg_read(address, value);
      if (value != expected)
        env.board.error($sformatf("%s: register %0d reads %08h, expected %08h", what, address, value, expected));
    endtask

    task automatic program_surface(surface_t target);
      surface = target;
      reg_write(REG_FORMAT, {31'h0, target.format});
      reg_write(REG_DEPTH_BASE, target.depth_base);
      reg_write(REG_STENCIL_BASE, target.stencil_base);
      reg_write(REG_META_BASE, target.meta_base);
    endtask

    task automatic check_registers(string what);
      expect_register(REG_FORMAT, {31'h0, surface.format}, what);
      expect_register(REG_DEPTH_BASE, surface.depth_base, what);
      expect_register(REG_STENCIL_BASE, surface.stencil_base, what);
      expect_register(REG_META_BASE, surface.meta_base, what);
    endtask

    task automatic check_status(string what);
      int valid;
      int dirty;
      bit [31:0] value;
      wait_idle(20000, what);
      cycles(40);
      reg_read(REG_STATUS, value);
      env.board.status_expected(valid, dirty);
      if (value != {7'h0, 9'(dirty), 7'h0, 9'(valid)})
        env.board.error($sformatf("%s: STATUS reads %08h, expected %0d valid and %0d dirty", what, value, valid, dirty));
    endtask

    // Software's view of a surface

    function automatic bit [7:0] clear_value(bit [23:0] tile);
      bit [7:0] mixed = tile[7:0] ^ tile[15:8] ^ tile[23:16] ^ surface.salt;
      return mixed * 8'd37 + 8'd11;
    endfunction

    function automatic void init_records(bit [23:0] first, int count);
      for (int k = 0; k < count; k++) begin
        meta_t meta = '0;
        meta.clear = clear_value(first + 24'(k));
        env.board.software_write_record(meta_address(surface.meta_base, first + 24'(k)), encode_record(meta));
      end
    endfunction

    // Tile k of a stream that takes the cache lines in order
    function automatic bit [23:0] line_order_tile(bit [23:0] first, int k);
      return tile_on_line(first[23:8] + 16'(k / 256), 8'(k % 256));
    endfunction

    // Tiles

    function automatic packed_tile_t make_tile(bit [7:0] clear, int exceptions, bit format);
      depth_plane_t depth;
      line_t stencil;
      int order[64];
      for (int i = 0; i < 64; i++) begin
        depth[24*i +: 24] = env.random.next()[23:0];
        stencil[8*i +: 8] = clear;
        order[i] = i;
      end
      for (int k = 0; k < exceptions; k++) begin
        int pick = k + env.random.below(64 - k);
        int swap = order[pick];
        order[pick] = order[k];
        order[k] = swap;
        stencil[8*order[k] +: 8] = clear + 8'(1 + env.random.below(255));
      end
      return pack_tile(depth, stencil, format);
    endfunction

    function automatic int random_exceptions();
      case (env.random.below(8))
        0: return 0;
        1: return 55;
        2: return 56;
        3: return 64;
        default: return 1 + env.random.below(64);
      endcase
    endfunction

    function automatic void push_split(bit [23:0] tile, packed_tile_t content);
      env.pk_commands.push_back('{OP_SPLIT, tile});
      for (int b = 0; b < 4; b++)
        env.pk_beats.push_back(tile_beat(content, b));
    endfunction

    function automatic packed_tile_t split(bit [23:0] tile, int exceptions);
      packed_tile_t content = make_tile(clear_value(tile), exceptions, surface.format);
      push_split(tile, content);
      return content;
    endfunction

    function automatic void merge(bit [23:0] tile);
      env.pk_commands.push_back('{OP_MERGE, tile});
    endfunction

    function automatic void expect_output(int number, packed_tile_t expected, string what);
      tile_command command = env.board.history[number];
      if (command.op != OP_MERGE || command.beats_out != 4)
        env.board.error($sformatf("%s: command %0d is not a finished merge", what, number));
      else if (command.output_tile != expected)
        env.board.error($sformatf("%s: merge of tile 0x%06h did not return the expected tile", what, command.tile));
    endfunction

    // Resets

    function automatic bit write_pending();
      foreach (env.reg_requests[k])
        if (env.reg_requests[k].write)
          return 1'b1;
      return 1'b0;
    endfunction

    // Traffic is queued before rst_n rises, so that it reaches pk_cmd and pk_in in the
    // first cycle after. A write that the reset cut short is performed after the reset
    // instead, and no traffic goes with it.
    task automatic core_reset_now(int length, bit with_traffic = 1'b1);
      env.drive_resets(1'b0, env.reg_rst_n);
      repeat (length) @(env.clk_edge);
      @(env.clk_fall);
      if (with_traffic && !write_pending())
        first_cycle_traffic(reset_round++);
      env.drive_resets(1'b1, env.reg_rst_n);
    endtask

    task automatic core_reset(int length = 32, bit with_traffic = 1'b1);
      @(env.clk_fall);
      core_reset_now(length, with_traffic);
    endtask

    // A request is queued before reg_rst_n rises, so that it is raised in the first
    // reg_clk cycle after.
    task automatic reg_reset_now();
      env.drive_resets(env.rst_n, 1'b0);
      #16.05;
      if (env.reg_requests.size() == 0)
        env.reg_requests.push_back('{1'b0, REG_FORMAT, 32'h0});
      env.drive_resets(env.rst_n, 1'b1);
    endtask

    task automatic both_reset_now(bit with_traffic = 1'b1);
      env.drive_resets(env.rst_n, 1'b0);
      fork
        begin
          #16.05;
          if (env.reg_requests.size() == 0)
            env.reg_requests.push_back('{1'b0, REG_FORMAT, 32'h0});
          env.drive_resets(env.rst_n, 1'b1);
        end
        core_reset_now(32, with_traffic);
      join
    endtask

    // Traffic right after a core reset uses the registers' reset values.
    function automatic void first_cycle_traffic(int round);
      bit [23:0] tile = RESET_TILES + 24'(2 * round);
      surface = SURFACE_RESET;
      init_records(tile, 2);
      void'(split(tile, 1 + env.random.below(64)));
      merge(tile + 1);
      merge(tile);
    endfunction

    task automatic recover(surface_t target, string what);
      wait_idle(20000, what);
      program_surface(target);
      check_registers(what);
    endtask

    task automatic check_traffic(bit [23:0] tile, string what);
      packed_tile_t content;
      int first;
      first = env.board.history.size();
      content = split(tile, 1 + env.random.below(64));
      merge(tile);
      wait_idle(20000, what);
      expect_output(first + 1, content, what);
    endtask

    // Every run starts with both resets at their minimum lengths.
    task automatic power_on();
      #0.1;
      both_reset_now(1'b0);
      cycles(4);
    endtask

    task automatic finish_run();
      reg_write(REG_FLUSH, 32'h0);
      check_status("final flush");
      env.board.final_check();
      if (env.board.errors == 0) begin
        $display("run %s: %0d tiles, %0d plane commands, %0d cycles", test_name, env.board.history.size(),
                 env.board.plane_commands, env.cycle);
        $display("BENCH PASS");
      end else begin
        env.board.stop();
      end
      $finish;
    endtask

    // Throughput from the completion cycles of commands first + stride*k, for k from..to
    function automatic real tile_rate(int first, int stride, int from, int to, string what);
      longint start = env.board.history[first + stride * from].done;
      longint stop = env.board.history[first + stride * to].done;
      if (start < 0 || stop < 0 || stop < start) begin
        env.board.error($sformatf("%s: completion cycles missing", what));
        return 1.0e9;
      end
      return real'(stop - start) / real'(to - from);
    endfunction

    function automatic void expect_misses(int first, int stride, int from, int to, string what);
      for (int k = from; k <= to; k++)
        if (env.board.history[first + stride * k].hit) begin
          env.board.error($sformatf("%s: tile 0x%06h hit, so the stream is not all misses", what,
                                    env.board.history[first + stride * k].tile));
          return;
        end
    endfunction

    function automatic void expect_dirty_victims(int first, int from, int to, string what);
      for (int k = from; k <= to; k++)
        if (!env.board.history[first + k].dirty_victim) begin
          env.board.error($sformatf("%s: tile 0x%06h evicted no dirty victim", what, env.board.history[first + k].tile));
          return;
        end
    endfunction

    function automatic real larger(real a, real b);
      return (a > b) ? a : b;
    endfunction

    //----------------------------------------------------------------------------------------
    // workload

    task automatic run_workload();
      localparam int TILES = 1200;
      localparam bit [23:0] FIRST = 24'h001000;
      int first;
      real split_rate;
      real merge_rate;
      real mixed_rate;
      int latency = 0;
      real limit_alone = 64.0 / lanes * 1.02;
      real limit_mixed = 128.0 / lanes * 1.02;

      init_records(FIRST, 256 * ((TILES + 255) / 256));
      program_surface(SURFACE_MAIN);

      // The first 256 splits find the cache empty, and every later one misses and
      // evicts a dirty victim.
      $display("workload: %0d splits", TILES);
      first = env.board.history.size();
      for (int j = 0; j < TILES; j++)
        void'(split(FIRST + 24'(j), 1 + env.random.below(64)));
      wait_idle(TILES * 40, "split stream");
      split_rate = tile_rate(first, 1, 300, TILES - 16, "split stream");
      expect_misses(first, 1, 0, TILES - 1, "split stream");

      // The first 256 merges evict dirty victims, the rest clean ones.
      $display("workload: %0d merges", TILES);
      first = env.board.history.size();
      for (int j = 0; j < TILES; j++)
        merge(FIRST + 24'(j));
      wait_idle(TILES * 40, "merge stream");
      merge_rate = larger(tile_rate(first, 1, 16, 240, "merges with dirty victims"),
                          tile_rate(first, 1, 300, TILES - 16, "merges with clean victims"));
      expect_misses(first, 1, 0, TILES - 1, "merge stream");

      // Tiles are taken in line order here, so that each merge takes the line that the
      // split 128 tiles back has left dirty. Every tile misses, merges evict dirty victims
      // and splits evict clean ones.
      $display("workload: %0d splits and merges alternating", TILES);
      first = env.board.history.size();
      for (int j = 0; j < TILES; j++) begin
        void'(split(line_order_tile(FIRST, j), 1 + env.random.below(64)));
        merge(line_order_tile(FIRST, (j + 384) % TILES));
      end
      wait_idle(TILES * 80, "mixed stream");
      mixed_rate = larger(tile_rate(first, 2, 64, TILES - 64, "mixed splits"),
                          tile_rate(first + 1, 2, 64, TILES - 64, "mixed merges"));
      expect_misses(first, 1, 0, 2 * TILES - 1, "mixed stream");

      // Hits without contention: each split waits for the one before it, and its command
      // is taken before its beats are offered.
      $display("workload: split latency on hits");
      for (int k = 0; k < 32; k++)
        void'(split(FIRST + 24'(k), 1 + env.random.below(64)));
      wait_idle(4000, "latency warm-up");
      for (int k = 0; k < 32; k++) begin
        packed_tile_t content = make_tile(clear_value(FIRST + 24'(k)), 1 + env.random.below(64), surface.format);
        tile_command command;
        int number = env.board.history.size();
        env.pk_commands.push_back('{OP_SPLIT, FIRST + 24'(k)});
        wait_accepted(number, 200, "latency command");
        cycles(2);
        for (int b = 0; b < 4; b++)
          env.pk_beats.push_back(tile_beat(content, b));
        wait_idle(400, "latency split");
        command = env.board.history[number];
        if (!command.hit)
          env.board.error($sformatf("latency tile 0x%06h did not hit in the model", command.tile));
        if (command.first_line - command.fourth_beat > latency)
          latency = int'(command.first_line - command.fourth_beat);
      end

      $display("FIGURE lanes %0d", lanes);
      $display("FIGURE split_tile_cycles %0.3f", split_rate);
      $display("FIGURE merge_tile_cycles %0.3f", merge_rate);
      $display("FIGURE mixed_tile_cycles %0.3f", mixed_rate);
      $display("FIGURE split_latency_cycles %0d", latency);
      if (split_rate > limit_alone)
        env.board.error($sformatf("splits take %0.3f cycles a tile, more than %0.2f", split_rate, 64.0 / lanes));
      if (merge_rate > limit_alone)
        env.board.error($sformatf("merges take %0.3f cycles a tile, more than %0.2f", merge_rate, 64.0 / lanes));
      if (mixed_rate > limit_mixed)
        env.board.error($sformatf("mixed traffic takes %0.3f cycles a tile, more than %0.2f", mixed_rate, 128.0 / lanes));
      if (latency > 10)
        env.board.error($sformatf("split latency %0d cycles on a hit, more than 10", latency));
    endtask

    //----------------------------------------------------------------------------------------
    // walks

    // Splits over the tiles in order, then merges in the same order. The first 256 splits
    // fill the empty cache, and every later one evicts a dirty victim. The first 256 merges
    // evict the splits' dirty records and the rest clean ones.
    task automatic walk(string name, bit [23:0] tiles[$], output real split_rate, output real merge_rate);
      int count = tiles.size();
      int first;
      $display("walks: %0d %s splits", count, name);
      first = env.board.history.size();
      foreach (tiles[k])
        void'(split(tiles[k], 1 + env.random.below(64)));
      wait_idle(count * 100, {name, " splits"});
      expect_misses(first, 1, 0, count - 1, {name, " splits"});
      expect_dirty_victims(first, 256, count - 1, {name, " splits"});
      split_rate = tile_rate(first, 1, 272, count - 16, {name, " splits"});

      $display("walks: %0d %s merges", count, name);
      first = env.board.history.size();
      foreach (tiles[k])
        merge(tiles[k]);
      wait_idle(count * 100, {name, " merges"});
      expect_misses(first, 1, 0, count - 1, {name, " merges"});
      expect_dirty_victims(first, 0, 255, {name, " merges"});
      merge_rate = larger(tile_rate(first, 1, 16, 240, {name, " merges with dirty victims"}),
                          tile_rate(first, 1, 272, count - 16, {name, " merges with clean victims"}));
    endtask

    // One column of a surface 2,048 pixels wide (256 tiles a row), and two rows walked
    // together, column by column.
    task automatic run_walks();
      localparam int TILES_PER_ROW = 256;
      bit [23:0] column[$];
      bit [23:0] two_rows[$];
      real column_split;
      real column_merge;
      real two_row_split;
      real two_row_merge;
      real limit = 64.0 / lanes * 1.02;

      for (int row = 0; row < 512; row++)
        column.push_back(24'(TILES_PER_ROW * row));
      for (int row = 1024; row < 1028; row += 2)
        for (int col = 0; col < TILES_PER_ROW; col++) begin
          two_rows.push_back(24'(TILES_PER_ROW * row + col));
          two_rows.push_back(24'(TILES_PER_ROW * (row + 1) + col));
        end
      foreach (column[k])
        init_records(column[k], 1);
      foreach (two_rows[k])
        init_records(two_rows[k], 1);
      program_surface(SURFACE_MAIN);

      walk("column", column, column_split, column_merge);
      reg_write(REG_FLUSH, 32'h0);
      walk("two-row", two_rows, two_row_split, two_row_merge);

      $display("FIGURE column_split_tile_cycles %0.3f", column_split);
      $display("FIGURE column_merge_tile_cycles %0.3f", column_merge);
      $display("FIGURE tworow_split_tile_cycles %0.3f", two_row_split);
      $display("FIGURE tworow_merge_tile_cycles %0.3f", two_row_merge);
      if (column_split > limit)
        env.board.error($sformatf("column splits take %0.3f cycles a tile, more than %0.2f", column_split, 64.0 / lanes));
      if (column_merge > limit)
        env.board.error($sformatf("column merges take %0.3f cycles a tile, more than %0.2f", column_merge, 64.0 / lanes));
      if (two_row_split > limit)
        env.board.error($sformatf("two-row splits take %0.3f cycles a tile, more than %0.2f", two_row_split, 64.0 / lanes));
      if (two_row_merge > limit)
        env.board.error($sformatf("two-row merges take %0.3f cycles a tile, more than %0.2f", two_row_merge, 64.0 / lanes));
    endtask

    //----------------------------------------------------------------------------------------
    // directed

    task automatic test_split_then_merge();
      bit [23:0] tile = 24'h000042;
      packed_tile_t content;
      int first;
      $display("directed: split then merge of one tile in consecutive cycles");
      init_records(tile, 1);
      first = env.board.history.size();
      content = split(tile, 10);
      merge(tile);
      wait_idle(2000, "split then merge");
      expect_output(first + 1, content, "split then merge");
      if (env.board.history[first + 1].accepted != env.board.history[first].accepted + 1)
        $display("note: merge taken %0d cycles after the split",
                 env.board.history[first + 1].accepted - env.board.history[first].accepted);
    endtask

    task automatic test_merge_then_split_held();
      bit [23:0] tile = 24'h000077;
      packed_tile_t earlier;
      packed_tile_t later;
      int first;
      $display("directed: merge then split of one tile with pk_out held off");
      init_records(tile, 1);
      earlier = split(tile, 20);
      wait_idle(2000, "merge then split, set-up");
      env.pk_out_hold = 1'b1;
      first = env.board.history.size();
      merge(tile);
      later = split(tile, 33);
      wait_done(first + 1, 2000, "split behind a held merge");
      cycles(300);
      env.pk_out_hold = 1'b0;
      merge(tile);
      wait_idle(2000, "merge then split");
      expect_output(first, earlier, "merge before a split");
      expect_output(first + 2, later, "merge after a split");
    endtask

    task automatic test_same_index(bit [7:0] line, bit second_is_merge);
      bit [23:0] victim = tile_on_line(16'h0000, line);
      bit [23:0] one = tile_on_line(16'h0001, line);
      bit [23:0] two = tile_on_line(16'h0002, line);
      packed_tile_t victim_tile;
      packed_tile_t one_tile;
      packed_tile_t two_tile;
      int first;
      $display("directed: tiles 0x%06h and 0x%06h in consecutive cycles over a dirty victim", one, two);
      init_records(victim, 1);
      init_records(one, 1);
      init_records(two, 1);
      victim_tile = split(victim, 5);
      wait_idle(2000, "same index, set-up");
      one_tile = split(one, 7);
      if (second_is_merge) begin
        merge(two);
      end else begin
        two_tile = split(two, 9);
      end
      wait_idle(2000, "same index pair");
      first = env.board.history.size();
      merge(victim);
      merge(one);
      if (!second_is_merge)
        merge(two);
      wait_idle(2000, "same index merges");
      expect_output(first, victim_tile, "victim after a same-index pair");
      expect_output(first + 1, one_tile, "first of a same-index pair");
      if (!second_is_merge)
        expect_output(first + 2, two_tile, "second of a same-index pair");
    endtask

    task automatic test_split_twice();
      bit [23:0] tile = 24'h000093;
      packed_tile_t first_tile;
      packed_tile_t second_tile;
      int first;
      $display("directed: two splits of one tile, then a merge");
      init_records(tile, 1);
      first = env.board.history.size() + 2;
      first_tile = split(tile, 60);
      second_tile = split(tile, 3);
      merge(tile);
      wait_idle(2000, "split twice");
      expect_output(first, second_tile, "merge after two splits");
    endtask

    task automatic test_surface_switch();
      localparam bit [23:0] FIRST = 24'h002000;
      packed_tile_t contents[20];
      packed_tile_t other[10];
      int first;
      $display("directed: surface switch with dirty entries");
      program_surface(SURFACE_MAIN);
      init_records(FIRST, 20);
      for (int k = 0; k < 20; k++)
        contents[k] = split(FIRST + 24'(k), 1 + env.random.below(64));
      wait_idle(4000, "surface A splits");
      check_status("surface A dirty");

      surface = SURFACE_OTHER;
      init_records(FIRST, 20);
      program_surface(SURFACE_OTHER);
      check_status("after the switch");
      first = env.board.history.size();
      for (int k = 0; k < 5; k++)
        merge(FIRST + 24'(k));
      for (int k = 0; k < 10; k++)
        other[k] = split(FIRST + 24'(k), 1 + env.random.below(64));
      for (int k = 0; k < 10; k++)
        merge(FIRST + 24'(k));
      wait_idle(4000, "surface B traffic");
      for (int k = 0; k < 10; k++)
        expect_output(first + 15 + k, other[k], "surface B");

      program_surface(SURFACE_MAIN);
      first = env.board.history.size();
      for (int k = 0; k < 20; k++)
        merge(FIRST + 24'(k));
      wait_idle(4000, "surface A merges");
      for (int k = 0; k < 20; k++)
        expect_output(first + k, contents[k], "surface A after the switch back");
    endtask

    task automatic test_write_under_traffic();
      localparam int PAIRS = 500;
      localparam bit [23:0] SPLITS = 24'h003000;
      localparam bit [23:0] MERGES = 24'h004080;
      bit [31:0] writes[2][2] = '{'{REG_FLUSH, 32'h0}, '{REG_DEPTH_BASE, SURFACE_MAIN.depth_base}};
      $display("directed: register writes during sustained traffic in both directions");
      program_surface(SURFACE_MAIN);
      init_records(SPLITS, PAIRS);
      init_records(MERGES, PAIRS);
      for (int j = 0; j < PAIRS; j++) begin
        void'(split(SPLITS + 24'(j), 1 + env.random.below(64)));
        merge(MERGES + 24'(j));
      end
      cycles(400);
      foreach (writes[w]) begin
        longint start = env.cycle;
        if (env.pk_commands.size() < 100)
          env.board.error("traffic ran out before the register write");
        reg_write(writes[w][0][3:0], writes[w][1], 2000);
        $display("register %0d written in %0d cycles under traffic", writes[w][0], env.cycle - start);
        cycles(200);
      end
      wait_idle(PAIRS * 100, "traffic around register writes");
    endtask

    task automatic test_clear_merges();
      localparam bit [23:0] FIRST = 24'h005000;
      packed_tile_t content;
      int first;
      $display("directed: merges of clear tiles");
      init_records(FIRST, 17);
      first = env.board.history.size();
      for (int k = 0; k < 8; k++)
        merge(FIRST + 24'(k));
      content = split(FIRST + 24'd16, 0);
      merge(FIRST + 24'd16);
      wait_idle(4000, "clear merges");
      for (int k = 0; k < 8; k++) begin
        packed_tile_t output_tile = env.board.history[first + k].output_tile;
        for (int i = 0; i < 64; i++)
          if (packed_stencil(output_tile, i, surface.format) != clear_value(FIRST + 24'(k))) begin
            env.board.error($sformatf("clear tile 0x%06h pixel %0d stencil %02h", FIRST + 24'(k), i,
                                      packed_stencil(output_tile, i, surface.format)));
            break;
          end
      end
      expect_output(first + 9, content, "tile split with no exceptions");
    endtask

    task automatic test_address_wrap();
      localparam bit [23:0] FIRST = 24'd250;
      packed_tile_t contents[20];
      int first;
      $display("directed: bases that wrap");
      surface = SURFACE_WRAP;
      init_records(FIRST, 20);
      program_surface(SURFACE_WRAP);
      for (int k = 0; k < 20; k++)
        contents[k] = split(FIRST + 24'(k), random_exceptions());
      reg_write(REG_FLUSH, 32'h0);
      first = env.board.history.size() + env.pk_commands.size();
      for (int k = 0; k < 20; k++)
        merge(FIRST + 24'(k));
      wait_idle(4000, "wrapped surface");
      for (int k = 0; k < 20; k++)
        expect_output(first + k, contents[k], "wrapped surface");
      program_surface(SURFACE_MAIN);
    endtask

    task automatic test_software_records();
      bit [23:0] raw_tile = 24'h006001;
      bit [23:0] compressed_tile = 24'h006002;
      meta_t meta;
      record_t record;
      line_t line;
      bit [63:0] mask = 64'h8000_0100_0010_0003;
      int first;
      $display("directed: records written by software");
      program_surface(SURFACE_MAIN);

      // state 3 with every reserved bit set reads as RAW
      line = env.random.line();
      record = '1;
      record[7:0] = 8'h21;
      record[71:8] = 64'hFFFF_0000_FFFF_0000;
      env.board.software_write_record(meta_address(surface.meta_base, raw_tile), record);
      env.board.software_write_line(stencil_address(surface.stencil_base, raw_tile), line);

      // compressed, with bytes 0 to 8 of the line unlike the record
      meta = '0;
      meta.clear = 8'h40;
      meta.mask = mask;
      meta.state = STATE_COMPRESSED;
      meta.zmin = 9'h1A5;
      meta.zmax = 9'h0F3;
      env.board.software_write_record(meta_address(surface.meta_base, compressed_tile), encode_record(meta));
      line = env.random.line();
      env.board.software_write_line(stencil_address(surface.stencil_base, compressed_tile), line);

      first = env.board.history.size();
      merge(raw_tile);
      merge(compressed_tile);
      wait_idle(2000, "software records");
      for (int i = 0; i < 64; i++) begin
        if (packed_stencil(env.board.history[first].output_tile, i, surface.format) != env.board.memory.read(
              line_of(stencil_address(surface.stencil_base, raw_tile)))[8*i +: 8])
          env.board.error($sformatf("state 3 record: pixel %0d stencil not taken raw", i));
      end
      begin
        int position = 9;
        for (int i = 0; i < 64; i++) begin
          bit [7:0] expected = 8'h40;
          if (mask[i]) begin
            expected = line[8*position +: 8];
            position++;
          end
          if (packed_stencil(env.board.history[first + 1].output_tile, i, surface.format) != expected)
            env.board.error($sformatf("compressed record: pixel %0d stencil wrong", i));
        end
      end

      // The split writes the record back with its reserved bits at 0.
      void'(split(raw_tile, 4));
      void'(split(compressed_tile, 60));
      reg_write(REG_FLUSH, 32'h0);
      wait_idle(2000, "software records written back");
    endtask

    task automatic test_registers();
      bit [31:0] value;
      $display("directed: register map");
      reg_write(REG_FORMAT, 32'hFFFF_FFFF);
      expect_register(REG_FORMAT, 32'h0000_0001, "FORMAT upper bits");
      reg_write(REG_FORMAT, 32'hFFFF_FFFE);
      expect_register(REG_FORMAT, 32'h0000_0000, "FORMAT upper bits");
      expect_register(REG_FLUSH, 32'h0, "FLUSH read");
      for (int address = 6; address < 16; address++) begin
        reg_write(4'(address), 32'hA5A5_0000 | 32'(address));
        expect_register(4'(address), 32'h0, "unused address");
      end
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      program_surface(SURFACE_MAIN);
      check_registers("register map");
      check_status("register map");
    endtask

    //--------------------------------------------------------------------------------------
    // Scenarios from the metadata model checks. Each starts from a core reset with the
    // cache empty, and tiles A and B share index 0x05 while C has 0x06.

    task automatic scenario_start(string name);
      bit [23:0] tiles[3] = '{TILE_A, TILE_B, TILE_C};
      $display("directed: model check scenario, %s", name);
      core_reset(32, 1'b0);
      program_surface(SURFACE_MAIN);

      // Records start COMPRESSED, with their exception bytes in the L2.
      foreach (tiles[k]) begin
        meta_t meta = '0;
        meta.clear = clear_value(tiles[k]);
        meta.state = STATE_COMPRESSED;
        meta.mask = env.random.next() & env.random.next() & env.random.next();
        env.board.software_write_record(meta_address(surface.meta_base, tiles[k]), encode_record(meta));
        env.board.software_write_line(stencil_address(surface.stencil_base, tiles[k]), env.random.line());
      end
    endtask

    // The tile that a merge returns before any split, from what software left in the L2
    function automatic packed_tile_t initial_tile(bit [23:0] tile);
      depth_plane_t depth;
      meta_t meta = decode_record(env.l2.memory.read_record(meta_address(surface.meta_base, tile)));
      bit [31:0] line = line_of(depth_address(surface.depth_base, tile));
      for (int n = 0; n < 3; n++)
        depth[512*n +: 512] = env.l2.memory.read(line + n);
      return pack_tile(depth, expand(env.l2.memory.read(line_of(stencil_address(surface.stencil_base, tile))),
                                     meta.state, meta.clear, meta.mask), surface.format);
    endfunction

    task automatic scenario_same_tile();
      packed_tile_t first_tile;
      packed_tile_t second_tile;
      int first;
      scenario_start("same tile back to back");
      first_tile = make_tile(clear_value(TILE_A), 1 + env.random.below(64), surface.format);
      second_tile = make_tile(clear_value(TILE_A), 1 + env.random.below(64), surface.format);
      for (int b = 0; b < 4; b++)
        env.pk_beats.push_back(tile_beat(first_tile, b));
      for (int b = 0; b < 4; b++)
        env.pk_beats.push_back(tile_beat(second_tile, b));
      cycles(10);
      first = env.board.history.size();
      env.pk_commands.push_back('{OP_SPLIT, TILE_A});
      env.pk_commands.push_back('{OP_SPLIT, TILE_A});
      merge(TILE_A);
      wait_idle(2000, "same tile back to back");
      expect_output(first + 2, second_tile, "same tile back to back");
    endtask

    task automatic scenario_merge_split_miss();
      packed_tile_t original;
      int first;
      scenario_start("merge and split of one tile on a miss");
      original = initial_tile(TILE_A);
      first = env.board.history.size();
      merge(TILE_A);
      void'(split(TILE_A, 1 + env.random.below(64)));
      wait_idle(2000, "merge and split on a miss");
      expect_output(first, original, "merge and split on a miss");
    endtask

    task automatic scenario_write_back_before_refill();
      packed_tile_t second_a;
      int first;
      scenario_start("write-back before refill");
      first = env.board.history.size();
      void'(split(TILE_A, 1 + env.random.below(64)));
      void'(split(TILE_B, 1 + env.random.below(64)));
      void'(split(TILE_C, 1 + env.random.below(64)));
      second_a = split(TILE_A, 1 + env.random.below(64));
      wait_accepted(first, 200, "write-back before refill");
      env.pl_cmd_toggle = 1'b1;
      wait_idle(4000, "write-back before refill");
      env.pl_cmd_toggle = 1'b0;
      merge(TILE_A);
      wait_idle(2000, "write-back before refill, merge");
      expect_output(first + 4, second_a, "write-back before refill");
    endtask

    task automatic scenario_merge_held();
      packed_tile_t original;
      packed_tile_t changed;
      int first;
      scenario_start("merge held on pk_out");
      original = initial_tile(TILE_A);
      env.pk_out_hold = 1'b1;
      first = env.board.history.size();
      merge(TILE_A);
      changed = split(TILE_A, 1 + env.random.below(64));
      wait_accepted(first + 1, 2000, "merge held on pk_out");
      while (env.board.history[first + 1].depth_write_accepted < 0) begin
        @(env.clk_edge);
        if (env.cycle - env.board.history[first + 1].accepted > 2000)
          fatal("merge held on pk_out: the split's DEPTH_WRITE was not accepted");
      end
      env.pk_out_hold = 1'b0;
      merge(TILE_A);
      wait_idle(2000, "merge held on pk_out");
      expect_output(first, original, "merge held on pk_out");
      expect_output(first + 2, changed, "merge after the held merge");
    endtask

    // A FORMAT write issued once the merges' reads are out, with the returns far off. The
    // write must wait for the merges' last beats, so they come out in the old format.
    task automatic test_format_after_reads();
      localparam bit [23:0] FIRST = 24'h00D000;
      localparam int COUNT = 8;
      packed_tile_t contents[COUNT];
      int first;
      $display("directed: FORMAT written while merges wait for slow reads");
      program_surface(SURFACE_MAIN);
      init_records(FIRST, COUNT);
      for (int k = 0; k < COUNT; k++)
        contents[k] = split(FIRST + 24'(k), 1 + env.random.below(55));
      wait_idle(4000, "splits before slow reads");
      env.l2.read_delay = 400;
      first = env.board.history.size();
      for (int k = 0; k < COUNT; k++)
        merge(FIRST + 24'(k));
      wait_accepted(first + COUNT - 1, 2000, "merges before a FORMAT write");
      while (env.board.history[first + COUNT - 1].last_plane_command < 0) begin
        @(env.clk_edge);
        if (env.cycle - env.board.history[first + COUNT - 1].accepted > 2000)
          fatal("merges before a FORMAT write: reads not accepted");
      end
      surface.format = FORMAT_S8D24;
      reg_write(REG_FORMAT, {31'h0, FORMAT_S8D24}, 4000);
      wait_idle(4000, "merges across a FORMAT write");
      env.l2.read_delay = READ_DELAY;
      for (int k = 0; k < COUNT; k++)
        expect_output(first + k, contents[k], "merge before a FORMAT write");

      first = env.board.history.size();
      for (int k = 0; k < COUNT; k++)
        merge(FIRST + 24'(k));
      wait_idle(4000, "merges after a FORMAT write");
      for (int k = 0; k < COUNT; k++)
        expect_output(first + k, pack_tile(tile_depth(contents[k], FORMAT_D24S8),
                                           tile_stencil(contents[k], FORMAT_D24S8), FORMAT_S8D24),
                      "merge after a FORMAT write");
      program_surface(SURFACE_MAIN);
    endtask

    // A FLUSH issued while a split's lines wait on pl_out, which the L2 slice holds off.
    task automatic test_flush_held_data();
      localparam bit [23:0] FIRST = 24'h00D100;
      packed_tile_t content;
      int first;
      int merged;
      $display("directed: FLUSH written while a split's data waits on pl_out");
      program_surface(SURFACE_MAIN);
      init_records(FIRST, 1);
      env.pl_out_hold = 1'b1;
      first = env.board.history.size();
      content = split(FIRST, 30);
      wait_accepted(first, 2000, "split before a FLUSH");
      while (env.board.history[first].last_plane_command < 0) begin
        @(env.clk_edge);
        if (env.cycle - env.board.history[first].accepted > 2000)
          fatal("split before a FLUSH: writes not accepted");
      end
      env.reg_requests.push_back('{1'b1, REG_FLUSH, 32'h0});
      repeat (400) begin
        offer_command();
        @(env.clk_edge);
      end
      if (env.reg_requests.size() == 0)
        env.board.error("FLUSH acknowledged while the split's data waited on pl_out");
      env.pl_out_hold = 1'b0;
      wait_registers(4000, "FLUSH after held data");
      merged = env.board.history.size();
      merge(FIRST);
      wait_idle(4000, "merge after a FLUSH");
      expect_output(merged, content, "merge after a FLUSH with held data");
    endtask

    task automatic run_directed();
      offer_during_writes = 1'b1;
      program_surface(SURFACE_MAIN);
      test_registers();
      test_split_then_merge();
      test_merge_then_split_held();
      test_same_index(8'h05, 1'b0);
      test_same_index(8'h06, 1'b1);
      test_split_twice();
      test_clear_merges();
      check_status("directed collisions");
      test_surface_switch();
      test_write_under_traffic();
      check_status("writes under traffic");
      test_address_wrap();
      test_software_records();
      test_format_after_reads();
      test_flush_held_data();
      check_status("directed");
      scenario_same_tile();
      scenario_merge_split_miss();
      scenario_write_back_before_refill();
      scenario_merge_held();
      check_status("model check scenarios");
    endtask

    //----------------------------------------------------------------------------------------
    // exceptions

    task automatic check_vectors(string path, bit [23:0] first);
      int count;
      bit format;
      int number;
      foreach (words[k])
        words[k] = '0;
      $readmemh(path, words);
      count = int'(words[0]);
      if (count == 0 || count > 50)
        fatal($sformatf("no tile vectors read from %s", path));
      format = words[1][0];
      $display("exceptions: %0d tiles from %s", count, path);

      surface = SURFACE_MAIN;
      surface.format = format;
      program_surface(surface);
      for (int k = 0; k < count; k++) begin
        meta_t meta = '0;
        meta.clear = words[1 + 10 * k][15:8];
        env.board.software_write_record(meta_address(surface.meta_base, first + 24'(k)), encode_record(meta));
      end

      // the bench's model against the reference model's vectors
      for (int k = 0; k < count; k++) begin
        line_t header = words[1 + 10 * k];
        packed_tile_t tile = {words[5 + 10 * k], words[4 + 10 * k], words[3 + 10 * k], words[2 + 10 * k]};
        depth_plane_t depth = tile_depth(tile, format);
        meta_t meta;
        line_t line;
        enables_t enables;
        meta.clear = header[15:8];
        compact(tile_stencil(tile, format), meta.clear, meta.state, meta.mask, line, enables);
        depth_range(depth, meta.zmin, meta.zmax);
        if (encode_record(meta) != header[383:256] || enables != words[10 + 10 * k][63:0] ||
            depth != {words[8 + 10 * k], words[7 + 10 * k], words[6 + 10 * k]})
          fatal($sformatf("bench model and reference model disagree on vector %0d of %s", k, path));
        push_split(first + 24'(k), tile);
      end
      wait_idle(4000, "vector splits");

      // the block's lines against the vectors
      for (int k = 0; k < count; k++) begin
        bit [23:0] tile = first + 24'(k);
        bit [31:0] depth_line = line_of(depth_address(surface.depth_base, tile));
        bit [31:0] stencil_line = line_of(stencil_address(surface.stencil_base, tile));
        enables_t enables = words[10 + 10 * k][63:0];
        for (int n = 0; n < 3; n++)
          if (env.l2.memory.read(depth_line + n) != words[6 + n + 10 * k])
            env.board.error($sformatf("vector %0d: depth line %0d differs", k, n));
        if (enables == '0) begin
          if (env.l2.last_enables.exists(stencil_line))
            env.board.error($sformatf("vector %0d: stencil line written for a clear tile", k));
        end else if (!env.l2.last_enables.exists(stencil_line) || env.l2.last_enables[stencil_line] != enables) begin
          env.board.error($sformatf("vector %0d: stencil line not written with enables %016h", k, enables));
        end else begin
          for (int b = 0; b < 64; b++)
            if (enables[b] && env.l2.memory.read(stencil_line)[8*b +: 8] != words[9 + 10 * k][8*b +: 8])
              env.board.error($sformatf("vector %0d: stencil byte %0d differs", k, b));
        end
      end

      reg_write(REG_FLUSH, 32'h0);
      wait_idle(4000, "vector flush");
      for (int k = 0; k < count; k++)
        if (env.l2.memory.read_record(meta_address(surface.meta_base, first + 24'(k))) != words[1 + 10 * k][383:256])
          env.board.error($sformatf("vector %0d: record written back differs", k));

      number = env.board.history.size();
      for (int k = 0; k < count; k++)
        merge(first + 24'(k));
      wait_idle(4000, "vector merges");
      for (int k = 0; k < count; k++)
        expect_output(number + k, {words[5 + 10 * k], words[4 + 10 * k], words[3 + 10 * k], words[2 + 10 * k]},
                      $sformatf("vector %0d of %s", k, path));
    endtask

    task automatic run_exceptions();
      localparam bit [23:0] FIRST = 24'h007000;
      packed_tile_t contents[65];
      int first;
      check_vectors("tests/cases/tile_d24s8.hex", 24'h006800);
      check_vectors("tests/cases/tile_s8d24.hex", 24'h006900);

      // every count in each format, merged in both formats
      for (int format = 0; format < 2; format++) begin
        surface = SURFACE_MAIN;
        surface.format = format[0];
        init_records(FIRST + 24'(256 * format), 65);
        program_surface(surface);
        first = env.board.history.size() + 65;
        for (int n = 0; n <= 64; n++)
          contents[n] = split(FIRST + 24'(256 * format + n), n);
        for (int n = 0; n <= 64; n++)
          merge(FIRST + 24'(256 * format + n));
        wait_idle(8000, "exception counts");
        for (int n = 0; n <= 64; n++)
          expect_output(first + n, contents[n], $sformatf("%0d exceptions", n));
        check_status("exception counts");
        surface.format = !format[0];
        program_surface(surface);
        first = env.board.history.size();
        for (int n = 0; n <= 64; n++)
          merge(FIRST + 24'(256 * format + n));
        wait_idle(8000, "exception counts in the other format");
        for (int n = 0; n <= 64; n++)
          expect_output(first + n, pack_tile(tile_depth(contents[n], format[0]),
                                             tile_stencil(contents[n], format[0]), !format[0]),
                        $sformatf("%0d exceptions, other format", n));
      end
    endtask

    //----------------------------------------------------------------------------------------
    // backpressure

    // Tiles over 16 lines and three tags, so that hits, dirty victims and collisions
    // of every kind are common.
    function automatic bit [23:0] pool_tile(int pick);
      return tile_on_line(16'h0080 + 16'(pick / 16), 8'(pick % 16));
    endfunction

    function automatic void init_pool(int pool);
      for (int k = 0; k < pool; k++)
        init_records(pool_tile(k), 1);
    endfunction

    task automatic random_traffic(int count, int pool);
      for (int k = 0; k < count; k++) begin
        bit [23:0] tile = pool_tile(env.random.below(pool));
        if (env.random.chance(50))
          void'(split(tile, random_exceptions()));
        else
          merge(tile);
      end
    endtask

    task automatic run_backpressure();
      localparam int POOL = 48;
      int first;
      init_pool(POOL);
      program_surface(SURFACE_MAIN);
      env.input_gap_percent = 30;
      env.pk_out_stall_percent = 40;
      env.pl_cmd_stall_percent = 40;
      env.pl_out_stall_percent = 40;
      env.return_gap_percent = 30;
      for (int round = 0; round < 4; round++) begin
        $display("backpressure: round %0d", round);
        random_traffic(300, POOL);
        wait_idle(60000, "random traffic under back-pressure");
        check_status("back-pressure");
        if (round == 1) begin
          surface.format = FORMAT_S8D24;
          program_surface(surface);
        end
      end

      // pl_out held nearly always, so the line FIFO stays full while its pointers go round
      $display("backpressure: pl_out nearly always held");
      env.pl_out_stall_percent = 90;
      for (int k = 0; k < 80; k++)
        void'(split(pool_tile(k % POOL), random_exceptions()));
      wait_idle(60000, "splits with pl_out held");
      env.pl_out_stall_percent = 40;

      first = env.board.history.size();
      for (int k = 0; k < POOL; k++)
        merge(pool_tile(k));
      wait_idle(20000, "pool merges");
      env.input_gap_percent = 0;
      env.pk_out_stall_percent = 0;
      env.pl_cmd_stall_percent = 0;
      env.pl_out_stall_percent = 0;
      env.return_gap_percent = 0;

      full_queue_rounds();
    endtask

    // Full output queues at every store position
    //
    // Each output port has a queue of eleven: the output register and ten entries behind
    // it. The block starts a tile only when four places are free, so two tiles fill eight
    // places with the port held, one transfer lets a third tile in, and the queue is then
    // full. A round passes eleven lines or beats through the ten entries, so each round
    // leaves the queue full one entry further on, and ten rounds fill it at every entry.
    localparam int FULL_ROUNDS = 10;
    localparam int FULL_SETTLE = 100;
    localparam int FULL_HOLD = 40;

    function automatic void allow_out(bit plane_side, int transfers);
      if (plane_side)
        env.pl_out_allowance = transfers;
      else
        env.pk_out_allowance = transfers;
    endfunction

    function automatic int out_allowance(bit plane_side);
      return plane_side ? env.pl_out_allowance : env.pk_out_allowance;
    endfunction

    // The port is held from the start of the round, so that the queue starts empty and
    // only the first line or beat skips the entries.
    task automatic full_queue_round(bit plane_side, bit [23:0] fill_tiles[3], bit [23:0] other, string what);
      int first = env.board.history.size();
      longint start;
      allow_out(plane_side, 0);
      if (plane_side) begin
        merge(other);
        foreach (fill_tiles[k])
          void'(split(fill_tiles[k], 1 + env.random.below(64)));
      end else begin
        foreach (fill_tiles[k])
          merge(fill_tiles[k]);
      end
      cycles(FULL_SETTLE);

      allow_out(plane_side, 1);
      start = env.cycle;
      while (out_allowance(plane_side) != 0) begin
        @(env.clk_edge);
        if (env.cycle - start > 200)
          fatal($sformatf("%s: no transfer after the port was released for one", what));
      end
      cycles(FULL_SETTLE);

      // The other direction runs while the queue stays full.
      if (!plane_side)
        void'(split(other, 1 + env.random.below(64)));
      cycles(FULL_HOLD);
      allow_out(plane_side, -1);
      wait_idle(4000, what);

      // Every tile must hit, since a fill behind the held writes would keep the queue from
      // filling.
      for (int n = first; n < env.board.history.size(); n++)
        if (!env.board.history[n].hit)
          env.board.error($sformatf("%s: tile 0x%06h missed in the model", what, env.board.history[n].tile));
    endtask

    // Splits fill pl_out while a merge runs, and merges fill pk_out while a split runs.
    // The merged tiles are split again in turn, so that their beats change between rounds.
    task automatic full_queue_rounds();
      bit [23:0] split_tiles[3];
      bit [23:0] merge_tiles[3];
      for (int k = 0; k < 3; k++) begin
        split_tiles[k] = tile_on_line(16'h0090, 8'(8'h40 + k));
        merge_tiles[k] = tile_on_line(16'h0090, 8'(8'h48 + k));
        init_records(split_tiles[k], 1);
        init_records(merge_tiles[k], 1);
        void'(split(split_tiles[k], 1 + env.random.below(64)));
        void'(split(merge_tiles[k], 1 + env.random.below(64)));
      end
      wait_idle(4000, "full queue set-up");

      $display("backpressure: pl_out full at every entry");
      for (int round = 0; round < FULL_ROUNDS; round++)
        full_queue_round(1'b1, split_tiles, merge_tiles[round % 3], $sformatf("pl_out full, round %0d", round));
      $display("backpressure: pk_out full at every entry");
      for (int round = 0; round < FULL_ROUNDS; round++)
        full_queue_round(1'b0, merge_tiles, merge_tiles[round % 3], $sformatf("pk_out full, round %0d", round));
    endtask

    //----------------------------------------------------------------------------------------
    // resets

    task automatic apply_reset(reset_kind_t kind);
      case (kind)
        CORE_RESET: core_reset(32);
        REGISTER_RESET: begin
          @(env.reg_edge);
          #0.5;
          reg_reset_now();
        end
        default: begin
          @(env.clk_fall);
          both_reset_now();
        end
      endcase
    endtask

    // Starts the given register write and applies a reset in its reg_clk cycle number
    // `when`, counted from the request.
    task automatic handshake_reset(reset_kind_t kind, int when, bit [3:0] address, bit [31:0] data);
      bit pending;
      env.reg_requests.push_back('{1'b1, address, data});
      while (!env.reg_requesting)
        @(env.reg_edge);
      repeat (when) @(env.reg_edge);
      #0.5;
      case (kind)
        CORE_RESET: begin
          // A write acknowledged while the reset was already low was applied and then
          // cleared by the reset, so only one still open after the reset is redone.
          @(env.clk_fall);
          core_reset_now(32);
          pending = env.reg_requests.size() > 0;
        end
        REGISTER_RESET: reg_reset_now();
        default: begin
          @(env.clk_fall);
          pending = env.reg_requests.size() > 0;
          both_reset_now();
        end
      endcase
      wait_registers(4000, "request cut by a reset");
      if (kind == REGISTER_RESET || pending)
        expect_register(address, data, $sformatf("write cut in reg_clk cycle %0d", when));
    endtask

    task automatic handshake_resets(reset_kind_t kind);
      int length;
      string name = reset_name(kind);
      longint start;
      program_surface(SURFACE_MAIN);
      start = env.reg_edges;
      reg_write(REG_DEPTH_BASE, SURFACE_MAIN.depth_base);
      while (!env.reg_idle)
        @(env.reg_edge);
      length = int'(env.reg_edges - start) + 3;
      $display("reset %s: in each of %0d cycles of a register handshake", name, length);
      for (int when = 0; when < length; when++) begin
        handshake_reset(kind, when, REG_DEPTH_BASE, 32'h0A00_0000 + 32'(when << 12));

        // A register reset leaves the core's registers, so only the base written is restored.
        if (kind == REGISTER_RESET) begin
          wait_idle(20000, "after a register reset in a handshake");
          reg_write(REG_DEPTH_BASE, surface.depth_base);
          check_registers("after a register reset in a handshake");
        end else begin
          recover(SURFACE_MAIN, "after a reset in a handshake");
        end
        check_traffic(24'h008000 + 24'(when), "after a reset in a handshake");
      end
    endtask

    task automatic flush_reset(reset_kind_t kind);
      localparam bit [23:0] FIRST = 24'h009000;
      string name = reset_name(kind);
      $display("reset %s: during a flush", name);
      program_surface(SURFACE_MAIN);
      init_records(FIRST, 200);
      for (int k = 0; k < 200; k++)
        void'(split(FIRST + 24'(k), 1 + env.random.below(64)));
      wait_idle(4000, "splits before a flush");
      begin
        longint seen = env.board.plane_commands;
        longint start = env.cycle;
        env.reg_requests.push_back('{1'b1, REG_FLUSH, 32'h0});
        while (env.board.plane_commands < seen + 40) begin
          @(env.clk_edge);
          if (env.cycle - start > 4000)
            fatal("flush wrote back fewer than 40 records");
        end
      end
      apply_reset(kind);
      wait_registers(8000, "flush cut by a reset");
      recover(SURFACE_MAIN, "after a reset during a flush");
      init_records(FIRST, 200);
      check_traffic(FIRST + 24'd300, "after a reset during a flush");
    endtask

    task automatic mid_tile_resets();
      bit [23:0] tile = 24'h00A000;
      packed_tile_t content;

      program_surface(SURFACE_MAIN);
      init_records(tile, 64);

      $display("reset core: two beats into a split");
      env.pk_commands.push_back('{OP_SPLIT, tile});
      content = make_tile(clear_value(tile), 30, surface.format);
      env.pk_beats.push_back(tile_beat(content, 0));
      env.pk_beats.push_back(tile_beat(content, 1));
      while (env.pk_beats.size() > 0 || env.pk_commands.size() > 0)
        @(env.clk_edge);
      cycles(3);
      core_reset(32);
      recover(SURFACE_MAIN, "reset in a split");
      init_records(tile, 64);

      $display("reset core: two beats into a merge");
      void'(split(tile + 1, 12));
      wait_idle(2000, "split before a merge");
      env.pk_out_allowance = 2;
      merge(tile + 1);
      while (env.pk_out_allowance != 0)
        @(env.clk_edge);
      cycles(5);
      core_reset(32);
      recover(SURFACE_MAIN, "reset in a merge");
      init_records(tile, 64);

      $display("reset core: write data held off");
      env.pl_out_hold = 1'b1;
      void'(split(tile + 2, 40));
      void'(split(tile + 3, 40));
      cycles(60);
      core_reset(32);
      recover(SURFACE_MAIN, "reset with write data held");
      init_records(tile, 64);

      $display("reset core: reads outstanding");
      for (int k = 4; k < 12; k++)
        merge(tile + 24'(k));
      cycles(20);
      core_reset(32);
      recover(SURFACE_MAIN, "reset with reads outstanding");
      init_records(tile, 64);
      check_traffic(tile + 20, "after mid-tile resets");
    endtask

    // Random traffic cut by a reset at a random cycle, several times over
    task automatic random_point_resets(reset_kind_t kind, int rounds);
      string name = reset_name(kind);
      for (int round = 0; round < rounds; round++) begin
        int delay = 10 + env.random.below(300);
        $display("reset %s: random traffic cut after %0d cycles", name, delay);
        program_surface(SURFACE_MAIN);
        init_pool(48);
        env.pk_out_stall_percent = 20;
        env.pl_out_stall_percent = 20;
        random_traffic(120, 48);
        cycles(delay);
        apply_reset(kind);
        env.pk_out_stall_percent = 0;
        env.pl_out_stall_percent = 0;
        recover(SURFACE_MAIN, "after a reset in random traffic");
        check_status("after a reset in random traffic");
      end
    endtask

    // A core reset in each cycle after a split's fourth beat, so that it meets the tile
    // in every stage of compaction. Whatever of the tile reaches the plane side before the
    // reset takes effect must be what the model expects.
    task automatic compaction_resets();
      localparam bit [23:0] FIRST = 24'h00C000;
      $display("reset core: in each of 16 cycles after a split's fourth beat");
      for (int when = 0; when < 16; when++) begin
        program_surface(SURFACE_MAIN);
        init_records(FIRST + 24'(when), 1);
        void'(split(FIRST + 24'(when), 1 + env.random.below(64)));
        while (env.pk_beats.size() > 0)
          @(env.clk_edge);
        repeat (when) @(env.clk_edge);
        core_reset(32, 1'b0);
        wait_idle(4000, "after a reset in compaction");
      end
      recover(SURFACE_MAIN, "after resets in compaction");
      check_traffic(FIRST + 24'd32, "after resets in compaction");
    endtask

    // With scan_mode at 1 each reset follows its pin, so reg_ack falls with reg_rst_n even
    // while the core still holds its acknowledge. The protocol checks watch reg_ack.
    task automatic scan_mode_resets();
      $display("reset register: with scan_mode at 1");
      wait_idle(20000, "before scan mode");
      env.drive_scan_mode(1'b1);
      cycles(8);
      env.reg_requests.push_back('{1'b0, REG_FORMAT, 32'h0});
      wait_registers(2000, "read in scan mode");
      #0.5;
      env.drive_resets(env.rst_n, 1'b0);
      #16.05;
      env.drive_resets(env.rst_n, 1'b1);
      cycles(20);
      core_reset(32, 1'b0);
      recover(SURFACE_MAIN, "after resets in scan mode");
      check_traffic(24'h00B100, "in scan mode");
      env.drive_scan_mode(1'b0);
      cycles(8);
      check_traffic(24'h00B101, "after scan mode");
    endtask

    // A write held off by pk_out is cut by a register reset, and a different write takes
    // its place. That one must wait for the core to finish the first, so that its own
    // value is applied rather than being acknowledged by the first write's completion.
    task automatic held_write_reset();
      localparam bit [23:0] FIRST = 24'h00B000;
      bit [31:0] moved = SURFACE_MAIN.depth_base + 32'h0010_0000;
      $display("reset register: in a write held off by pk_out, then a different write");
      program_surface(SURFACE_MAIN);
      init_records(FIRST, 4);
      for (int k = 0; k < 4; k++)
        void'(split(FIRST + 24'(k), 1 + env.random.below(64)));
      wait_idle(4000, "splits before a held write");
      env.pk_out_hold = 1'b1;
      for (int k = 0; k < 4; k++)
        merge(FIRST + 24'(k));
      cycles(20);
      env.reg_requests.push_back('{1'b1, REG_DEPTH_BASE, SURFACE_MAIN.depth_base});
      while (!env.reg_requesting)
        @(env.reg_edge);
      cycles(60);
      @(env.reg_edge);
      #0.5;
      env.drive_resets(env.rst_n, 1'b0);
      #16.05;
      env.reg_requests[0].data = moved;
      env.board.registers[$].data = moved;
      env.drive_resets(env.rst_n, 1'b1);
      cycles(200);
      if (env.reg_requests.size() == 0)
        env.board.error("write after a register reset acknowledged while the first write was held");
      env.pk_out_hold = 1'b0;
      wait_registers(4000, "write after a register reset");
      expect_register(REG_DEPTH_BASE, moved, "write after a register reset in a held write");
      wait_idle(4000, "merges behind a held write");
      reg_write(REG_DEPTH_BASE, SURFACE_MAIN.depth_base);
      check_traffic(FIRST + 24'd8, "after a held write");
    endtask

    // A core reset drops dirty records while the L2 slice keeps the planes and the record
    // last written back. One tile starts from a CLEAR record with value 0, the other from
    // a COMPRESSED record that an earlier split and flush left. Without a flush before the
    // reset, each merge decodes the new planes with the stale record.
    task automatic dirty_record_reset(bit flush_first);
      localparam bit [23:0] CLEAR_TILE = 24'h00E000;
      localparam bit [23:0] COMPRESSED_TILE = 24'h00E001;
      packed_tile_t clear_split;
      packed_tile_t compressed_split;
      packed_tile_t expected;
      meta_t stale;
      bit [31:0] stencil_line;
      int first;
      $display("reset core: dirty records %s", flush_first ? "flushed first" : "lost");
      program_surface(SURFACE_MAIN);
      env.board.software_write_record(meta_address(surface.meta_base, CLEAR_TILE), encode_record('0));
      init_records(COMPRESSED_TILE, 1);
      void'(split(COMPRESSED_TILE, 12));
      reg_write(REG_FLUSH, 32'h0);
      wait_idle(4000, "split before dirty records");
      stale = decode_record(env.l2.memory.read_record(meta_address(surface.meta_base, COMPRESSED_TILE)));
      if (stale.state != STATE_COMPRESSED)
        fatal("dirty records: the first split left no COMPRESSED record");

      clear_split = make_tile(8'h00, 30, surface.format);
      push_split(CLEAR_TILE, clear_split);
      compressed_split = split(COMPRESSED_TILE, 40);
      wait_idle(4000, "splits that leave dirty records");
      if (flush_first)
        reg_write(REG_FLUSH, 32'h0);
      core_reset(32, 1'b0);
      recover(SURFACE_MAIN, "after a reset with dirty records");
      check_status("after a reset with dirty records");

      first = env.board.history.size();
      merge(CLEAR_TILE);
      merge(COMPRESSED_TILE);
      wait_idle(4000, "merges after a reset with dirty records");
      if (flush_first) begin
        expect_output(first, clear_split, "CLEAR record, flushed before the reset");
        expect_output(first + 1, compressed_split, "COMPRESSED record, flushed before the reset");
      end else begin
        line_t zeros = '0;
        expected = pack_tile(tile_depth(clear_split, surface.format), zeros, surface.format);
        expect_output(first, expected, "stale CLEAR record");
        stencil_line = line_of(stencil_address(surface.stencil_base, COMPRESSED_TILE));
        expected = pack_tile(tile_depth(compressed_split, surface.format),
                             expand(env.l2.memory.read(stencil_line), stale.state, stale.clear, stale.mask),
                             surface.format);
        expect_output(first + 1, expected, "stale COMPRESSED record");
      end
    endtask

    // A reset pin falls a third of a period after an edge of its clock while pl_cmd holds a
    // command that the L2 slice does not take, and reg_ack is high. The protocol checks see
    // that no output moves before the next edge and that the command and its payload stay
    // until the reset takes effect.
    task automatic mid_cycle_reset(reset_kind_t kind);
      localparam bit [23:0] FIRST = 24'h00E100;
      string name = reset_name(kind);
      $display("reset %s: pin falls a third of a period after an edge, pl_cmd held", name);
      program_surface(SURFACE_MAIN);
      init_records(FIRST, 8);
      env.pl_cmd_hold = 1'b1;
      for (int k = 0; k < 8; k++)
        void'(split(FIRST + 24'(k), 1 + env.random.below(64)));
      do
        @(env.clk_edge);
      while (!env.pl_cmd_offered);
      cycles(20);

      // The master takes reg_ack at an edge and drops its request, and the block keeps
      // reg_ack high for a few more reg_clk edges.
      env.reg_requests.push_back('{1'b0, REG_FORMAT, 32'h0});
      do begin
        @(env.reg_edge);
        #0.1;
      end while (env.reg_requests.size() > 0);
      case (kind)
        CORE_RESET: begin
          @(env.clk_edge);
          #(period_ns / 3.0);
          core_reset_now(32);
        end
        REGISTER_RESET: begin
          #(4.0 / 3.0 - 0.1);
          reg_reset_now();
          env.pl_cmd_hold = 1'b0;
        end
        default: begin
          @(env.clk_edge);
          #(period_ns / 3.0);
          both_reset_now();
        end
      endcase
      recover(SURFACE_MAIN, "after a reset a third of a period after an edge");
      check_traffic(FIRST + 24'd16, "after a reset a third of a period after an edge");
    endtask

    task automatic run_reset(reset_kind_t kind);
      program_surface(SURFACE_MAIN);
      mid_cycle_reset(kind);
      random_point_resets(kind, 4);
      handshake_resets(kind);
      flush_reset(kind);
      if (kind == CORE_RESET) begin
        mid_tile_resets();
        compaction_resets();
        dirty_record_reset(1'b0);
        dirty_record_reset(1'b1);
      end
      if (kind == REGISTER_RESET) begin
        held_write_reset();
        scan_mode_resets();
      end
    endtask

    task automatic run();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("lanes=%d", lanes));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("period_ns=%f", period_ns));
      env.random.seed(seed);
      $display("run %s, seed %0d, %0d lanes", test_name, seed, lanes);
      power_on();
      case (test_name)
        "workload": run_workload();
        "directed": run_directed();
        "exceptions": run_exceptions();
        "backpressure": run_backpressure();
        "walks": run_walks();
        "reset_core": run_reset(CORE_RESET);
        "reset_reg": run_reset(REGISTER_RESET);
        "reset_both": run_reset(BOTH_RESETS);
        default: fatal($sformatf("no run named %s", test_name));
      endcase
      finish_run();
    endtask

  endclass

endpackage
