// Behavioral model of the kit's low-transparent latch for our own simulator runs.
module DLLx1_ASAP7_75t_R (
  output logic Q,
  input  logic D,
  input  logic CLK
);

  always_latch begin
    if (!CLK) begin
      Q = D;
    end
  end

endmodule
