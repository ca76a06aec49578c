// Register port: the four-phase handshake on reg_clk, its crossing into clk, and the
// registers. The register side holds the master's request in its own flops, raises a
// one-bit request that the core synchronizes, and answers the master once the core's
// acknowledge comes back. The core copies the held command when it sees the request, runs
// it (a write holds commands off, drains and flushes first) and acknowledges while the
// request stays high. A busy flag tells the register side, after its own reset, that the
// core is still finishing an operation that it started.
module dsp_reg_port (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        test_enable,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  output logic        cfg_format,
  output logic [31:0] cfg_depth_base,
  output logic [31:0] cfg_stencil_base,
  output logic [31:0] cfg_meta_base,

  output logic        hold_cmds,
  input  logic        core_idle,
  output logic        flush_start,
  input  logic        flush_done,
  input  logic [8:0]  valid_count,
  input  logic [8:0]  dirty_count
);

  import dsplane_pkg::*;

  localparam logic [3:0] ADDR_FORMAT = 4'd0;
  localparam logic [3:0] ADDR_DEPTH_BASE = 4'd1;
  localparam logic [3:0] ADDR_STENCIL_BASE = 4'd2;
  localparam logic [3:0] ADDR_META_BASE = 4'd3;
  localparam logic [3:0] ADDR_FLUSH = 4'd4;
  localparam logic [3:0] ADDR_STATUS = 4'd5;

  // A command accepted just as hold_cmds rises reaches core_idle a few cycles later, so
  // core_idle is ignored in the first SETTLE_CYCLES cycles in which hold_cmds is 1.
  localparam int SETTLE_CYCLES = 4;

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_START,
    CORE_DRAIN,
    CORE_FLUSH,
    CORE_APPLY,
    CORE_ACKED
  } core_state_t;

  // register side
  logic        request;
  logic        ack_flop;
  logic        ack_seen;
  logic        busy_seen;
  logic        start_request;
  logic        ack_rise;
  logic        held_write;
  logic [3:0]  held_addr;
  logic [31:0] held_wdata;
  logic        held_gclk;
  logic        rdata_gclk;

  // core side
  core_state_t core_state;
  logic        request_seen;
  logic        core_ack;
  logic        core_busy;
  logic        take_command;
  logic        answer_read;
  logic        finish;
  logic        cmd_write;
  logic [3:0]  cmd_addr;
  logic [31:0] cmd_wdata;
  logic [31:0] read_value;
  logic [31:0] read_data;
  logic [2:0]  settle_count;
  logic        cmd_gclk;
  logic        read_gclk;

  // register side handshake
  assign start_request = reg_req & ~request & ~ack_flop & ~ack_seen & ~busy_seen;
  assign ack_rise = ack_seen & request & ~ack_flop;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      request <= 1'b0;
      ack_flop <= 1'b0;
    end else begin
      if (start_request) begin
        request <= 1'b1;
      end else if (~reg_req & ack_flop) begin
        request <= 1'b0;
      end

      // The acknowledge stays up until the master drops its request, even if a core
      // reset takes the core's acknowledge away first. Dropping it early would let the
      // core's repeat of the same request show up as a second acknowledge.
      if (ack_rise) begin
        ack_flop <= 1'b1;
      end else if (~ack_seen & ~request) begin
        ack_flop <= 1'b0;
      end
    end
  end

  // Gated with the synchronized reset, reg_ack falls just after the second reg_clk edge
  // after reg_rst_n falls, one edge before the reset clears ack_flop.
  assign reg_ack = ack_flop & ~reg_reset;

  // held command
  dsp_clock_gate u_held_gate (
    .clk         (reg_clk),
    .enable      (start_request),
    .test_enable (test_enable),
    .gclk        (held_gclk)
  );

  always_ff @(posedge held_gclk) begin
    held_write <= reg_write;
    held_addr <= reg_addr;
    held_wdata <= reg_wdata;
  end

  // read data into the register domain
  dsp_clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      (ack_rise),
    .test_enable (test_enable),
    .gclk        (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    reg_rdata <= read_data;
  end

  // crossings
  dsp_sync u_req_sync (
    .clk       (clk),
    .in_level  (request),
    .out_level (request_seen)
  );

  dsp_sync u_ack_sync (
    .clk       (reg_clk),
    .in_level  (core_ack),
    .out_level (ack_seen)
  );

  dsp_sync u_busy_sync (
    .clk       (reg_clk),
    .in_level  (core_busy),
    .out_level (busy_seen)
  );

  // core side sequence
  assign take_command = (core_state == CORE_IDLE) & request_seen;
  assign answer_read = (core_state == CORE_START) & ~cmd_write;
  assign finish = answer_read | (core_state == CORE_APPLY);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_state <= CORE_IDLE;
      core_ack <= 1'b0;
      core_busy <= 1'b0;
      hold_cmds <= 1'b0;
      flush_start <= 1'b0;
      settle_count <= '0;
    end else begin
      flush_start <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_seen) begin
            core_busy <= 1'b1;
            core_state <= CORE_START;
          end
        end
        CORE_START: begin
          if (cmd_write) begin
            hold_cmds <= 1'b1;
            settle_count <= '0;
            core_state <= CORE_DRAIN;
          end
        end
        CORE_DRAIN: begin
          if (settle_count != 3'(SETTLE_CYCLES)) begin
            settle_count <= settle_count + 1'b1;
          end else if (core_idle) begin
            if (cmd_addr <= ADDR_FLUSH) begin
              flush_start <= 1'b1;
              core_state <= CORE_FLUSH;
            end else begin
              core_state <= CORE_APPLY;
            end
          end
        end
        CORE_FLUSH: begin
          if (flush_done) begin
            core_state <= CORE_APPLY;
          end
        end
        CORE_APPLY: begin
          hold_cmds <= 1'b0;
        end
        CORE_ACKED: begin
          if (~request_seen) begin
            core_ack <= 1'b0;
            core_busy <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase

      // A request that the register side withdrew in its reset gets no acknowledge.
      if (finish) begin
        if (request_seen) begin
          core_ack <= 1'b1;
          core_state <= CORE_ACKED;
        end else begin
          core_busy <= 1'b0;
          core_state <= CORE_IDLE;
        end
      end
    end
  end

  // command copy, qualified by the synchronized request
  dsp_clock_gate u_cmd_gate (
    .clk         (clk),
    .enable      (take_command),
    .test_enable (test_enable),
    .gclk        (cmd_gclk)
  );

  always_ff @(posedge cmd_gclk) begin
    cmd_write <= held_write;
    cmd_addr <= held_addr;
    cmd_wdata <= held_wdata;
  end

  // register file
  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg_format <= FMT_D24S8;
      cfg_depth_base <= '0;
      cfg_stencil_base <= '0;
      cfg_meta_base <= '0;
    end else if (core_state == CORE_APPLY) begin
      case (cmd_addr)
        ADDR_FORMAT: cfg_format <= cmd_wdata[0];
        ADDR_DEPTH_BASE: cfg_depth_base <= cmd_wdata;
        ADDR_STENCIL_BASE: cfg_stencil_base <= cmd_wdata;
        ADDR_META_BASE: cfg_meta_base <= cmd_wdata;
        default: ;
      endcase
    end
  end

  // read answer
  always_comb begin
    case (cmd_addr)
      ADDR_FORMAT: read_value = {31'b0, cfg_format};
      ADDR_DEPTH_BASE: read_value = cfg_depth_base;
      ADDR_STENCIL_BASE: read_value = cfg_stencil_base;
      ADDR_META_BASE: read_value = cfg_meta_base;
      ADDR_STATUS: read_value = {7'b0, dirty_count, 7'b0, valid_count};
      default: read_value = '0;
    endcase
  end

  dsp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (answer_read),
    .test_enable (test_enable),
    .gclk        (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    read_data <= read_value;
  end

endmodule
