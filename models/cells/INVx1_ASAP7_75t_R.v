// Inverter of the kit, for the project's own simulations
module INVx1_ASAP7_75t_R (
  output Y,
  input A
);

  assign Y = ~A;

endmodule
