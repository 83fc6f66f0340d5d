// Read crossbar: AND-OR gather buses per half and egress, merged at the middle.
module rob_gather (
  input  logic                  clk,
  input  logic                  check_hold,       // core reset pin, read by assertions only
  input  logic                  middle_rst,
  input  logic [7:0]            column_rst,
  input  logic [7:0][511:0]     bank_data,
  input  logic [7:0][1:0]       bank_valid,
  output logic [1:0]            merge_valid,
  output logic [1:0][511:0]     merge_data,
  output logic [1:0][2:0]       merge_port
);

  // Half 0 is the west (ports 0 to 3), half 1 the east (ports 4 to 7). The
  // outer pair of a half is gathered at column 1 or 6, the inner pair at
  // column 3 or 4 into a pad register, so every bank passes two registers.
  logic [1:0][1:0]          outer_valid;
  logic [1:0][1:0][511:0]   outer_data;
  logic [1:0][1:0][2:0]     outer_port;
  logic [1:0][1:0]          inner_valid;
  logic [1:0][1:0][511:0]   inner_data;
  logic [1:0][1:0][2:0]     inner_port;
  logic [1:0][1:0]          half_valid;
  logic [1:0][1:0][511:0]   half_data;
  logic [1:0][1:0][2:0]     half_port;

  for (genvar half = 0; half < 2; half++) begin : g_half
    localparam int OUTER_FAR = half ? 7 : 0;
    localparam int OUTER_NEAR = half ? 6 : 1;
    localparam int INNER_FAR = half ? 5 : 2;
    localparam int INNER_NEAR = half ? 4 : 3;

    for (genvar egress = 0; egress < 2; egress++) begin : g_egress

      // FIRST GATHER STAGE
      always_ff @(posedge clk) begin
        if (column_rst[OUTER_NEAR]) begin
          outer_valid[half][egress] <= 1'b0;
        end else begin
          outer_valid[half][egress] <= bank_valid[OUTER_FAR][egress] | bank_valid[OUTER_NEAR][egress];
        end
      end

      always_ff @(posedge clk) begin
        outer_data[half][egress] <= ({512{bank_valid[OUTER_FAR][egress]}} & bank_data[OUTER_FAR])
                                  | ({512{bank_valid[OUTER_NEAR][egress]}} & bank_data[OUTER_NEAR]);
        outer_port[half][egress] <= ({3{bank_valid[OUTER_FAR][egress]}} & 3'(OUTER_FAR))
                                  | ({3{bank_valid[OUTER_NEAR][egress]}} & 3'(OUTER_NEAR));
      end

      always_ff @(posedge clk) begin
        if (column_rst[INNER_NEAR]) begin
          inner_valid[half][egress] <= 1'b0;
        end else begin
          inner_valid[half][egress] <= bank_valid[INNER_FAR][egress] | bank_valid[INNER_NEAR][egress];
        end
      end

      always_ff @(posedge clk) begin
        inner_data[half][egress] <= ({512{bank_valid[INNER_FAR][egress]}} & bank_data[INNER_FAR])
                                  | ({512{bank_valid[INNER_NEAR][egress]}} & bank_data[INNER_NEAR]);
        inner_port[half][egress] <= ({3{bank_valid[INNER_FAR][egress]}} & 3'(INNER_FAR))
                                  | ({3{bank_valid[INNER_NEAR][egress]}} & 3'(INNER_NEAR));
      end

      // SECOND GATHER STAGE
      always_ff @(posedge clk) begin
        if (column_rst[INNER_NEAR]) begin
          half_valid[half][egress] <= 1'b0;
        end else begin
          half_valid[half][egress] <= outer_valid[half][egress] | inner_valid[half][egress];
        end
      end

      always_ff @(posedge clk) begin
        half_data[half][egress] <= outer_data[half][egress] | inner_data[half][egress];
        half_port[half][egress] <= outer_port[half][egress] | inner_port[half][egress];
      end

    end
  end

  // MERGE AT THE MIDDLE
  always_ff @(posedge clk) begin
    if (middle_rst) begin
      merge_valid <= 2'b00;
    end else begin
      merge_valid[0] <= half_valid[0][0] | half_valid[1][0];
      merge_valid[1] <= half_valid[0][1] | half_valid[1][1];
    end
  end

  always_ff @(posedge clk) begin
    for (int egress = 0; egress < 2; egress++) begin
      merge_data[egress] <= half_data[0][egress] | half_data[1][egress];
      merge_port[egress] <= half_port[0][egress] | half_port[1][egress];
    end
  end

  // CHECKS
  logic [1:0][7:0] valid_by_egress;

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      valid_by_egress[0][port] = bank_valid[port][0];
      valid_by_egress[1][port] = bank_valid[port][1];
    end
  end

  // Checks start once the core reset pin has been held and released. The pin is defined from the first
  // instant, while every flop here, this one included, may start at any value.
  logic checks_armed;

  always_ff @(posedge clk) begin
    if (check_hold) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!middle_rst && !check_hold && checks_armed) begin
      gather_one_source_0: assert ((valid_by_egress[0] & (valid_by_egress[0] - 8'd1)) == 8'd0);
      gather_one_source_1: assert ((valid_by_egress[1] & (valid_by_egress[1] - 8'd1)) == 8'd0);
    end
  end

endmodule
