`timescale 1ns / 1ps

// Register port master on reg_clk, four-phase; repeats a request that a reset cut short
module dsplane_reg_master (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  input  logic        reg_ack,
  output logic        reg_write,
  output logic [3:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  import dsplane_tb_pkg::*;
  import dsplane_env_pkg::*;

  typedef enum logic [1:0] {IDLE, WAIT_ACK, WAIT_RELEASE} state_t;

  state_t state = IDLE;
  logic req_q = 1'b0;
  bit after_reset = 1'b0;

  assign reg_req = reg_rst_n && req_q;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      req_q <= 1'b0;
      state = IDLE;
      after_reset = 1'b1;
      env.board.note_register_port_reset();
    end else begin
      case (state)
        IDLE: begin
          if (env.reg_requests.size() > 0 && !reg_ack) begin
            req_q <= 1'b1;
            reg_write <= env.reg_requests[0].write;
            reg_addr <= env.reg_requests[0].address;
            reg_wdata <= env.reg_requests[0].data;
            if (env.reg_requests[0].write)
              env.board.note_register_request(env.reg_requests[0].address, env.reg_requests[0].data);
            state = WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (reg_req && !reg_ack && env.reg_requests[0].write)
            env.board.note_register_taken(after_reset);
          if (reg_ack) begin
            req_q <= 1'b0;
            after_reset = 1'b0;
            env.reg_read_data = reg_rdata;
            if (env.reg_requests[0].write && !env.rst_n)
              env.board.note_register_cleared();
            else if (env.reg_requests[0].write)
              env.board.note_register_done();
            void'(env.reg_requests.pop_front());
            state = WAIT_RELEASE;
          end
        end
        default: begin
          if (!reg_ack)
            state = IDLE;
        end
      endcase
    end
    env.reg_requesting = (state == WAIT_ACK);
    env.reg_idle = (state == IDLE);
  end

  initial begin
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

endmodule
