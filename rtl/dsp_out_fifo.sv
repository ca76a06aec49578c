// Output FIFO for a west port with byte enables. Data and enables wait in a register
// array behind a head register that drives the port. The enables' head register is reset
// and reads 0 whenever the head is empty, since the port's byte enables are control
// outputs. space is registered, for the sender's credit count.
module dsp_out_fifo #(
  parameter int WIDTH = 512,
  parameter int MASK_W = 64,
  parameter int DEPTH = 12,
  localparam int STORE = DEPTH - 1,
  localparam int POINTER_W = $clog2(STORE),
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               test_enable,

  input  logic               in_valid,
  input  logic [WIDTH-1:0]   in_data,
  input  logic [MASK_W-1:0]  in_mask,

  output logic               out_valid,
  input  logic               out_ready,
  output logic [WIDTH-1:0]   out_data,
  output logic [MASK_W-1:0]  out_mask,

  output logic [COUNT_W-1:0] space
);

  logic [WIDTH-1:0]     store_data [STORE];
  logic [MASK_W-1:0]    store_mask [STORE];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   stored;
  logic [COUNT_W-1:0]   count;
  logic [COUNT_W-1:0]   count_next;
  logic                 head_free;
  logic                 store_empty;
  logic                 bypass;
  logic                 push;
  logic                 pop;
  logic                 load_head;
  logic                 out_fire;
  logic [WIDTH-1:0]     head_data;
  logic [MASK_W-1:0]    head_mask;

  // The sender holds credits, so in_valid never finds the FIFO full.
  assign out_fire = out_valid & out_ready;
  assign head_free = ~out_valid | out_ready;
  assign store_empty = stored == '0;
  assign bypass = in_valid & head_free & store_empty;
  assign push = in_valid & ~bypass;
  assign pop = head_free & ~store_empty;
  assign load_head = bypass | pop;
  assign count_next = count + COUNT_W'(in_valid) - COUNT_W'(out_fire);

  // The pointer has codes past the last entry, which it never holds. A compare per entry
  // reads them as in_data and in_mask, the input that the head mux has anyway, so the
  // read has no undefined value and costs no more logic.
  always_comb begin
    head_data = in_data;
    head_mask = in_mask;
    for (int index = 0; index < STORE; index++) begin
      if (!store_empty && read_pointer == POINTER_W'(index)) begin
        head_data = store_data[index];
        head_mask = store_mask[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      count <= '0;
      space <= COUNT_W'(DEPTH);
      out_valid <= 1'b0;
      out_mask <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(STORE - 1)) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + COUNT_W'(push) - COUNT_W'(pop);
      count <= count_next;
      space <= COUNT_W'(DEPTH) - count_next;
      out_valid <= ~head_free | load_head;
      if (load_head) begin
        out_mask <= head_mask;
      end else if (head_free) begin
        out_mask <= '0;
      end
    end
  end

  for (genvar index = 0; index < STORE; index++) begin : store
    logic store_gclk;

    dsp_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & write_pointer == POINTER_W'(index)),
      .test_enable (test_enable),
      .gclk        (store_gclk)
    );

    logic [WIDTH-1:0]  data;
    logic [MASK_W-1:0] mask;

    always_ff @(posedge store_gclk) begin
      data <= in_data;
      mask <= in_mask;
    end

    assign store_data[index] = data;
    assign store_mask[index] = mask;
  end

  logic head_gclk;

  dsp_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head),
    .test_enable (test_enable),
    .gclk        (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    out_data <= head_data;
  end

endmodule
