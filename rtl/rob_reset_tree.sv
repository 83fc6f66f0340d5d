// Registered core reset tree of equal depth from the middle of the top.
module rob_reset_tree #(
  parameter int MIDDLE_BRANCHES = 4
) (
  input  logic                       clk,
  input  logic                       rst_in,
  output logic [7:0]                 port_rst,    // third stage, to the partition pins
  output logic [7:0]                 column_rst,  // fourth stage, top logic of each column
  output logic [MIDDLE_BRANCHES-1:0] middle_rst,  // fourth stage, logic at the middle
  output logic                       east_rst     // fourth stage, register block
);

  // ROOT
  logic root;

  always_ff @(posedge clk) begin
    root <= rst_in;
  end

  // HALVES
  logic west_half;
  logic east_half;
  logic middle_half;

  always_ff @(posedge clk) begin
    west_half <= root;
    east_half <= root;
    middle_half <= root;
  end

  // COLUMNS
  // A partition registers core_rst once more, so its flops and the top's
  // fourth-stage flops leave reset on the same edge.
  always_ff @(posedge clk) begin
    for (int column = 0; column < 8; column++) begin
      port_rst[column] <= (column < 4) ? west_half : east_half;
    end
  end

  always_ff @(posedge clk) begin
    column_rst <= port_rst;
  end

  // MIDDLE AND EAST END
  logic [MIDDLE_BRANCHES-1:0] middle_stage;
  logic                       east_stage;

  always_ff @(posedge clk) begin
    middle_stage <= {MIDDLE_BRANCHES{middle_half}};
    east_stage <= east_half;
  end

  always_ff @(posedge clk) begin
    middle_rst <= middle_stage;
    east_rst <= east_stage;
  end

endmodule
