// Two-flop synchronizer for a level
module dsp_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_level,
  output logic [WIDTH-1:0] out_level
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  always_ff @(posedge clk) begin
    first_stage <= in_level;
    second_stage <= first_stage;
  end

  assign out_level = second_stage;

endmodule
