// Synchronous FIFO of DEPTH entries. The head entry sits in the output register, and the
// other DEPTH-1 entries in a register array behind it, so out_valid and out_data come from
// registers. A beat that finds the FIFO empty goes straight to the output register, which
// keeps a stream at one transfer a cycle. count and space are registered for credit logic.
module dsp_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4,
  localparam int STORE = DEPTH - 1,
  localparam int POINTER_W = (STORE > 1) ? $clog2(STORE) : 1,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               test_enable,

  input  logic               in_valid,
  output logic               in_ready,
  input  logic [WIDTH-1:0]   in_data,

  output logic               out_valid,
  input  logic               out_ready,
  output logic [WIDTH-1:0]   out_data,

  output logic [COUNT_W-1:0] count,
  output logic [COUNT_W-1:0] space
);

  logic [WIDTH-1:0]     entry [STORE];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   stored;
  logic [COUNT_W-1:0]   count_next;
  logic                 in_fire;
  logic                 out_fire;
  logic                 head_free;
  logic                 array_empty;
  logic                 bypass;
  logic                 push;
  logic                 pop;
  logic                 load_head;
  logic                 head_gclk;
  logic [WIDTH-1:0]     head_next;

  assign in_fire = in_valid & in_ready;
  assign out_fire = out_valid & out_ready;
  assign head_free = ~out_valid | out_ready;
  assign array_empty = (stored == '0);
  assign bypass = in_fire & head_free & array_empty;
  assign push = in_fire & ~bypass;
  assign pop = head_free & ~array_empty;
  assign load_head = bypass | pop;

  always_comb begin
    count_next = count;
    if (in_fire & ~out_fire) begin
      count_next = count + 1'b1;
    end else if (out_fire & ~in_fire) begin
      count_next = count - 1'b1;
    end
  end

  // pointers and counts
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      count <= '0;
      space <= COUNT_W'(DEPTH);
      in_ready <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(STORE - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push & ~pop) begin
        stored <= stored + 1'b1;
      end else if (pop & ~push) begin
        stored <= stored - 1'b1;
      end
      count <= count_next;
      space <= COUNT_W'(DEPTH) - count_next;
      in_ready <= (count_next != COUNT_W'(DEPTH));
      out_valid <= ~head_free | load_head;
    end
  end

  // storage array
  for (genvar index = 0; index < STORE; index++) begin : store
    logic             entry_gclk;
    logic [WIDTH-1:0] data;

    dsp_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == POINTER_W'(index))),
      .test_enable (test_enable),
      .gclk        (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      data <= in_data;
    end

    assign entry[index] = data;
  end

  // head register
  always_comb begin
    head_next = in_data;
    for (int index = 0; index < STORE; index++) begin
      if (!array_empty && read_pointer == POINTER_W'(index)) begin
        head_next = entry[index];
      end
    end
  end

  dsp_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head),
    .test_enable (test_enable),
    .gclk        (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    out_data <= head_next;
  end

endmodule
