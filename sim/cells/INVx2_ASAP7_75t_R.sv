// Behavioral model of the kit's inverter for our own simulator runs.
module INVx2_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = !A;

endmodule
