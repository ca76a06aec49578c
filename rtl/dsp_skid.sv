// Two-entry skid buffer. Every output comes from a register, and a stream passes at one
// transfer a cycle. The main entry drives the output, and the skid entry catches the beat
// that arrives in the cycle in which out_ready falls, which in_ready only shows a cycle later.
module dsp_skid #(
  parameter int WIDTH = 512
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             main_free;
  logic             load_main;
  logic             load_skid;
  logic             skid_valid_next;
  logic             main_gclk;
  logic             skid_gclk;

  assign in_fire = in_valid & in_ready;
  assign main_free = ~out_valid | out_ready;
  assign load_main = main_free & (skid_valid | in_fire);
  assign load_skid = in_fire & ~main_free;
  assign skid_valid_next = skid_valid ? ~main_free : load_skid;

  // control
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= ~main_free | skid_valid | in_fire;
      skid_valid <= skid_valid_next;
      in_ready <= ~skid_valid_next;
    end
  end

  // main entry
  dsp_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (load_main),
    .test_enable (test_enable),
    .gclk        (main_gclk)
  );

  always_ff @(posedge main_gclk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  // skid entry
  dsp_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (load_skid),
    .test_enable (test_enable),
    .gclk        (skid_gclk)
  );

  always_ff @(posedge skid_gclk) begin
    skid_data <= in_data;
  end

endmodule
