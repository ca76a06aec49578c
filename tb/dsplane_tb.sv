`timescale 1ns / 1ps

// dsplane testbench top
module dsplane_tb;

  import dsplane_env_pkg::*;

  // clocks
  real period_ns = 0.714;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clk period %0.3f ns", period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // reg_clk starts +reg_phase_ns after clk (1.3 ns unless given), so that edges of the
  // two clocks rarely meet.
  // The run list's 1.657 ns moves each reg_clk edge by half a 714 ps clk period.
  real reg_phase_ns = 1.3;

  initial begin
    if ($value$plusargs("reg_phase_ns=%f", reg_phase_ns))
      $display("reg_clk phase %0.3f ns", reg_phase_ns);
    #(reg_phase_ns);
    forever #2.0 reg_clk = ~reg_clk;
  end

  // Cycle count and scoreboard step on the falling edge, after every monitor has
  // taken the rising edge's transfers.
  always @(negedge clk) begin
    env.set_cycle(env.cycle + 1);
    env.board.step();
    -> env.clk_fall;
  end

  always @(posedge clk)
    -> env.clk_edge;

  always @(posedge reg_clk) begin
    env.reg_edges++;
    -> env.reg_edge;
  end

  logic rst_n;
  logic reg_rst_n;

  // scan_mode only, scan_en stays 0
  logic scan_mode = 1'b0;

  always @(env.reset_change)
    scan_mode = env.scan_mode;

  // The L2 slice and the packed side see rst_n through two flops on clk, as the block
  // does, so that both sides enter and leave reset on the same edges. The model drops
  // its state when that reset falls, after every monitor has taken the edge's transfers.
  // Both flops power up asserted, as the interface asks of the partners, because the
  // block's outputs are undefined until its own power-on reset takes effect.
  logic [1:0] partner_sync = 2'b00;
  logic partner_rst_n;

  always @(posedge clk)
    partner_sync <= {partner_sync[0], rst_n};

  assign partner_rst_n = scan_mode ? rst_n : partner_sync[1];

  always @(negedge partner_rst_n)
    env.core_reset();

  logic pk_cmd_valid;
  logic pk_cmd_ready;
  logic pk_cmd_op;
  logic [23:0] pk_cmd_tile;
  logic pk_in_valid;
  logic pk_in_ready;
  logic [511:0] pk_in_data;
  logic pk_out_valid;
  logic pk_out_ready;
  logic [511:0] pk_out_data;
  logic [63:0] pk_out_be;

  logic pl_cmd_valid;
  logic pl_cmd_ready;
  logic [2:0] pl_cmd_op;
  logic [33:0] pl_cmd_addr;
  logic [127:0] pl_cmd_record;
  logic pl_rsp_valid;
  logic pl_rsp_ready;
  logic [127:0] pl_rsp_record;
  logic pl_out_valid;
  logic pl_out_ready;
  logic [511:0] pl_out_data;
  logic [63:0] pl_out_be;
  logic pl_in_valid;
  logic pl_in_ready;
  logic [511:0] pl_in_data;

  logic reg_req;
  logic reg_ack;
  logic reg_write;
  logic [3:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  logic [15:0] scan_out;

  dsplane dut (
    .clk           (clk),
    .reg_clk       (reg_clk),
    .rst_n         (rst_n),
    .reg_rst_n     (reg_rst_n),
    .pk_cmd_valid  (pk_cmd_valid),
    .pk_cmd_ready  (pk_cmd_ready),
    .pk_cmd_op     (pk_cmd_op),
    .pk_cmd_tile   (pk_cmd_tile),
    .pk_in_valid   (pk_in_valid),
    .pk_in_ready   (pk_in_ready),
    .pk_in_data    (pk_in_data),
    .pk_out_valid  (pk_out_valid),
    .pk_out_ready  (pk_out_ready),
    .pk_out_data   (pk_out_data),
    .pk_out_be     (pk_out_be),
    .pl_cmd_valid  (pl_cmd_valid),
    .pl_cmd_ready  (pl_cmd_ready),
    .pl_cmd_op     (pl_cmd_op),
    .pl_cmd_addr   (pl_cmd_addr),
    .pl_cmd_record (pl_cmd_record),
    .pl_rsp_valid  (pl_rsp_valid),
    .pl_rsp_ready  (pl_rsp_ready),
    .pl_rsp_record (pl_rsp_record),
    .pl_out_valid  (pl_out_valid),
    .pl_out_ready  (pl_out_ready),
    .pl_out_data   (pl_out_data),
    .pl_out_be     (pl_out_be),
    .pl_in_valid   (pl_in_valid),
    .pl_in_ready   (pl_in_ready),
    .pl_in_data    (pl_in_data),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_mode     (scan_mode),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  dsplane_pk_agent u_packed (
    .clk          (clk),
    .rst_n        (partner_rst_n),
    .pk_cmd_valid (pk_cmd_valid),
    .pk_cmd_ready (pk_cmd_ready),
    .pk_cmd_op    (pk_cmd_op),
    .pk_cmd_tile  (pk_cmd_tile),
    .pk_in_valid  (pk_in_valid),
    .pk_in_ready  (pk_in_ready),
    .pk_in_data   (pk_in_data),
    .pk_out_valid (pk_out_valid),
    .pk_out_ready (pk_out_ready),
    .pk_out_data  (pk_out_data)
  );

  dsplane_l2_model u_l2 (
    .clk           (clk),
    .rst_n         (partner_rst_n),
    .pl_cmd_valid  (pl_cmd_valid),
    .pl_cmd_ready  (pl_cmd_ready),
    .pl_cmd_op     (pl_cmd_op),
    .pl_cmd_addr   (pl_cmd_addr),
    .pl_cmd_record (pl_cmd_record),
    .pl_rsp_valid  (pl_rsp_valid),
    .pl_rsp_ready  (pl_rsp_ready),
    .pl_rsp_record (pl_rsp_record),
    .pl_out_valid  (pl_out_valid),
    .pl_out_ready  (pl_out_ready),
    .pl_out_data   (pl_out_data),
    .pl_out_be     (pl_out_be),
    .pl_in_valid   (pl_in_valid),
    .pl_in_ready   (pl_in_ready),
    .pl_in_data    (pl_in_data)
  );

  dsplane_reg_master u_register (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  dsplane_protocol_checks u_checks (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .pk_cmd_ready  (pk_cmd_ready),
    .pk_in_ready   (pk_in_ready),
    .pk_out_valid  (pk_out_valid),
    .pk_out_ready  (pk_out_ready),
    .pk_out_data   (pk_out_data),
    .pk_out_be     (pk_out_be),
    .pl_cmd_valid  (pl_cmd_valid),
    .pl_cmd_ready  (pl_cmd_ready),
    .pl_cmd_op     (pl_cmd_op),
    .pl_cmd_addr   (pl_cmd_addr),
    .pl_cmd_record (pl_cmd_record),
    .pl_rsp_ready  (pl_rsp_ready),
    .pl_out_valid  (pl_out_valid),
    .pl_out_ready  (pl_out_ready),
    .pl_out_data   (pl_out_data),
    .pl_out_be     (pl_out_be),
    .pl_in_ready   (pl_in_ready),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  dsplane_tests u_tests (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_rst_n (reg_rst_n)
  );

endmodule
