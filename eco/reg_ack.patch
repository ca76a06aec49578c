Release 1.1.1 and 1.2.1: the register side lowers its request to the core when it
takes the core's acknowledge, so that a core reset after the acknowledge cannot make the
core perform the request again.

--- a/rtl/dsp_reg_port.sv
+++ b/rtl/dsp_reg_port.sv
@@ -2,9 +2,11 @@
 // registers. The register side holds the master's request in its own flops, raises a
 // one-bit request that the core synchronizes, and answers the master once the core's
 // acknowledge comes back. The core copies the held command when it sees the request, runs
-// it (a write holds commands off, drains and flushes first) and acknowledges while the
-// request stays high. A busy flag tells the register side, after its own reset, that the
-// core is still finishing an operation that it started.
+// it (a write holds commands off, drains and flushes first), acknowledges, and goes back to
+// idle once the request has fallen. The register side lowers the request as soon as it
+// takes the acknowledge, so a core reset after that cannot leave a request standing that
+// the core would perform again. A busy flag tells the register side, after its own reset,
+// that the core is still finishing an operation that it started.
 module dsp_reg_port (
   input  logic        clk,
   input  logic        core_reset,
@@ -95,18 +97,19 @@
       request <= 1'b0;
       ack_flop <= 1'b0;
     end else begin
+      // The request falls when the acknowledge is taken, whatever the master does next.
       if (start_request) begin
         request <= 1'b1;
-      end else if (~reg_req & ack_flop) begin
+      end else if (ack_rise) begin
         request <= 1'b0;
       end
 
-      // The acknowledge stays up until the master drops its request, even if a core
-      // reset takes the core's acknowledge away first. Dropping it early would let the
-      // core's repeat of the same request show up as a second acknowledge.
+      // The acknowledge stays up until the master has lowered reg_req and the core's
+      // acknowledge has been seen to fall, also when a core reset takes the core's
+      // acknowledge away first.
       if (ack_rise) begin
         ack_flop <= 1'b1;
-      end else if (~ack_seen & ~request) begin
+      end else if (~ack_seen & ~reg_req) begin
         ack_flop <= 1'b0;
       end
     end
