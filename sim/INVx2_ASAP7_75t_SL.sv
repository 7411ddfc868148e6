// Simulation model of the kit inverter used by the clock muxes.
module INVx2_ASAP7_75t_SL (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule
