`timescale 1ns / 1ps

// Packed side: command and beat driver, pk_out monitor
module dsplane_pk_agent (
  input  logic         clk,
  input  logic         rst_n,
  output logic         pk_cmd_valid,
  input  logic         pk_cmd_ready,
  output logic         pk_cmd_op,
  output logic [23:0]  pk_cmd_tile,
  output logic         pk_in_valid,
  input  logic         pk_in_ready,
  output logic [511:0] pk_in_data,
  input  logic         pk_out_valid,
  output logic         pk_out_ready,
  input  logic [511:0] pk_out_data
);

  import dsplane_tb_pkg::*;
  import dsplane_env_pkg::*;

  logic cmd_valid_q = 1'b0;
  logic in_valid_q = 1'b0;
  logic out_ready_q = 1'b0;

  // The partition's side of the channels is reset by rst_n too, through the same two
  // flops as the block.
  assign pk_cmd_valid = rst_n && cmd_valid_q;
  assign pk_in_valid = rst_n && in_valid_q;
  assign pk_out_ready = rst_n && out_ready_q;

  always @(posedge clk) begin
    bit cmd_taken;
    bit in_taken;
    env.board.note_clk_edge(rst_n);
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
      in_valid_q <= 1'b0;
      out_ready_q <= 1'b0;
    end else begin
      // transfers at this edge
      cmd_taken = pk_cmd_valid && pk_cmd_ready;
      in_taken = pk_in_valid && pk_in_ready;
      if (cmd_taken) begin
        env.board.note_pk_cmd(pk_cmd_op, pk_cmd_tile);
        void'(env.pk_commands.pop_front());
      end
      if (in_taken) begin
        env.board.note_pk_in(pk_in_data);
        void'(env.pk_beats.pop_front());
      end
      if (pk_out_valid && pk_out_ready) begin
        env.board.note_pk_out(pk_out_data);
        if (env.pk_out_allowance > 0)
          env.pk_out_allowance--;
      end

      // next command
      if (!(cmd_valid_q && !cmd_taken)) begin
        if (env.pk_commands.size() > 0 && !env.random.chance(env.input_gap_percent)) begin
          cmd_valid_q <= 1'b1;
          pk_cmd_op <= env.pk_commands[0].op;
          pk_cmd_tile <= env.pk_commands[0].tile;
        end else begin
          cmd_valid_q <= 1'b0;
        end
      end

      // next beat
      if (!(in_valid_q && !in_taken)) begin
        if (env.pk_beats.size() > 0 && !env.random.chance(env.input_gap_percent)) begin
          in_valid_q <= 1'b1;
          pk_in_data <= env.pk_beats[0];
        end else begin
          in_valid_q <= 1'b0;
        end
      end

      out_ready_q <= !env.pk_out_hold && env.pk_out_allowance != 0 &&
                     !env.random.chance(env.pk_out_stall_percent);
    end
  end

  initial begin
    pk_cmd_op = 1'b0;
    pk_cmd_tile = '0;
    pk_in_data = '0;
  end

endmodule
