`timescale 1ns / 1ps

// Scoreboard: a sequential model of the block in pk_cmd order, checked against every plane
// command, write line and packed beat that the block gives
package dsplane_scoreboard_pkg;

  import dsplane_tb_pkg::*;

  // One command accepted on pk_cmd
  class tile_command;
    int number;
    bit op;
    bit [23:0] tile;
    longint accepted;
    bit hit;
    bit dirty_victim;
    longint fourth_beat = -1;
    longint first_line = -1;
    longint depth_write_accepted = -1;
    longint last_plane_command = -1;
    longint done = -1;
    longint finished = -1;
    int beats_out;
    packed_tile_t output_tile;
  endclass

  // One plane command that the model expects
  class plane_event;
    bit [2:0] op;
    command_address_t address;
    record_t record;
    line_t lines[3];
    enables_t enables;
    int index;
    bit last;
    tile_command command;
  endclass

  // One plane command accepted on pl_cmd, with its write data once the L2 slice has it all
  class observed_command;
    bit [2:0] op;
    command_address_t address;
    record_t record;
    longint accepted;
    plane_event expected;
    bit data_done;
    bit compared;
    line_t lines[3];
    enables_t enables[3];
    longint first_present = -1;
    longint data_cycle = -1;
  endclass

  // A register write, placed among the pk_cmd commands at its hold edge
  class register_event;
    bit [3:0] address;
    bit [31:0] data;
    realtime taken = -1;
    int edges_after;
    int core_edges;
    longint hold_edge = -1;
    int position = -1;
    tile_command first_after;
    bit unchecked;
    longint acknowledged = -1;
    bit resolved;
  endclass

  // A write taken at a reg_clk edge passes the two synchronizer flops at the first two clk
  // edges after it. The core steps its state at the third, raises hold_cmds at the next
  // and pk_cmd_ready falls at the one after, so pk_cmd is held from the sixth edge on.
  localparam int REQUEST_SYNC_EDGES = 2;
  localparam int HOLD_EDGES = 3;

  class scoreboard;
    longint cycle;
    int errors;
    int error_limit = 10;
    bit finished;
    string first_error = "";

    // model registers and cache
    bit format;
    bit [31:0] depth_base;
    bit [31:0] stencil_base;
    bit [31:0] meta_base;
    bit cache_valid[256];
    bit cache_dirty[256];
    bit [15:0] cache_tag[256];
    meta_t cache_meta[256];
    line_memory shadow = new;
    line_memory memory;

    // observed inputs
    tile_command history[$];
    tile_command waiting[$];
    line_t partial_beats[$];
    packed_tile_t split_tiles[$];
    longint split_fourth[$];
    register_event registers[$];
    register_event drain_checks[$];
    int drain_next;

    // expected and observed plane traffic
    plane_event split_writes[$];
    plane_event merge_reads[$];
    plane_event index_queue[256][$];
    int index_pending;
    observed_command observed[$];
    longint plane_commands;
    int writes_without_data;
    line_t expected_beats[$];
    tile_command expected_beat_command[$];
    line_t observed_beats[$];
    longint observed_beat_cycle[$];

    function new(line_memory l2_memory);
      memory = l2_memory;
    endfunction

    // The run ends at the end of the time step in which $finish is called, so errors
    // after the limit are counted but not printed, and the verdict stays the last line.
    function void error(string message);
      errors++;
      if (errors == 1)
        first_error = message;
      if (errors > error_limit)
        return;
      $display("ERROR cycle %0d: %s", cycle, message);
      if (errors == error_limit)
        stop();
    endfunction

    function void stop();
      if (finished)
        return;
      finished = 1'b1;
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
      $finish;
    endfunction

    // Inputs from the monitors

    function void note_pk_cmd(bit op, bit [23:0] tile);
      tile_command command = new;
      command.number = history.size();
      command.op = op;
      command.tile = tile;
      command.accepted = cycle;
      history.push_back(command);
      waiting.push_back(command);
      if (registers.size() > 0 && !registers[$].resolved && registers[$].hold_edge >= 0 &&
          registers[$].first_after == null) begin
        register_event write = registers[$];
        write.first_after = command;
        if (cycle == write.hold_edge && !write.unchecked)
          error($sformatf("register write %0d: pk_cmd taken at the write's hold edge, clk edge %0d after the request was taken",
                          write.address, write.edges_after));
      end
    endfunction

    function void note_pk_in(line_t beat);
      partial_beats.push_back(beat);
      if (partial_beats.size() == 4) begin
        split_tiles.push_back({partial_beats[3], partial_beats[2], partial_beats[1], partial_beats[0]});
        split_fourth.push_back(cycle);
        partial_beats.delete();
      end
    endfunction

    // Called at every rising clk edge before the edge's transfers. The commands taken
    // before the hold edge come before the write, the rest after it. A clk edge at the
    // time of the reg_clk edge counts as edge 0, since its synchronizer flop takes the old
    // request. The synchronizer runs on through a core reset, while the core starts its
    // steps again from the first edge out of reset.
    function void note_clk_edge(bit core_running);
      register_event write;
      if (registers.size() == 0 || registers[$].resolved)
        return;
      write = registers[$];
      if (write.taken < 0 || write.hold_edge >= 0)
        return;
      if ($realtime > write.taken)
        write.edges_after++;
      if (!core_running)
        write.core_edges = 0;
      else if (write.edges_after > REQUEST_SYNC_EDGES)
        write.core_edges++;
      if (write.core_edges > HOLD_EDGES) begin
        write.hold_edge = cycle;
        write.position = history.size();
      end
    endfunction

    function bit hold_reached();
      return registers.size() > 0 && !registers[$].resolved && registers[$].hold_edge >= 0;
    endfunction

    function void note_pk_out(line_t beat);
      observed_beats.push_back(beat);
      observed_beat_cycle.push_back(cycle);
    endfunction

    function observed_command note_pl_cmd(bit [2:0] op, command_address_t address, record_t record);
      observed_command command = new;
      plane_commands++;
      command.op = op;
      command.address = address;
      command.record = record;
      command.accepted = cycle;
      observed.push_back(command);
      if (op == DEPTH_WRITE || op == STENCIL_WRITE)
        writes_without_data++;
      return command;
    endfunction

    function void note_write_data(observed_command command);
      command.data_done = 1'b1;
      writes_without_data--;
      compare_write(command);
    endfunction

    function void note_register_request(bit [3:0] address, bit [31:0] data);
      register_event write;
      if (registers.size() > 0 && !registers[$].resolved)
        return;
      write = new;
      write.address = address;
      write.data = data;
      registers.push_back(write);
    endfunction

    // The reg_clk edge at which reg_req is 1 and reg_ack is 0. After a register-port
    // reset the block takes a request only once its own reset has ended and the core's
    // busy flag, which the bench cannot see, has fallen. A write raised before the first
    // acknowledge after such a reset, or cut by one, is therefore placed by the hold edge
    // counted from here, but its hold is not checked. The reset runs offer no command
    // during such a write.
    function void note_register_taken(bit after_port_reset);
      if (registers.size() == 0 || registers[$].resolved || registers[$].taken >= 0)
        return;
      registers[$].taken = $realtime;
      if (after_port_reset)
        registers[$].unchecked = 1'b1;
    endfunction

    function void note_register_port_reset();
      if (registers.size() > 0 && !registers[$].resolved)
        registers[$].unchecked = 1'b1;
    endfunction

    function void note_register_done();
      register_event write;
      if (registers.size() == 0 || registers[$].resolved) begin
        error("register write acknowledged that the bench did not request");
        return;
      end
      write = registers[$];
      write.resolved = 1'b1;
      write.acknowledged = cycle;
      if (write.position < 0)
        write.position = history.size();
      drain_checks.push_back(write);
    endfunction

    // An acknowledge that arrives while rst_n is low belongs to a write that the core
    // applied just before the reset, which then cleared it, so the model drops it.
    function void note_register_cleared();
      if (registers.size() == 0 || registers[$].resolved) begin
        error("register write acknowledged that the bench did not request");
        return;
      end
      void'(registers.pop_back());
    endfunction

    // Model

    function bit caught_up();
      return waiting.size() == 0 && registers.size() == 0;
    endfunction

    function void expect_event(plane_event event_expected);
      index_queue[event_expected.index].push_back(event_expected);
      index_pending++;
    endfunction

    function plane_event new_event(bit [2:0] op, command_address_t address, int index,
                                   tile_command command);
      plane_event event_expected = new;
      event_expected.op = op;
      event_expected.address = address;
      event_expected.index = index;
      event_expected.command = command;
      return event_expected;
    endfunction

    function void write_back(int index, tile_command command);
      bit [23:0] victim = tile_on_line(cache_tag[index], index[7:0]);
      plane_event write = new_event(META_WRITE, meta_address(meta_base, victim), index, command);
      write.record = encode_record(cache_meta[index]);
      expect_event(write);
      shadow.write_record(write.address, write.record);
    endfunction

    function void apply_register(register_event write);
      if (write.address <= REG_FLUSH) begin
        for (int i = 0; i < 256; i++)
          if (cache_valid[i] && cache_dirty[i])
            write_back(i, null);
        cache_valid = '{default: 1'b0};
        cache_dirty = '{default: 1'b0};
      end
      case (write.address)
        REG_FORMAT: format = write.data[0];
        REG_DEPTH_BASE: depth_base = write.data;
        REG_STENCIL_BASE: stencil_base = write.data;
        REG_META_BASE: meta_base = write.data;
        default: ;
      endcase
    endfunction

    function void model_command(tile_command command, bit with_data);
      int index = line_index(command.tile);
      bit [15:0] tag = command.tile[23:8];
      meta_t meta;
      plane_event event_expected;

      // lookup
      command.hit = cache_valid[index] && cache_tag[index] == tag;
      if (!command.hit) begin
        command.dirty_victim = cache_valid[index] && cache_dirty[index];
        if (command.dirty_victim)
          write_back(index, command);
        event_expected = new_event(META_READ, meta_address(meta_base, command.tile), index, command);
        expect_event(event_expected);
        cache_meta[index] = decode_record(shadow.read_record(event_expected.address));
        cache_valid[index] = 1'b1;
        cache_dirty[index] = 1'b0;
        cache_tag[index] = tag;
      end
      meta = cache_meta[index];

      if (command.op == OP_SPLIT) begin
        packed_tile_t tile;
        depth_plane_t depth;
        line_t stencil_line;
        enables_t enables;
        bit [31:0] line_address;
        if (!with_data)
          return;
        tile = split_tiles.pop_front();
        command.fourth_beat = split_fourth.pop_front();
        depth = tile_depth(tile, format);
        compact(tile_stencil(tile, format), meta.clear, meta.state, meta.mask, stencil_line, enables);
        depth_range(depth, meta.zmin, meta.zmax);

        event_expected = new_event(DEPTH_WRITE, depth_address(depth_base, command.tile), index, command);
        line_address = event_expected.address[33:2];
        for (int n = 0; n < 3; n++) begin
          event_expected.lines[n] = plane_line(depth, n);
          shadow.write(line_address + n, event_expected.lines[n], '1);
        end
        event_expected.last = (meta.state == STATE_CLEAR);
        expect_event(event_expected);
        split_writes.push_back(event_expected);

        if (meta.state != STATE_CLEAR) begin
          event_expected = new_event(STENCIL_WRITE, stencil_address(stencil_base, command.tile), index, command);
          event_expected.lines[0] = stencil_line;
          event_expected.enables = enables;
          event_expected.last = 1'b1;
          shadow.write(event_expected.address[33:2], stencil_line, enables);
          expect_event(event_expected);
          split_writes.push_back(event_expected);
        end

        cache_meta[index] = meta;
        cache_dirty[index] = 1'b1;
      end else begin
        depth_plane_t depth;
        line_t stencil_line = '0;
        packed_tile_t tile;
        bit [31:0] line_address;

        event_expected = new_event(DEPTH_READ, depth_address(depth_base, command.tile), index, command);
        event_expected.last = (meta.state == STATE_CLEAR);
        line_address = event_expected.address[33:2];
        for (int n = 0; n < 3; n++)
          depth[512*n +: 512] = shadow.read(line_address + n);
        expect_event(event_expected);
        merge_reads.push_back(event_expected);

        if (meta.state != STATE_CLEAR) begin
          event_expected = new_event(STENCIL_READ, stencil_address(stencil_base, command.tile), index, command);
          event_expected.last = 1'b1;
          stencil_line = shadow.read(event_expected.address[33:2]);
          expect_event(event_expected);
          merge_reads.push_back(event_expected);
        end

        tile = pack_tile(depth, expand(stencil_line, meta.state, meta.clear, meta.mask), format);
        for (int b = 0; b < 4; b++) begin
          expected_beats.push_back(tile_beat(tile, b));
          expected_beat_command.push_back(command);
        end
      end
    endfunction

    function void advance_model();
      forever begin
        while (registers.size() > 0 && registers[0].resolved &&
               (waiting.size() == 0 || registers[0].position <= waiting[0].number))
          apply_register(registers.pop_front());
        if (waiting.size() == 0)
          break;
        if (registers.size() > 0 && !registers[0].resolved && registers[0].position >= 0 &&
            waiting[0].number >= registers[0].position)
          break;
        if (waiting[0].op == OP_SPLIT && split_tiles.size() == 0)
          break;
        model_command(waiting.pop_front(), 1'b1);
      end
    endfunction

    // Matching

    function string describe(bit [2:0] op, command_address_t address);
      return $sformatf("%s at 0x%09h", op_name(op), address);
    endfunction

    function void take_from_index(plane_event event_expected);
      int index = event_expected.index;
      if (index_queue[index][0] != event_expected) begin
        plane_event head = index_queue[index][0];
        error($sformatf("%s of tile 0x%06h issued before %s, which comes first for line 0x%02h",
                        describe(event_expected.op, event_expected.address),
                        event_expected.command == null ? 24'h0 : event_expected.command.tile,
                        describe(head.op, head.address), index));
        foreach (index_queue[index][k])
          if (index_queue[index][k] == event_expected) begin
            index_queue[index].delete(k);
            break;
          end
      end else begin
        void'(index_queue[index].pop_front());
      end
      index_pending--;
    endfunction

    function plane_event find_meta(observed_command command);
      for (int i = 0; i < 256; i++)
        if (index_queue[i].size() > 0 && index_queue[i][0].op == command.op &&
            index_queue[i][0].address == command.address)
          return index_queue[i][0];
      return null;
    endfunction

    function plane_event take_direction(observed_command command, ref plane_event queue[$], input string name);
      plane_event head;
      if (queue.size() == 0)
        return null;
      head = queue.pop_front();
      if (head.op != command.op || head.address != command.address)
        error($sformatf("%s %s does not match the next %s %s of tile 0x%06h", name,
                        describe(command.op, command.address), name, describe(head.op, head.address),
                        head.command.tile));
      return head;
    endfunction

    function void match_observed(bit final_mode);
      while (observed.size() > 0) begin
        observed_command command = observed[0];
        plane_event event_expected = null;
        case (command.op)
          DEPTH_WRITE, STENCIL_WRITE: event_expected = take_direction(command, split_writes, "split write");
          DEPTH_READ, STENCIL_READ: event_expected = take_direction(command, merge_reads, "merge read");
          META_WRITE, META_READ: event_expected = find_meta(command);
          default: begin
            error($sformatf("plane command code %0d", command.op));
            void'(observed.pop_front());
            continue;
          end
        endcase
        if (event_expected == null) begin
          if (!(final_mode || caught_up()))
            break;
          error($sformatf("unexpected %s", describe(command.op, command.address)));
          void'(observed.pop_front());
          continue;
        end
        void'(observed.pop_front());
        take_from_index(event_expected);
        if (command.op == DEPTH_WRITE)
          event_expected.command.depth_write_accepted = command.accepted;
        if (event_expected.last)
          event_expected.command.last_plane_command = command.accepted;
        command.expected = event_expected;
        if (command.op == META_WRITE && command.record != event_expected.record)
          error($sformatf("%s record %032h, expected %032h", describe(command.op, command.address),
                          command.record, event_expected.record));
        compare_write(command);
      end
    endfunction

    function void compare_write(observed_command command);
      plane_event event_expected = command.expected;
      tile_command tile;
      if (event_expected == null || !command.data_done || command.compared)
        return;
      command.compared = 1'b1;
      tile = event_expected.command;
      if (command.op == DEPTH_WRITE) begin
        for (int n = 0; n < 3; n++) begin
          if (command.enables[n] != '1)
            error($sformatf("depth line %0d of tile 0x%06h written with enables %016h", n, tile.tile,
                            command.enables[n]));
          if (command.lines[n] != event_expected.lines[n])
            error($sformatf("depth line %0d of tile 0x%06h is %0128h, expected %0128h", n, tile.tile,
                            command.lines[n], event_expected.lines[n]));
        end
        tile.first_line = command.first_present;
      end else begin
        if (command.enables[0] != event_expected.enables)
          error($sformatf("stencil line of tile 0x%06h written with enables %016h, expected %016h",
                          tile.tile, command.enables[0], event_expected.enables));
        for (int k = 0; k < 64; k++)
          if (event_expected.enables[k] && command.lines[0][8*k +: 8] != event_expected.lines[0][8*k +: 8]) begin
            error($sformatf("stencil line of tile 0x%06h byte %0d is %02h, expected %02h", tile.tile, k,
                            command.lines[0][8*k +: 8], event_expected.lines[0][8*k +: 8]));
            break;
          end
      end
      if (event_expected.last) begin
        tile.done = command.data_cycle;
        tile.finished = (command.accepted > command.data_cycle) ? command.accepted : command.data_cycle;
      end
    endfunction

    function void match_beats(bit final_mode);
      while (observed_beats.size() > 0) begin
        line_t beat;
        tile_command command;
        if (expected_beats.size() == 0) begin
          if (final_mode || caught_up()) begin
            error("unexpected beat on pk_out");
            void'(observed_beats.pop_front());
            void'(observed_beat_cycle.pop_front());
            continue;
          end
          break;
        end
        beat = observed_beats.pop_front();
        command = expected_beat_command.pop_front();
        if (beat != expected_beats[0])
          error($sformatf("pk_out beat %0d of merged tile 0x%06h is %0128h, expected %0128h",
                          command.beats_out, command.tile, beat, expected_beats[0]));
        void'(expected_beats.pop_front());
        command.output_tile[512*command.beats_out +: 512] = beat;
        command.beats_out++;
        if (command.beats_out == 4) begin
          command.done = observed_beat_cycle[0];
          command.finished = command.done;
        end
        void'(observed_beat_cycle.pop_front());
      end
    endfunction

    // A register write is acknowledged only once every command before it has finished:
    // a split's last write accepted with all its data, a merge's last pk_out beat taken.
    // The first command taken after the hold edge must also come after all of them.
    function void check_drain();
      while (drain_checks.size() > 0) begin
        register_event write = drain_checks[0];
        while (drain_next < write.position) begin
          tile_command command = history[drain_next];
          string name = command.op == OP_SPLIT ? "the split" : "the merge";
          if (command.finished < 0)
            return;
          if (write.first_after != null && !write.unchecked && command.finished >= write.first_after.accepted)
            error($sformatf("register write %0d: pk_cmd taken in cycle %0d, after the write's hold edge in cycle %0d, before %s of tile 0x%06h finished in cycle %0d",
                            write.address, write.first_after.accepted, write.hold_edge, name, command.tile,
                            command.finished));
          else if (command.finished >= write.acknowledged)
            error($sformatf("register %0d acknowledged in cycle %0d, before %s of tile 0x%06h finished in cycle %0d",
                            write.address, write.acknowledged, name, command.tile, command.finished));
          drain_next++;
        end
        void'(drain_checks.pop_front());
      end
    endfunction

    function void step();
      advance_model();
      match_observed(1'b0);
      match_beats(1'b0);
      check_drain();
    endfunction

    function bit idle();
      return caught_up() && observed.size() == 0 && split_writes.size() == 0 &&
             merge_reads.size() == 0 && index_pending == 0 && expected_beats.size() == 0 &&
             observed_beats.size() == 0 && writes_without_data == 0;
    endfunction

    function void status_expected(output int valid, output int dirty);
      valid = 0;
      dirty = 0;
      for (int i = 0; i < 256; i++) begin
        valid += cache_valid[i];
        dirty += cache_valid[i] && cache_dirty[i];
      end
    endfunction

    // Core reset: commands already accepted may have gone part of the way. Every plane
    // command seen must still be one that the model allows, while what was left undone
    // is dropped, as the L2 slice drops it.
    function void core_reset();
      step();
      while (waiting.size() > 0) begin
        while (registers.size() > 0 && registers[0].resolved && registers[0].position <= waiting[0].number)
          apply_register(registers.pop_front());
        model_command(waiting[0], split_tiles.size() > 0);
        void'(waiting.pop_front());
      end
      while (registers.size() > 0 && registers[0].resolved)
        apply_register(registers.pop_front());
      if (registers.size() > 0) begin
        for (int i = 0; i < 256; i++)
          if (cache_valid[i] && cache_dirty[i])
            write_back(i, null);

        // The core performs the write again after the reset, with a hold edge of its own.
        registers[0].core_edges = 0;
        registers[0].hold_edge = -1;
        registers[0].position = -1;
        registers[0].first_after = null;
      end
      match_observed(1'b1);
      match_beats(1'b1);
      check_drain();

      split_writes.delete();
      merge_reads.delete();
      drain_checks.delete();
      drain_next = history.size();
      foreach (index_queue[i])
        index_queue[i].delete();
      index_pending = 0;
      expected_beats.delete();
      expected_beat_command.delete();
      partial_beats.delete();
      split_tiles.delete();
      split_fourth.delete();
      writes_without_data = 0;
      format = 1'b0;
      depth_base = '0;
      stencil_base = '0;
      meta_base = '0;

      // Dirty records are lost and the L2 slice keeps what it holds, so a later merge of
      // a tile split since the last flush decodes its new planes with its stale record.
      cache_valid = '{default: 1'b0};
      cache_dirty = '{default: 1'b0};
      shadow.copy_from(memory);
    endfunction

    // Software writes a record straight into the L2 slice.
    function void software_write_record(command_address_t granule, record_t record);
      memory.write_record(granule, record);
      shadow.write_record(granule, record);
    endfunction

    function void software_write_line(command_address_t address, line_t line);
      memory.write(address[33:2], line, '1);
      shadow.write(address[33:2], line, '1);
    endfunction

    function void final_check();
      bit [31:0] addresses[$];
      step();
      if (!idle())
        error($sformatf("work left at the end: %0d commands, %0d plane commands, %0d expected, %0d beats",
                        waiting.size(), observed.size(), index_pending, expected_beats.size()));
      foreach (memory.lines[address])
        addresses.push_back(address);
      foreach (shadow.lines[address])
        if (!memory.lines.exists(address))
          addresses.push_back(address);
      foreach (addresses[k])
        if (memory.read(addresses[k]) != shadow.read(addresses[k])) begin
          error($sformatf("L2 line 0x%08h is %0128h, the model has %0128h", addresses[k],
                          memory.read(addresses[k]), shadow.read(addresses[k])));
          break;
        end
    endfunction

  endclass

endpackage
