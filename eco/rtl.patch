Release 1.1: register 6 CONTROL, bit 0 CACHE_OFF, which makes every metadata lookup miss.
Applied to a copy of the release 1.0 RTL by mk/eco.mk (patch -p1 at the repository root).

--- a/rtl/dsp_meta_ctrl.sv
+++ b/rtl/dsp_meta_ctrl.sv
@@ -12,6 +12,7 @@
   input  logic                       test_enable,
 
   input  logic [31:0]                cfg_meta_base,
+  input  logic                       cfg_cache_off,
 
   input  logic                       cmd_valid,
   input  logic                       cmd_op,
@@ -346,7 +347,10 @@
     end
   end
 
-  assign second_hit = second_line_valid & (depth_rdata[33:18] == second_tile[TILE_W-1:INDEX_W]);
+  // With the cache off every lookup misses, so a dirty line that holds the tile's own
+  // record is written back as the victim and then read again.
+  assign second_hit = second_line_valid & (depth_rdata[33:18] == second_tile[TILE_W-1:INDEX_W]) &
+                      ~cfg_cache_off;
 
   assign table_record.clear = stencil_rdata[71:64];
   assign table_record.mask = stencil_rdata[63:0];
--- a/rtl/dsp_reg_port.sv
+++ b/rtl/dsp_reg_port.sv
@@ -23,6 +23,7 @@
   output logic [31:0] cfg_depth_base,
   output logic [31:0] cfg_stencil_base,
   output logic [31:0] cfg_meta_base,
+  output logic        cfg_cache_off,
 
   output logic        hold_cmds,
   input  logic        core_idle,
@@ -40,6 +41,7 @@
   localparam logic [3:0] ADDR_META_BASE = 4'd3;
   localparam logic [3:0] ADDR_FLUSH = 4'd4;
   localparam logic [3:0] ADDR_STATUS = 4'd5;
+  localparam logic [3:0] ADDR_CONTROL = 4'd6;
 
   // A command accepted just as hold_cmds rises reaches core_idle a few cycles later, so
   // core_idle is ignored in the first SETTLE_CYCLES cycles in which hold_cmds is 1.
@@ -191,7 +193,7 @@
           if (settle_count != 3'(SETTLE_CYCLES)) begin
             settle_count <= settle_count + 1'b1;
           end else if (core_idle) begin
-            if (cmd_addr <= ADDR_FLUSH) begin
+            if ((cmd_addr <= ADDR_FLUSH) | (cmd_addr == ADDR_CONTROL)) begin
               flush_start <= 1'b1;
               core_state <= CORE_FLUSH;
             end else begin
@@ -253,12 +255,14 @@
       cfg_depth_base <= '0;
       cfg_stencil_base <= '0;
       cfg_meta_base <= '0;
+      cfg_cache_off <= 1'b0;
     end else if (core_state == CORE_APPLY) begin
       case (cmd_addr)
         ADDR_FORMAT: cfg_format <= cmd_wdata[0];
         ADDR_DEPTH_BASE: cfg_depth_base <= cmd_wdata;
         ADDR_STENCIL_BASE: cfg_stencil_base <= cmd_wdata;
         ADDR_META_BASE: cfg_meta_base <= cmd_wdata;
+        ADDR_CONTROL: cfg_cache_off <= cmd_wdata[0];
         default: ;
       endcase
     end
@@ -272,6 +276,7 @@
       ADDR_STENCIL_BASE: read_value = cfg_stencil_base;
       ADDR_META_BASE: read_value = cfg_meta_base;
       ADDR_STATUS: read_value = {7'b0, dirty_count, 7'b0, valid_count};
+      ADDR_CONTROL: read_value = {31'b0, cfg_cache_off};
       default: read_value = '0;
     endcase
   end
--- a/rtl/dsplane.sv
+++ b/rtl/dsplane.sv
@@ -91,6 +91,7 @@
   logic [31:0] cfg_depth_base;
   logic [31:0] cfg_stencil_base;
   logic [31:0] cfg_meta_base;
+  logic        cfg_cache_off;
   logic        hold_cmds;
   logic        core_idle;
   logic        flush_start;
@@ -114,6 +115,7 @@
     .cfg_depth_base   (cfg_depth_base),
     .cfg_stencil_base (cfg_stencil_base),
     .cfg_meta_base    (cfg_meta_base),
+    .cfg_cache_off    (cfg_cache_off),
     .hold_cmds        (hold_cmds),
     .core_idle        (core_idle),
     .flush_start      (flush_start),
@@ -231,6 +233,7 @@
     .core_reset      (core_reset),
     .test_enable     (test_enable),
     .cfg_meta_base   (cfg_meta_base),
+    .cfg_cache_off   (cfg_cache_off),
     .cmd_valid       (cmd_valid),
     .cmd_op          (cmd_op),
     .cmd_tile        (cmd_tile),
