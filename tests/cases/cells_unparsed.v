// Behavioural text is no netlist, so the checks must refuse it
module behavioural (input clk, input d, output logic q);
  always_ff @(posedge clk) q <= d;
endmodule
