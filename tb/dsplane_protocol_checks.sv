`timescale 1ns / 1ps

// Port protocol assertions: handshakes, enables, outputs in and after reset, unknowns
module dsplane_protocol_checks (
  input logic         clk,
  input logic         rst_n,
  input logic         reg_clk,
  input logic         reg_rst_n,
  input logic         pk_cmd_ready,
  input logic         pk_in_ready,
  input logic         pk_out_valid,
  input logic         pk_out_ready,
  input logic [511:0] pk_out_data,
  input logic [63:0]  pk_out_be,
  input logic         pl_cmd_valid,
  input logic         pl_cmd_ready,
  input logic [2:0]   pl_cmd_op,
  input logic [33:0]  pl_cmd_addr,
  input logic [127:0] pl_cmd_record,
  input logic         pl_rsp_ready,
  input logic         pl_out_valid,
  input logic         pl_out_ready,
  input logic [511:0] pl_out_data,
  input logic [63:0]  pl_out_be,
  input logic         pl_in_ready,
  input logic         reg_req,
  input logic         reg_ack,
  input logic [31:0]  reg_rdata
);

  import dsplane_tb_pkg::*;
  import dsplane_env_pkg::*;

  int low_edges = 0;
  int high_edges = 0;
  bit reset_seen = 1'b0;

  bit pk_out_waiting = 1'b0;
  logic [511:0] pk_out_data_held = '0;
  bit pl_cmd_waiting = 1'b0;
  logic [2:0] pl_cmd_op_held = '0;
  logic [33:0] pl_cmd_addr_held = '0;
  logic [127:0] pl_cmd_record_held = '0;
  bit pl_out_waiting = 1'b0;
  logic [511:0] pl_out_data_held = '0;
  logic [63:0] pl_out_be_held = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
      reset_seen = 1'b1;
      pk_out_waiting = 1'b0;
      pl_cmd_waiting = 1'b0;
      pl_out_waiting = 1'b0;
    end else begin
      high_edges++;
      low_edges = 0;
    end

    if (reset_seen && (rst_n || low_edges >= 2)) begin
      assert (!$isunknown({pk_cmd_ready, pk_in_ready, pk_out_valid, pk_out_be, pl_cmd_valid, pl_cmd_op,
                           pl_out_valid, pl_out_be, pl_in_ready, pl_rsp_ready}))
        else env.board.error("control output unknown after reset");
    end

    // Quiet in reset and for three edges after it. With scan_mode at 1 the reset skips
    // its synchronizer, so the block may leave it at the first edge.
    if (reset_seen && ((!rst_n && low_edges >= 2) || (rst_n && high_edges <= 3 && !env.scan_mode))) begin
      assert (!(pk_cmd_ready || pk_in_ready || pk_out_valid || pl_cmd_valid || pl_out_valid ||
                pl_in_ready || pl_rsp_ready))
        else env.board.error($sformatf("ready or valid output high %s", rst_n ?
                                       $sformatf("at edge %0d after rst_n rose", high_edges) : "in core reset"));
    end

    if (reset_seen && rst_n) begin
      if (high_edges >= 4)
        assert (pl_in_ready && pl_rsp_ready)
          else env.board.error("pl_in_ready or pl_rsp_ready low out of reset");

      // enables and codes
      assert (pk_out_valid ? pk_out_be == '1 : pk_out_be == '0)
        else env.board.error($sformatf("pk_out_be %016h with pk_out_valid %0d", pk_out_be, pk_out_valid));
      assert (pl_out_valid || pl_out_be == '0)
        else env.board.error("pl_out_be not 0 while pl_out_valid is 0");
      assert (pl_cmd_valid || pl_cmd_op == 3'd0)
        else env.board.error("pl_cmd_op not 0 while pl_cmd_valid is 0");
      if (pl_cmd_valid) begin
        assert (pl_cmd_op <= META_READ)
          else env.board.error($sformatf("pl_cmd_op %0d", pl_cmd_op));
        assert (pl_cmd_op == META_WRITE || pl_cmd_op == META_READ || pl_cmd_addr[1:0] == 2'b00)
          else env.board.error($sformatf("%s not on a line", op_name(pl_cmd_op)));
        assert (!$isunknown(pl_cmd_addr))
          else env.board.error("pl_cmd_addr unknown");
      end

      // valid and payload held until ready
      if (pk_out_waiting)
        assert (pk_out_valid && pk_out_data == pk_out_data_held)
          else env.board.error("pk_out beat dropped or changed before it was taken");
      if (pl_cmd_waiting)
        assert (pl_cmd_valid && pl_cmd_op == pl_cmd_op_held && pl_cmd_addr == pl_cmd_addr_held &&
                (pl_cmd_op != META_WRITE || pl_cmd_record == pl_cmd_record_held))
          else env.board.error("pl_cmd dropped or changed before it was taken");
      if (pl_out_waiting)
        assert (pl_out_valid && pl_out_data == pl_out_data_held && pl_out_be == pl_out_be_held)
          else env.board.error("pl_out beat dropped or changed before it was taken");

      pk_out_waiting = pk_out_valid && !pk_out_ready;
      pk_out_data_held = pk_out_data;
      pl_cmd_waiting = pl_cmd_valid && !pl_cmd_ready;
      pl_cmd_op_held = pl_cmd_op;
      pl_cmd_addr_held = pl_cmd_addr;
      pl_cmd_record_held = pl_cmd_record;
      pl_out_waiting = pl_out_valid && !pl_out_ready;
      pl_out_data_held = pl_out_data;
      pl_out_be_held = pl_out_be;
    end
  end

  // register port
  int reg_low_edges = 0;
  bit reg_reset_seen = 1'b0;
  bit ack_held = 1'b0;
  bit core_reset_since_ack = 1'b0;
  logic [31:0] rdata_held = '0;

  // reg_clk edges since rst_n fell
  int core_low_edges = 0;

  always @(posedge reg_clk) begin
    if (!rst_n)
      core_reset_since_ack = 1'b1;
    if (!rst_n)
      core_low_edges++;
    else
      core_low_edges = 0;
    if (!reg_rst_n) begin
      reg_low_edges++;
      reg_reset_seen = 1'b1;
      if (reg_low_edges >= 2 || env.scan_mode)
        assert (reg_ack == 1'b0)
          else env.board.error("reg_ack high in register reset");
      ack_held = 1'b0;
    end else begin
      reg_low_edges = 0;
      if (reg_reset_seen) begin
        assert (!$isunknown(reg_ack))
          else env.board.error("reg_ack unknown after reset");
        if (reg_ack && !ack_held) begin
          assert (reg_req)
            else env.board.error("reg_ack rose without a request");
          // An acknowledge already crossing when rst_n falls may still arrive up to the
          // fourth reg_clk edge of the reset; a later one is an error.
          assert (rst_n || core_low_edges <= 4)
            else env.board.error("reg_ack rose in core reset");
          core_reset_since_ack = !rst_n;
        end
        if (reg_ack && ack_held)
          assert (reg_rdata == rdata_held)
            else env.board.error("reg_rdata changed while reg_ack was high");
        if (!reg_ack && ack_held)
          assert (!reg_req || core_reset_since_ack)
            else env.board.error("reg_ack fell before reg_req");
        ack_held = reg_ack;
        rdata_held = reg_rdata;
      end
    end
  end

endmodule
