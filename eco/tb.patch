Release 1.1 testbench: CONTROL and the forced miss in the scoreboard, the L2 ordering check and four new runs.

diff --git a/tb/README.rst b/tb/README.rst
index 3866043..105bf78 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -52,7 +52,13 @@ the specification (bit ``i`` is ``T[i] ^ T[15-i]``). For each command it predict
 plane commands, in the order the specification fixes for one cache line: the victim's
 ``META_WRITE``, the ``META_READ``, then the tile's reads or writes. Every plane command
 that the block issues must be the next one expected for its line. Split writes must
-also come in split order and merge reads in merge order. The bench then checks:
+also come in split order and merge reads in merge order.
+
+The model keeps ``CONTROL`` beside the other registers. A write of it flushes like a
+write to addresses 0 to 4, and a core reset returns it to 0. While ``CACHE_OFF`` is 1
+every lookup misses, so a line that holds the tile's own dirty record expects that
+record's ``META_WRITE`` and then the ``META_READ`` of the same address. The bench then
+checks:
 
 - the address of every plane command and the record of every ``META_WRITE``;
 - each depth line, with all 64 byte enables, and each stencil line on its enabled bytes,
@@ -64,9 +70,16 @@ also come in split order and merge reads in merge order. The bench then checks:
   accepted, a merge once its last ``pk_out`` beat is;
 - that every output changes only at an edge of its own clock, also when a reset pin
   falls or rises between edges (except in scan mode, where the resets follow their pins);
+- that every record returned on ``pl_rsp`` is the one that the last ``META_WRITE`` of its
+  address accepted before the ``META_READ`` wrote, where there was one since software
+  last wrote the record and since the last core reset;
 - at the end of a run, after a flush, every line of the L2 model against the model's
   own copy.
 
+The scoreboard counts the plane commands of each code, so that tests can check the
+number of ``META_READ`` and ``META_WRITE`` commands that a sequence costs, and it can
+keep the metadata commands in order for a test to compare.
+
 The model cannot see when a register write is applied, so it places each write among
 the commands by the write's hold edge. The bench notes the ``reg_clk`` edge at which
 ``reg_req`` is 1 and ``reg_ack`` is 0, where the block takes the request, and counts
@@ -154,6 +167,32 @@ Runs
      - both resets together, falling a third of a ``clk`` period after an edge while
        ``pl_cmd`` is held and ``reg_ack`` is high, and in the places of ``reset_core``
        and ``reset_reg``
+   * - ``cache_off``
+     - ``CONTROL`` after power-on, its read-back with the upper bits set and clear, and
+       writes to addresses 7 to 15, which read 0, leave ``CONTROL`` as it is and flush
+       nothing. Writes of ``CONTROL`` from 0 to 1, 1 to 1 and 1 to 0 each write back
+       eight dirty records. With ``CACHE_OFF`` at 1, 32 tiles split, merged, split and
+       merged again cost 128 ``META_READ`` and 64 ``META_WRITE`` commands, and the
+       collision outcomes of the specification give exactly the metadata commands of its
+       table (a split's own record written back before its tile is read again). The
+       ``directed`` collisions and the model check scenarios run again with the bit set.
+       Cleared again, 96 commands of 32 tiles cost 32 ``META_READ`` commands.
+   * - ``control_write``
+     - ``CONTROL`` written from 0 to 1 and back during sustained traffic over 64 lines
+       that hits with the cache on (each write acknowledged within 2,000 cycles), then
+       six rounds of random traffic under random back-pressure, each with three writes
+       at random times of ``CONTROL``, ``FLUSH`` or an unused address, with random data
+   * - ``cache_off_resets``
+     - each reset in random traffic with ``CACHE_OFF`` at 1. ``CONTROL`` must then read 0
+       after a core reset and 1 after a register reset, and a split and merge of one tile
+       must cost one ``META_READ`` with the bit at 0, or two and a ``META_WRITE`` with it
+       at 1. Then a write of ``CONTROL`` cut in every ``reg_clk`` cycle of its handshake by
+       a core reset (every fourth cycle by the other two), and each reset during the
+       flush of a ``CONTROL`` write
+   * - ``workload_cache_off``
+     - the rates of the workload with ``CACHE_OFF`` at 1, over the 256 lines of one tag
+       so that every command misses on its own record. Then the bit is cleared and the
+       split latency is measured on 32 hits. Prints the figures below.
 
 Every run starts with both resets at their minimum lengths (32 ``clk`` cycles and
 four ``reg_clk`` cycles), and every later reset has the same length. After a core reset
@@ -206,6 +245,31 @@ Every tile of a walk must miss in the model, and every split after the first 256
 each of the first 256 merges must evict a dirty victim. The run fails if a rate is more
 than 2% above ``64/LANES``.
 
+The workload_cache_off run takes 1,024 splits, 1,024 merges and then 1,024 of each
+alternating, four times over the lines in order. Splits find the lines empty in the
+first pass and their own dirty records in the later ones, merges find their records
+dirty in the first pass and clean later, and each merge of the mixed stream finds the
+record that the split 128 pairs before it left dirty. It prints:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Figure
+     - Measured as
+   * - ``cache_off_split_tile_cycles``
+     - cycles between the last write beats of split 300 and split 1,008, per tile
+   * - ``cache_off_merge_tile_cycles``
+     - the same between last ``pk_out`` beats, the larger of merges 16 to 240 (dirty
+       records) and 300 to 1,008 (clean records)
+   * - ``cache_off_mixed_tile_cycles``
+     - the larger of the split and merge rates over pairs 64 to 960
+   * - ``cache_cleared_split_latency_cycles``
+     - the split latency of the workload, once ``CONTROL`` is written with 0
+
+Every command must miss in the model, and each stream must cost one ``META_READ`` per
+command and one ``META_WRITE`` per command whose line holds a dirty record. The limits
+are those of the workload.
+
 Tile vectors
 ------------
 
diff --git a/tb/dsplane_l2_model.sv b/tb/dsplane_l2_model.sv
index fd4be2c..cfa43a6 100644
--- a/tb/dsplane_l2_model.sv
+++ b/tb/dsplane_l2_model.sv
@@ -64,6 +64,7 @@ module dsplane_l2_model (
         void'(env.l2.data_due.pop_front());
       end
       if (rsp_taken) begin
+        env.board.note_pl_rsp(pl_rsp_record);
         void'(env.l2.record_returns.pop_front());
         void'(env.l2.record_due.pop_front());
       end
diff --git a/tb/dsplane_scoreboard_pkg.sv b/tb/dsplane_scoreboard_pkg.sv
index 2d88965..38ec523 100644
--- a/tb/dsplane_scoreboard_pkg.sv
+++ b/tb/dsplane_scoreboard_pkg.sv
@@ -14,6 +14,7 @@ package dsplane_scoreboard_pkg;
     longint accepted;
     bit hit;
     bit dirty_victim;
+    bit cache_off;
     longint fourth_beat = -1;
     longint first_line = -1;
     longint depth_write_accepted = -1;
@@ -84,6 +85,7 @@ package dsplane_scoreboard_pkg;
     bit [31:0] depth_base;
     bit [31:0] stencil_base;
     bit [31:0] meta_base;
+    bit cache_off;
     bit cache_valid[256];
     bit cache_dirty[256];
     bit [15:0] cache_tag[256];
@@ -108,12 +110,22 @@ package dsplane_scoreboard_pkg;
     int index_pending;
     observed_command observed[$];
     longint plane_commands;
+    longint op_count[8];
+    bit trace_meta;
+    observed_command meta_trace[$];
     int writes_without_data;
     line_t expected_beats[$];
     tile_command expected_beat_command[$];
     line_t observed_beats[$];
     longint observed_beat_cycle[$];
 
+    // The record of the last META_WRITE accepted at each address, and what each META_READ
+    // must return by it, in the order the records come back on pl_rsp
+    record_t written_record[command_address_t];
+    bit rsp_known[$];
+    record_t rsp_record[$];
+    command_address_t rsp_address[$];
+
     function new(line_memory l2_memory);
       memory = l2_memory;
     endfunction
@@ -209,11 +221,40 @@ package dsplane_scoreboard_pkg;
       command.record = record;
       command.accepted = cycle;
       observed.push_back(command);
+      op_count[op]++;
+      if (trace_meta && (op == META_WRITE || op == META_READ))
+        meta_trace.push_back(command);
       if (op == DEPTH_WRITE || op == STENCIL_WRITE)
         writes_without_data++;
+      if (op == META_WRITE)
+        written_record[address] = record;
+      // A read of a missing key adds it to the array, so exists() comes first.
+      if (op == META_READ) begin
+        rsp_known.push_back(written_record.exists(address));
+        if (written_record.exists(address))
+          rsp_record.push_back(written_record[address]);
+        else
+          rsp_record.push_back('0);
+        rsp_address.push_back(address);
+      end
       return command;
     endfunction
 
+    // The L2 slice performs plane commands in the order accepted, so a META_READ returns the
+    // record of the last META_WRITE of its address accepted before it.
+    function void note_pl_rsp(record_t record);
+      if (rsp_known.size() == 0) begin
+        error("record returned on pl_rsp with no META_READ outstanding");
+        return;
+      end
+      if (rsp_known[0] && record != rsp_record[0])
+        error($sformatf("META_READ at 0x%09h returned %032h, but the META_WRITE accepted before it wrote %032h",
+                        rsp_address[0], record, rsp_record[0]));
+      void'(rsp_known.pop_front());
+      void'(rsp_record.pop_front());
+      void'(rsp_address.pop_front());
+    endfunction
+
     function void note_write_data(observed_command command);
       command.data_done = 1'b1;
       writes_without_data--;
@@ -303,7 +344,7 @@ package dsplane_scoreboard_pkg;
     endfunction
 
     function void apply_register(register_event write);
-      if (write.address <= REG_FLUSH) begin
+      if (write.address <= REG_FLUSH || write.address == REG_CONTROL) begin
         for (int i = 0; i < 256; i++)
           if (cache_valid[i] && cache_dirty[i])
             write_back(i, null);
@@ -315,6 +356,7 @@ package dsplane_scoreboard_pkg;
         REG_DEPTH_BASE: depth_base = write.data;
         REG_STENCIL_BASE: stencil_base = write.data;
         REG_META_BASE: meta_base = write.data;
+        REG_CONTROL: cache_off = write.data[0];
         default: ;
       endcase
     endfunction
@@ -325,8 +367,9 @@ package dsplane_scoreboard_pkg;
       meta_t meta;
       plane_event event_expected;
 
-      // lookup
-      command.hit = cache_valid[index] && cache_tag[index] == tag;
+      // lookup; with CACHE_OFF a line that holds the tile's own dirty record is the victim
+      command.cache_off = cache_off;
+      command.hit = !cache_off && cache_valid[index] && cache_tag[index] == tag;
       if (!command.hit) begin
         command.dirty_victim = cache_valid[index] && cache_dirty[index];
         if (command.dirty_victim)
@@ -656,6 +699,11 @@ package dsplane_scoreboard_pkg;
       depth_base = '0;
       stencil_base = '0;
       meta_base = '0;
+      cache_off = 1'b0;
+      written_record.delete();
+      rsp_known.delete();
+      rsp_record.delete();
+      rsp_address.delete();
 
       // Dirty records are lost and the L2 slice keeps what it holds, so a later merge of
       // a tile split since the last flush decodes its new planes with its stale record.
@@ -666,11 +714,14 @@ package dsplane_scoreboard_pkg;
 
     // Software writes a record straight into the L2 slice.
     function void software_write_record(command_address_t granule, record_t record);
+      written_record.delete(granule);
       memory.write_record(granule, record);
       shadow.write_record(granule, record);
     endfunction
 
     function void software_write_line(command_address_t address, line_t line);
+      for (int k = 0; k < 4; k++)
+        written_record.delete({address[33:2], 2'(k)});
       memory.write(address[33:2], line, '1);
       shadow.write(address[33:2], line, '1);
     endfunction
diff --git a/tb/dsplane_tb_pkg.sv b/tb/dsplane_tb_pkg.sv
index cf74a5c..7cb4e6a 100644
--- a/tb/dsplane_tb_pkg.sv
+++ b/tb/dsplane_tb_pkg.sv
@@ -39,6 +39,7 @@ package dsplane_tb_pkg;
   localparam bit [3:0] REG_META_BASE = 4'd3;
   localparam bit [3:0] REG_FLUSH = 4'd4;
   localparam bit [3:0] REG_STATUS = 4'd5;
+  localparam bit [3:0] REG_CONTROL = 4'd6;
 
   localparam int READ_DELAY = 32;
 
diff --git a/tb/dsplane_tests_pkg.sv b/tb/dsplane_tests_pkg.sv
index 2a88dd7..f095e39 100644
--- a/tb/dsplane_tests_pkg.sv
+++ b/tb/dsplane_tests_pkg.sv
@@ -51,6 +51,7 @@ package dsplane_tests_pkg;
     line_t words[0:511];
     surface_t surface = SURFACE_MAIN;
     int reset_round = 0;
+    bit scenario_cache_off = 1'b0;
     string test_name = "workload";
     int lanes = 16;
     int seed = 1;
@@ -389,6 +390,30 @@ package dsplane_tests_pkg;
       return (a > b) ? a : b;
     endfunction
 
+    // Hits without contention: each split waits for the one before it, and its command
+    // is taken before its beats are offered.
+    task automatic split_latency(bit [23:0] first, inout int latency);
+      for (int k = 0; k < 32; k++)
+        void'(split(first + 24'(k), 1 + env.random.below(64)));
+      wait_idle(4000, "latency warm-up");
+      for (int k = 0; k < 32; k++) begin
+        packed_tile_t content = make_tile(clear_value(first + 24'(k)), 1 + env.random.below(64), surface.format);
+        tile_command command;
+        int number = env.board.history.size();
+        env.pk_commands.push_back('{OP_SPLIT, first + 24'(k)});
+        wait_accepted(number, 200, "latency command");
+        cycles(2);
+        for (int b = 0; b < 4; b++)
+          env.pk_beats.push_back(tile_beat(content, b));
+        wait_idle(400, "latency split");
+        command = env.board.history[number];
+        if (!command.hit)
+          env.board.error($sformatf("latency tile 0x%06h did not hit in the model", command.tile));
+        if (command.first_line - command.fourth_beat > latency)
+          latency = int'(command.first_line - command.fourth_beat);
+      end
+    endtask
+
     //----------------------------------------------------------------------------------------
     // workload
 
@@ -440,28 +465,8 @@ package dsplane_tests_pkg;
                           tile_rate(first + 1, 2, 64, TILES - 64, "mixed merges"));
       expect_misses(first, 1, 0, 2 * TILES - 1, "mixed stream");
 
-      // Hits without contention: each split waits for the one before it, and its command
-      // is taken before its beats are offered.
       $display("workload: split latency on hits");
-      for (int k = 0; k < 32; k++)
-        void'(split(FIRST + 24'(k), 1 + env.random.below(64)));
-      wait_idle(4000, "latency warm-up");
-      for (int k = 0; k < 32; k++) begin
-        packed_tile_t content = make_tile(clear_value(FIRST + 24'(k)), 1 + env.random.below(64), surface.format);
-        tile_command command;
-        int number = env.board.history.size();
-        env.pk_commands.push_back('{OP_SPLIT, FIRST + 24'(k)});
-        wait_accepted(number, 200, "latency command");
-        cycles(2);
-        for (int b = 0; b < 4; b++)
-          env.pk_beats.push_back(tile_beat(content, b));
-        wait_idle(400, "latency split");
-        command = env.board.history[number];
-        if (!command.hit)
-          env.board.error($sformatf("latency tile 0x%06h did not hit in the model", command.tile));
-        if (command.first_line - command.fourth_beat > latency)
-          latency = int'(command.first_line - command.fourth_beat);
-      end
+      split_latency(FIRST, latency);
 
       $display("FIGURE lanes %0d", lanes);
       $display("FIGURE split_tile_cycles %0.3f", split_rate);
@@ -812,7 +817,11 @@ package dsplane_tests_pkg;
       reg_write(REG_FORMAT, 32'hFFFF_FFFE);
       expect_register(REG_FORMAT, 32'h0000_0000, "FORMAT upper bits");
       expect_register(REG_FLUSH, 32'h0, "FLUSH read");
-      for (int address = 6; address < 16; address++) begin
+      reg_write(4'd6, 32'hFFFF_FFFF);
+      expect_register(4'd6, 32'h0000_0001, "CONTROL upper bits");
+      reg_write(4'd6, 32'hFFFF_FFFE);
+      expect_register(4'd6, 32'h0000_0000, "CONTROL upper bits");
+      for (int address = 7; address < 16; address++) begin
         reg_write(4'(address), 32'hA5A5_0000 | 32'(address));
         expect_register(4'(address), 32'h0, "unused address");
       end
@@ -828,9 +837,11 @@ package dsplane_tests_pkg;
 
     task automatic scenario_start(string name);
       bit [23:0] tiles[3] = '{TILE_A, TILE_B, TILE_C};
-      $display("directed: model check scenario, %s", name);
+      $display("%s: model check scenario, %s", scenario_cache_off ? "cache_off" : "directed", name);
       core_reset(32, 1'b0);
       program_surface(SURFACE_MAIN);
+      if (scenario_cache_off)
+        reg_write(REG_CONTROL, 32'h1);
 
       // Records start COMPRESSED, with their exception bytes in the L2.
       foreach (tiles[k]) begin
@@ -1657,6 +1668,560 @@ package dsplane_tests_pkg;
       end
     endtask
 
+    //----------------------------------------------------------------------------------------
+    // CONTROL and the forced miss
+
+    typedef struct {
+      longint reads;
+      longint writes;
+    } meta_mark_t;
+
+    function automatic meta_mark_t meta_mark();
+      return '{env.board.op_count[META_READ], env.board.op_count[META_WRITE]};
+    endfunction
+
+    function automatic void expect_meta(meta_mark_t since, longint reads, longint writes, string what);
+      longint read_count = env.board.op_count[META_READ] - since.reads;
+      longint write_count = env.board.op_count[META_WRITE] - since.writes;
+      if (read_count != reads || write_count != writes)
+        env.board.error($sformatf("%s: %0d META_READ and %0d META_WRITE on pl_cmd, expected %0d and %0d",
+                                  what, read_count, write_count, reads, writes));
+    endfunction
+
+    // The model applies a write a cycle or two after its acknowledge, so its value is taken
+    // once the read is answered.
+    task automatic check_control(string what);
+      bit [31:0] value;
+      reg_read(REG_CONTROL, value);
+      if (value != {31'h0, env.board.cache_off})
+        env.board.error($sformatf("%s: CONTROL reads %08h, the model has CACHE_OFF at %0d", what, value,
+                                  env.board.cache_off));
+    endtask
+
+    // The record that a split of this content leaves, from the interface's rules alone
+    function automatic record_t split_record(bit [23:0] tile, packed_tile_t content);
+      meta_t meta = '0;
+      line_t line;
+      enables_t enables;
+      meta.clear = clear_value(tile);
+      compact(tile_stencil(content, surface.format), meta.clear, meta.state, meta.mask, line, enables);
+      depth_range(tile_depth(content, surface.format), meta.zmin, meta.zmax);
+      return encode_record(meta);
+    endfunction
+
+    // The META_WRITE and META_READ commands accepted since the trace was started must be
+    // exactly these, in this order. A record of 0 is not compared.
+    function automatic void expect_trace(bit [2:0] ops[$], bit [23:0] tiles[$], record_t records[$], string what);
+      string seen = "";
+      bit same = (env.board.meta_trace.size() == ops.size());
+      foreach (env.board.meta_trace[k]) begin
+        observed_command command = env.board.meta_trace[k];
+        seen = {seen, " ", describe_meta(command.op, command.address)};
+        if (k < ops.size() && (command.op != ops[k] || command.address != meta_address(surface.meta_base, tiles[k]) ||
+                               (command.op == META_WRITE && records[k] != '0 && command.record != records[k])))
+          same = 1'b0;
+      end
+      if (!same)
+        env.board.error($sformatf("%s: metadata commands on pl_cmd were%s", what, seen));
+      env.board.meta_trace.delete();
+    endfunction
+
+    function automatic string describe_meta(bit [2:0] op, command_address_t address);
+      return $sformatf("%s(tile 0x%06h)", op == META_WRITE ? "W" : op == META_READ ? "R" : op_name(op),
+                       24'(address - meta_address(surface.meta_base, 24'h0)));
+    endfunction
+
+    task automatic start_trace();
+      wait_idle(20000, "before a traced sequence");
+      env.board.meta_trace.delete();
+      env.board.trace_meta = 1'b1;
+    endtask
+
+    // CONTROL reads back bit 0 only, and addresses 7 to 15 neither alias it nor flush. A
+    // write of CONTROL flushes whatever its old and new values.
+    task automatic test_control_register();
+      localparam bit [23:0] FIRST = 24'h00F000;
+      meta_mark_t mark;
+      $display("cache_off: CONTROL reset value, read-back and the addresses beside it");
+      expect_register(REG_CONTROL, 32'h0, "CONTROL after power-on");
+      reg_write(REG_CONTROL, 32'hFFFF_FFFF);
+      expect_register(REG_CONTROL, 32'h0000_0001, "CONTROL upper bits");
+      reg_write(REG_CONTROL, 32'hFFFF_FFFE);
+      expect_register(REG_CONTROL, 32'h0000_0000, "CONTROL upper bits");
+      for (int address = 7; address < 16; address++) begin
+        reg_write(4'(address), 32'hFFFF_FFFF);
+        expect_register(4'(address), 32'h0, "unused address");
+      end
+      expect_register(REG_CONTROL, 32'h0, "CONTROL after writes of ones to addresses 7 to 15");
+      reg_write(REG_CONTROL, 32'h0000_0001);
+      for (int address = 7; address < 16; address++)
+        reg_write(4'(address), 32'h0);
+      expect_register(REG_CONTROL, 32'h1, "CONTROL after writes of zeros to addresses 7 to 15");
+      reg_write(REG_STATUS, 32'h0);
+      reg_write(REG_FLUSH, 32'h0);
+      expect_register(REG_CONTROL, 32'h1, "CONTROL after writes of STATUS and FLUSH");
+      check_registers("registers beside CONTROL");
+      reg_write(REG_CONTROL, 32'h0);
+
+      $display("cache_off: CONTROL writes flush, writes to addresses 7 to 15 do not");
+      init_records(FIRST, 8);
+      for (int k = 0; k < 8; k++)
+        void'(split(FIRST + 24'(k), 1 + env.random.below(64)));
+      check_status("eight dirty records");
+      expect_register(REG_STATUS, 32'h0008_0008, "eight dirty records");
+      reg_write(4'd9, 32'h0000_0001);
+      expect_register(REG_STATUS, 32'h0008_0008, "after a write to address 9");
+      mark = meta_mark();
+      reg_write(REG_CONTROL, 32'h1);
+      expect_meta(mark, 0, 8, "CONTROL written from 0 to 1");
+      expect_register(REG_STATUS, 32'h0, "after CONTROL written from 0 to 1");
+
+      for (int k = 0; k < 8; k++)
+        void'(split(FIRST + 24'(k), 1 + env.random.below(64)));
+      check_status("eight dirty records with CACHE_OFF");
+      expect_register(REG_STATUS, 32'h0008_0008, "eight dirty records with CACHE_OFF");
+      reg_write(4'd14, 32'h0);
+      check_control("after a write to address 14");
+      mark = meta_mark();
+      reg_write(REG_CONTROL, 32'h1);
+      expect_meta(mark, 0, 8, "CONTROL written from 1 to 1");
+      expect_register(REG_STATUS, 32'h0, "after CONTROL written from 1 to 1");
+
+      for (int k = 0; k < 8; k++)
+        void'(split(FIRST + 24'(k), 1 + env.random.below(64)));
+      wait_idle(4000, "splits before CONTROL is cleared");
+      mark = meta_mark();
+      reg_write(REG_CONTROL, 32'h0);
+      expect_meta(mark, 0, 8, "CONTROL written from 1 to 0");
+      expect_register(REG_STATUS, 32'h0, "after CONTROL written from 1 to 0");
+      check_control("after the flush tests");
+    endtask
+
+    // Every command reads its record afresh, and a merge after a split of its tile first
+    // writes that split's record back.
+    task automatic test_forced_miss_stream();
+      localparam bit [23:0] FIRST = 24'h010000;
+      localparam int COUNT = 32;
+      packed_tile_t contents[COUNT];
+      meta_mark_t mark;
+      int first;
+      $display("cache_off: %0d tiles split, merged, split and merged again", COUNT);
+      init_records(FIRST, 256);
+      reg_write(REG_CONTROL, 32'h1);
+      mark = meta_mark();
+      first = env.board.history.size();
+      for (int pass = 0; pass < 2; pass++) begin
+        for (int k = 0; k < COUNT; k++)
+          contents[k] = split(line_order_tile(FIRST, k), 1 + env.random.below(64));
+        for (int k = 0; k < COUNT; k++)
+          merge(line_order_tile(FIRST, k));
+      end
+      wait_idle(8000, "forced miss stream");
+      expect_misses(first, 1, 0, 4 * COUNT - 1, "forced miss stream");
+      expect_dirty_victims(first + COUNT, 0, COUNT - 1, "merges after splits");
+      expect_dirty_victims(first + 3 * COUNT, 0, COUNT - 1, "merges after splits");
+      expect_meta(mark, 4 * COUNT, 2 * COUNT, "forced miss stream");
+      for (int k = 0; k < COUNT; k++)
+        expect_output(first + 3 * COUNT + k, contents[k], "merge after a forced miss");
+      check_status("forced miss stream");
+    endtask
+
+    // The collision outcomes with CACHE_OFF at 1, for A and B on one line
+    task automatic test_forced_miss_outcomes();
+      bit [23:0] a = tile_on_line(16'h00A0, 8'h21);
+      bit [23:0] b = tile_on_line(16'h00A1, 8'h21);
+      packed_tile_t first_tile;
+      packed_tile_t second_tile;
+      int first;
+      $display("cache_off: collision outcomes with every lookup missing");
+      init_records(a, 1);
+      init_records(b, 1);
+      reg_write(REG_CONTROL, 32'h1);
+
+      // split A, then merge A in the next cycle: A's record goes out and comes back
+      start_trace();
+      first = env.board.history.size();
+      first_tile = split(a, 17);
+      merge(a);
+      wait_idle(2000, "split then merge with CACHE_OFF");
+      expect_output(first + 1, first_tile, "split then merge with CACHE_OFF");
+      expect_trace('{META_READ, META_WRITE, META_READ}, '{a, a, a}, '{'0, split_record(a, first_tile), '0},
+                   "split then merge with CACHE_OFF");
+
+      // split A twice, then merge A
+      first = env.board.history.size();
+      first_tile = split(a, 60);
+      second_tile = split(a, 3);
+      merge(a);
+      wait_idle(2000, "two splits then a merge with CACHE_OFF");
+      expect_output(first + 2, second_tile, "two splits then a merge with CACHE_OFF");
+      expect_trace('{META_READ, META_WRITE, META_READ, META_WRITE, META_READ}, '{a, a, a, a, a},
+                   '{'0, split_record(a, first_tile), '0, split_record(a, second_tile), '0},
+                   "two splits then a merge with CACHE_OFF");
+
+      // merge A twice on a clean line: no write-back
+      reg_write(REG_FLUSH, 32'h0);
+      start_trace();
+      first = env.board.history.size();
+      merge(a);
+      merge(a);
+      wait_idle(2000, "two merges with CACHE_OFF");
+      expect_output(first, second_tile, "first of two merges with CACHE_OFF");
+      expect_output(first + 1, second_tile, "second of two merges with CACHE_OFF");
+      expect_trace('{META_READ, META_READ}, '{a, a}, '{'0, '0}, "two merges with CACHE_OFF");
+
+      // split A, then merge B: A's record is written back before B's fill
+      first = env.board.history.size();
+      first_tile = split(a, 40);
+      merge(b);
+      merge(a);
+      wait_idle(2000, "split A then merge B with CACHE_OFF");
+      expect_output(first + 2, first_tile, "A after a merge of B with CACHE_OFF");
+      expect_trace('{META_READ, META_WRITE, META_READ, META_READ}, '{a, a, b, a},
+                   '{'0, split_record(a, first_tile), '0, '0}, "split A then merge B with CACHE_OFF");
+      env.board.trace_meta = 1'b0;
+
+      test_split_then_merge();
+      test_merge_then_split_held();
+      test_same_index(8'h05, 1'b0);
+      test_same_index(8'h06, 1'b1);
+      test_split_twice();
+      check_status("collisions with CACHE_OFF");
+    endtask
+
+    // With the bit cleared, the first lookup of each tile misses and the later ones hit.
+    task automatic test_hits_return();
+      localparam bit [23:0] FIRST = 24'h010000;
+      localparam int COUNT = 32;
+      packed_tile_t contents[COUNT];
+      meta_mark_t mark;
+      int first;
+      $display("cache_off: CACHE_OFF cleared, hits return");
+      reg_write(REG_CONTROL, 32'h0);
+      check_control("CACHE_OFF cleared");
+      mark = meta_mark();
+      first = env.board.history.size();
+      for (int k = 0; k < COUNT; k++)
+        merge(line_order_tile(FIRST, k));
+      for (int k = 0; k < COUNT; k++)
+        contents[k] = split(line_order_tile(FIRST, k), 1 + env.random.below(64));
+      for (int k = 0; k < COUNT; k++)
+        merge(line_order_tile(FIRST, k));
+      wait_idle(8000, "hits after CACHE_OFF is cleared");
+      for (int k = 0; k < COUNT; k++)
+        expect_output(first + 2 * COUNT + k, contents[k], "hit after CACHE_OFF is cleared");
+      expect_meta(mark, COUNT, 0, "hits after CACHE_OFF is cleared");
+      check_status("hits after CACHE_OFF is cleared");
+    endtask
+
+    task automatic run_cache_off();
+      program_surface(SURFACE_MAIN);
+      test_control_register();
+      test_forced_miss_stream();
+      test_forced_miss_outcomes();
+      scenario_cache_off = 1'b1;
+      scenario_same_tile();
+      scenario_merge_split_miss();
+      scenario_write_back_before_refill();
+      scenario_merge_held();
+      scenario_cache_off = 1'b0;
+      check_control("model check scenarios with CACHE_OFF");
+      check_status("model check scenarios with CACHE_OFF");
+      program_surface(SURFACE_MAIN);
+      test_hits_return();
+    endtask
+
+    //----------------------------------------------------------------------------------------
+    // control_write
+
+    // Sustained traffic over 64 lines that hits with the cache on, with CONTROL written
+    // from 0 to 1 and back while it runs. Commands go back to back, so that the bench
+    // places each write by the hold on pk_cmd.
+    task automatic test_control_under_traffic();
+      localparam int PAIRS = 600;
+      localparam int POOL = 64;
+      localparam bit [23:0] FIRST = 24'h011000;
+      meta_mark_t mark;
+      int first;
+      int hits = 0;
+      int forced = 0;
+      int misses = 0;
+      $display("control_write: CONTROL written both ways during sustained traffic");
+      program_surface(SURFACE_MAIN);
+      init_records(FIRST, 256);
+      mark = meta_mark();
+      first = env.board.history.size();
+      for (int j = 0; j < PAIRS; j++) begin
+        void'(split(line_order_tile(FIRST, j % POOL), 1 + env.random.below(64)));
+        merge(line_order_tile(FIRST, (j + POOL / 2) % POOL));
+      end
+      cycles(400);
+      for (int value = 1; value >= 0; value--) begin
+        longint start = env.cycle;
+        if (env.pk_commands.size() < 100)
+          env.board.error("traffic ran out before the CONTROL write");
+        reg_write(REG_CONTROL, 32'(value), 2000);
+        $display("CONTROL written with %0d in %0d cycles under traffic", value, env.cycle - start);
+        cycles(600);
+      end
+      wait_idle(PAIRS * 100, "traffic around CONTROL writes");
+      for (int n = first; n < env.board.history.size(); n++) begin
+        hits += env.board.history[n].hit;
+        forced += env.board.history[n].cache_off;
+        misses += !env.board.history[n].hit;
+      end
+      $display("control_write: %0d hits, %0d commands with CACHE_OFF at 1", hits, forced);
+      if (hits < 100 || forced < 100)
+        env.board.error($sformatf("CONTROL under traffic: %0d hits and %0d commands with CACHE_OFF, expected 100 of each",
+                                  hits, forced));
+      if (env.board.op_count[META_READ] - mark.reads != misses)
+        env.board.error($sformatf("CONTROL under traffic: %0d META_READ on pl_cmd for %0d misses",
+                                  env.board.op_count[META_READ] - mark.reads, misses));
+      check_status("traffic around CONTROL writes");
+      check_control("traffic around CONTROL writes");
+    endtask
+
+    // Random traffic under random back-pressure, with random writes of CONTROL, FLUSH and
+    // the unused addresses at random points in it
+    task automatic random_control_writes(int rounds);
+      localparam int POOL = 48;
+      $display("control_write: %0d rounds of random traffic and register writes", rounds);
+      init_pool(POOL);
+      program_surface(SURFACE_MAIN);
+      for (int round = 0; round < rounds; round++) begin
+        env.pk_out_stall_percent = env.random.below(40);
+        env.pl_cmd_stall_percent = env.random.below(40);
+        env.pl_out_stall_percent = env.random.below(40);
+        env.return_gap_percent = env.random.below(30);
+        random_traffic(200, POOL);
+        for (int w = 0; w < 3; w++) begin
+          bit [3:0] address;
+          bit [31:0] data = env.random.next()[31:0];
+          case (env.random.below(4))
+            0, 1: address = REG_CONTROL;
+            2: address = REG_FLUSH;
+            default: address = 4'(7 + env.random.below(9));
+          endcase
+          cycles(20 + env.random.below(200));
+          reg_write(address, data);
+        end
+        wait_idle(60000, "random traffic and register writes");
+        check_status("random traffic and register writes");
+        check_control("random traffic and register writes");
+      end
+      env.pk_out_stall_percent = 0;
+      env.pl_cmd_stall_percent = 0;
+      env.pl_out_stall_percent = 0;
+      env.return_gap_percent = 0;
+    endtask
+
+    task automatic run_control_write();
+      test_control_under_traffic();
+      random_control_writes(6);
+    endtask
+
+    //----------------------------------------------------------------------------------------
+    // cache_off_resets
+
+    // A tile split and merged back to back on an empty line: the merge hits with the bit at 0
+    // and fetches the split's record again with it at 1.
+    task automatic check_control_traffic(bit [23:0] tile, string what);
+      meta_mark_t mark = meta_mark();
+      bit cache_off = env.board.cache_off;
+      check_traffic(tile, what);
+      expect_meta(mark, cache_off ? 2 : 1, cache_off ? 1 : 0, what);
+    endtask
+
+    task automatic control_traffic_reset(reset_kind_t kind, int round);
+      localparam bit [23:0] FIRST = 24'h012000;
+      string name = reset_name(kind);
+      int delay = 10 + env.random.below(300);
+      $display("cache_off_resets: %s reset in random traffic with CACHE_OFF, after %0d cycles", name, delay);
+      program_surface(SURFACE_MAIN);
+      reg_write(REG_CONTROL, 32'h1);
+      init_pool(48);
+      env.pk_out_stall_percent = 20;
+      env.pl_out_stall_percent = 20;
+      random_traffic(120, 48);
+      cycles(delay);
+      apply_reset(kind);
+      env.pk_out_stall_percent = 0;
+      env.pl_out_stall_percent = 0;
+      wait_idle(20000, "after a reset with CACHE_OFF");
+      expect_register(REG_CONTROL, (kind == REGISTER_RESET) ? 32'h1 : 32'h0, $sformatf("after a %s reset", name));
+      recover(SURFACE_MAIN, "after a reset with CACHE_OFF");
+      check_control("after a reset with CACHE_OFF");
+      check_status("after a reset with CACHE_OFF");
+      init_records(FIRST + 24'(round), 1);
+      check_control_traffic(FIRST + 24'(round), "after a reset with CACHE_OFF");
+    endtask
+
+    // A write of CONTROL cut by the reset in a reg_clk cycle of its handshake, every cycle
+    // from `offset` on in steps of `stride`. Each write turns the bit over. Afterwards the
+    // register holds the value written if the write was performed after the reset, and 0
+    // where a core reset cleared it. A core reset leaves every base at 0, so the traffic
+    // after it uses the reset surface.
+    task automatic control_handshake_resets(reset_kind_t kind, int offset, int stride);
+      localparam bit [23:0] FIRST = 24'h101000;
+      string name = reset_name(kind);
+      int length;
+      int kept = 0;
+      int lost = 0;
+      longint start;
+      program_surface(SURFACE_MAIN);
+      start = env.reg_edges;
+      reg_write(REG_CONTROL, 32'h0);
+      while (!env.reg_idle)
+        @(env.reg_edge);
+      length = int'(env.reg_edges - start) + 3;
+      $display("cache_off_resets: %s reset in %0d of the %0d cycles of a CONTROL write", name,
+               (length - offset + stride - 1) / stride, length);
+      for (int when = offset; when < length; when += stride) begin
+        bit [23:0] tile = FIRST + 24'(128 * kind + when);
+        bit value = !env.board.cache_off;
+        handshake_reset(kind, when, REG_CONTROL, {31'h0, value});
+        wait_idle(20000, "after a reset in a CONTROL write");
+        check_control($sformatf("CONTROL write of %0d cut in reg_clk cycle %0d", value, when));
+        if (env.board.cache_off == value)
+          kept++;
+        else
+          lost++;
+        if (kind != REGISTER_RESET)
+          surface = SURFACE_RESET;
+        init_records(tile, 1);
+        check_control_traffic(tile, "after a reset in a CONTROL write");
+      end
+      $display("cache_off_resets: %0d writes read back, %0d writes of 1 cleared by the reset", kept, lost);
+      if (kind == CORE_RESET && (kept == 0 || lost == 0))
+        env.board.error("core resets in a CONTROL write: no write was both read back and cleared");
+      recover(SURFACE_MAIN, "after resets in CONTROL writes");
+    endtask
+
+    // A reset while the flush of a CONTROL write from 0 to 1 writes back 200 dirty records
+    task automatic control_flush_reset(reset_kind_t kind);
+      localparam bit [23:0] FIRST = 24'h013000;
+      string name = reset_name(kind);
+      $display("cache_off_resets: %s reset during the flush of a CONTROL write", name);
+      program_surface(SURFACE_MAIN);
+      reg_write(REG_CONTROL, 32'h0);
+      init_records(FIRST, 200);
+      for (int k = 0; k < 200; k++)
+        void'(split(FIRST + 24'(k), 1 + env.random.below(64)));
+      wait_idle(4000, "splits before a CONTROL write");
+      begin
+        longint seen = env.board.plane_commands;
+        longint start = env.cycle;
+        env.reg_requests.push_back('{1'b1, REG_CONTROL, 32'h1});
+        while (env.board.plane_commands < seen + 40) begin
+          @(env.clk_edge);
+          if (env.cycle - start > 4000)
+            fatal("CONTROL write wrote back fewer than 40 records");
+        end
+      end
+      apply_reset(kind);
+      wait_registers(8000, "CONTROL write cut by a reset");
+      wait_idle(20000, "after a reset during a CONTROL flush");
+      check_control("after a reset during a CONTROL flush");
+      recover(SURFACE_MAIN, "after a reset during a CONTROL flush");
+      init_records(FIRST, 256);
+      check_control_traffic(FIRST + 24'd220, "after a reset during a CONTROL flush");
+    endtask
+
+    task automatic run_cache_off_resets();
+      reset_kind_t kinds[3] = '{CORE_RESET, REGISTER_RESET, BOTH_RESETS};
+      foreach (kinds[k]) begin
+        control_traffic_reset(kinds[k], 2 * k);
+        control_traffic_reset(kinds[k], 2 * k + 1);
+        control_handshake_resets(kinds[k], k, (kinds[k] == CORE_RESET) ? 1 : 4);
+        control_flush_reset(kinds[k]);
+      end
+    endtask
+
+    //----------------------------------------------------------------------------------------
+    // workload_cache_off
+
+    // The workload's three streams over the 256 lines of one tag, with CACHE_OFF at 1, so
+    // that every command misses on the line of its own record. Each stream goes over the
+    // lines four times. Splits find the lines empty in the first pass and their own dirty
+    // records later. Merges find their records dirty in the first pass and clean later. In
+    // the mixed stream each merge takes the line that the split 128 pairs before left dirty.
+    task automatic run_workload_cache_off();
+      localparam int TILES = 1024;
+      localparam bit [23:0] FIRST = 24'h020000;
+      meta_mark_t mark;
+      int first;
+      real split_rate;
+      real merge_rate;
+      real mixed_rate;
+      int latency = 0;
+      real limit_alone = 64.0 / lanes * 1.02;
+      real limit_mixed = 128.0 / lanes * 1.02;
+
+      init_records(FIRST, 256);
+      program_surface(SURFACE_MAIN);
+      reg_write(REG_CONTROL, 32'h1);
+      expect_register(REG_CONTROL, 32'h1, "CONTROL before the streams");
+
+      $display("workload_cache_off: %0d splits", TILES);
+      mark = meta_mark();
+      first = env.board.history.size();
+      for (int j = 0; j < TILES; j++)
+        void'(split(line_order_tile(FIRST, j % 256), 1 + env.random.below(64)));
+      wait_idle(TILES * 40, "split stream with CACHE_OFF");
+      split_rate = tile_rate(first, 1, 300, TILES - 16, "split stream with CACHE_OFF");
+      expect_misses(first, 1, 0, TILES - 1, "split stream with CACHE_OFF");
+      expect_dirty_victims(first, 256, TILES - 1, "split stream with CACHE_OFF");
+      expect_meta(mark, TILES, TILES - 256, "split stream with CACHE_OFF");
+
+      $display("workload_cache_off: %0d merges", TILES);
+      mark = meta_mark();
+      first = env.board.history.size();
+      for (int j = 0; j < TILES; j++)
+        merge(line_order_tile(FIRST, j % 256));
+      wait_idle(TILES * 40, "merge stream with CACHE_OFF");
+      merge_rate = larger(tile_rate(first, 1, 16, 240, "merges with CACHE_OFF and dirty records"),
+                          tile_rate(first, 1, 300, TILES - 16, "merges with CACHE_OFF and clean records"));
+      expect_misses(first, 1, 0, TILES - 1, "merge stream with CACHE_OFF");
+      expect_dirty_victims(first, 0, 255, "merge stream with CACHE_OFF");
+      expect_meta(mark, TILES, 256, "merge stream with CACHE_OFF");
+
+      $display("workload_cache_off: %0d splits and merges alternating", TILES);
+      mark = meta_mark();
+      first = env.board.history.size();
+      for (int j = 0; j < TILES; j++) begin
+        void'(split(line_order_tile(FIRST, j % 256), 1 + env.random.below(64)));
+        merge(line_order_tile(FIRST, (j + 128) % 256));
+      end
+      wait_idle(TILES * 80, "mixed stream with CACHE_OFF");
+      mixed_rate = larger(tile_rate(first, 2, 64, TILES - 64, "mixed splits with CACHE_OFF"),
+                          tile_rate(first + 1, 2, 64, TILES - 64, "mixed merges with CACHE_OFF"));
+      expect_misses(first, 1, 0, 2 * TILES - 1, "mixed stream with CACHE_OFF");
+      expect_meta(mark, 2 * TILES, TILES - 128, "mixed stream with CACHE_OFF");
+
+      $display("workload_cache_off: CACHE_OFF cleared, split latency on hits");
+      reg_write(REG_CONTROL, 32'h0);
+      mark = meta_mark();
+      split_latency(FIRST, latency);
+      expect_meta(mark, 32, 0, "latency splits after CACHE_OFF is cleared");
+
+      $display("FIGURE cache_off_split_tile_cycles %0.3f", split_rate);
+      $display("FIGURE cache_off_merge_tile_cycles %0.3f", merge_rate);
+      $display("FIGURE cache_off_mixed_tile_cycles %0.3f", mixed_rate);
+      $display("FIGURE cache_cleared_split_latency_cycles %0d", latency);
+      if (split_rate > limit_alone)
+        env.board.error($sformatf("splits with CACHE_OFF take %0.3f cycles a tile, more than %0.2f", split_rate,
+                                  64.0 / lanes));
+      if (merge_rate > limit_alone)
+        env.board.error($sformatf("merges with CACHE_OFF take %0.3f cycles a tile, more than %0.2f", merge_rate,
+                                  64.0 / lanes));
+      if (mixed_rate > limit_mixed)
+        env.board.error($sformatf("mixed traffic with CACHE_OFF takes %0.3f cycles a tile, more than %0.2f",
+                                  mixed_rate, 128.0 / lanes));
+      if (latency > 10)
+        env.board.error($sformatf("split latency %0d cycles on a hit after CACHE_OFF is cleared, more than 10",
+                                  latency));
+    endtask
+
     task automatic run();
       void'($value$plusargs("test=%s", test_name));
       void'($value$plusargs("lanes=%d", lanes));
@@ -1674,6 +2239,10 @@ package dsplane_tests_pkg;
         "reset_core": run_reset(CORE_RESET);
         "reset_reg": run_reset(REGISTER_RESET);
         "reset_both": run_reset(BOTH_RESETS);
+        "cache_off": run_cache_off();
+        "control_write": run_control_write();
+        "cache_off_resets": run_cache_off_resets();
+        "workload_cache_off": run_workload_cache_off();
         default: fatal($sformatf("no run named %s", test_name));
       endcase
       finish_run();
