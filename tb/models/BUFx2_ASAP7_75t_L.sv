// Simulation model of the kit's BUFx2_ASAP7_75t_L buffer
module BUFx2_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = A;

endmodule
