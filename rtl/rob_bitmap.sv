// Resident bits of the reorder storage, one row of 256 slots per port.
module rob_bitmap (
  input  logic            clk,
  input  logic [7:0]      row_rst,
  input  logic [7:0]      set_valid,
  input  logic [7:0][7:0] set_slot,
  input  logic [7:0]      clear_valid,
  input  logic [7:0][7:0] clear_slot,
  input  logic [7:0]      row_clear,
  input  logic [7:0][7:0] next_slot,
  input  logic [7:0][7:0] after_slot,
  input  logic [7:0][7:0] two_slot,
  input  logic [7:0][7:0] three_slot,
  input  logic [7:0][7:0] arrival_slot,
  input  logic [7:0][7:0] head_slot,
  output logic [7:0]      look_next,    // read by assertions only
  output logic [7:0]      look_after,   // read by assertions only
  output logic [7:0]      look_two,
  output logic [7:0]      look_three,
  output logic [7:0]      look_arrival,
  output logic [7:0]      look_head,    // read by assertions only
  output logic [7:0]      row_any
);

  // Slot lookups are decoded into 16 high and 16 low lines, so that no slot
  // bit drives a 256-way mux tree.
  function automatic logic lookup(input logic [255:0] bits, input logic [7:0] slot);
    logic [15:0] high;
    logic [15:0] low;
    logic        found;
    high = 16'd1 << slot[7:4];
    low = 16'd1 << slot[3:0];
    found = 1'b0;
    for (int part = 0; part < 16; part++) begin
      found = found | (high[part] & ((bits[16*part +: 16] & low) != 16'd0));
    end
    return found;
  endfunction

  logic [7:0][255:0] row;

  for (genvar port = 0; port < 8; port++) begin : g_row
    logic [15:0]  set_high;
    logic [15:0]  set_low;
    logic [15:0]  clear_high;
    logic [15:0]  clear_low;

    // UPDATE
    // The late set and clear strobes enter the 16-way high decode only, so
    // each strobe drives 16 gates instead of 256.
    always_comb begin
      for (int part = 0; part < 16; part++) begin
        set_high[part] = set_valid[port] & (set_slot[port][7:4] == 4'(part));
        set_low[part] = (set_slot[port][3:0] == 4'(part));
        clear_high[part] = clear_valid[port] & (clear_slot[port][7:4] == 4'(part));
        clear_low[part] = (clear_slot[port][3:0] == 4'(part));
      end
    end

    always_ff @(posedge clk) begin
      if (row_rst[port] || row_clear[port]) begin
        row[port] <= '0;
      end else begin
        for (int slot = 0; slot < 256; slot++) begin
          row[port][slot] <= (row[port][slot] & !(clear_high[slot / 16] & clear_low[slot % 16]))
                           | (set_high[slot / 16] & set_low[slot % 16]);
        end
      end
    end

    // LOOKUPS
    assign look_next[port] = lookup(row[port], next_slot[port]);
    assign look_after[port] = lookup(row[port], after_slot[port]);
    assign look_two[port] = lookup(row[port], two_slot[port]);
    assign look_three[port] = lookup(row[port], three_slot[port]);
    assign look_arrival[port] = lookup(row[port], arrival_slot[port]);
    assign look_head[port] = row[port][head_slot[port]];
    assign row_any[port] = |row[port];
  end

endmodule
