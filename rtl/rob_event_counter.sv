// Saturating event counter that a register write clears.
module rob_event_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,
  input  logic             increment,
  output logic [WIDTH-1:0] count
);

  // An event in the clearing cycle is kept, so none is lost to a write.
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (clear) begin
      count <= {{(WIDTH-1){1'b0}}, increment};
    end else if (increment && (count != {WIDTH{1'b1}})) begin
      count <= count + 1'b1;
    end
  end

endmodule
