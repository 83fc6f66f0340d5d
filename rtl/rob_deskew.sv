// Lane deskew: hunts for a common alignment marker, then pops one word across all lanes per cycle.
module rob_deskew #(
  parameter int DEPTH = rob_pkg::EB_DEPTH_DEFAULT
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [7:0][35:0]  lane_word,
  input  logic [7:0]        lane_valid,
  input  logic [7:0]        lane_overflow,
  input  logic [7:0]        lane_running,
  input  logic [7:0]        lane_high,
  output logic [7:0]        lane_pop,
  output logic [255:0]      word,
  output logic              word_start,
  output logic              word_data,
  output logic              word_align,
  output logic              aligned,
  output logic              frame_err,
  output logic              overflow,
  output logic [7:0]        lane_up
);

  import rob_pkg::*;

  // A holding lane gives up its marker after the tolerated skew of DEPTH - 4 lane words (about 2.1 core cycles
  // each), or as soon as its buffer shows DEPTH - 1 words, whichever comes first. The count covers a marker that
  // reached the head of an empty buffer; the buffer level covers one that reached the head with words already
  // behind it, as after a give-up while another lane of the port was in reset. Either way the lane lets the
  // marker go before the buffer fills and overwrites it.
  localparam int HOLD_LIMIT = 2 * DEPTH - 4;
  localparam int TIMER_BITS = $clog2(2 * DEPTH);

  logic [7:0] holding;
  logic [7:0] give_up;
  logic hunt_done;
  logic [7:0] hunt_pop;
  logic all_valid;
  logic all_holding;
  logic align_next;
  logic gave_up;
  logic align_now;
  logic take;
  logic [TIMER_BITS-1:0] hold_time [8];
  logic [255:0] data_q;
  logic [31:0] marker_q;
  logic valid_q;
  logic pending_start;
  logic [3:0] code;
  logic codes_equal;
  logic fields_ok;
  logic is_start;
  logic is_data;
  logic is_align;
  logic error;
  logic abort;

  // HUNT
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      holding[lane] = lane_valid[lane] && (lane_word[lane][35:32] == MK_ALIGN);
      give_up[lane] = (hold_time[lane] == TIMER_BITS'(HOLD_LIMIT)) || lane_high[lane];
      hunt_pop[lane] = lane_valid[lane] && (!holding[lane] || give_up[lane]);
    end
  end

  assign all_valid = &lane_valid;
  assign all_holding = &holding;

  // The joint pop comes one cycle after all lanes were seen holding, to keep the wide AND off the pointer path.
  // Holding lanes do not move meanwhile, unless one gave up in that cycle, which cancels the pop.
  assign align_now = align_next && !gave_up;
  assign take = hunt_done ? all_valid : align_now;

  always_comb begin
    if (hunt_done) begin
      lane_pop = {8{all_valid}};
    end else if (align_now) begin
      lane_pop = '1;
    end else begin
      lane_pop = hunt_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      align_next <= 1'b0;
      gave_up <= 1'b0;
    end else begin
      align_next <= !hunt_done && !align_now && all_holding;
      gave_up <= |(holding & give_up);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (rst || hunt_done || align_now || !holding[lane] || give_up[lane]) begin
        hold_time[lane] <= '0;
      end else begin
        hold_time[lane] <= hold_time[lane] + 1'b1;
      end
    end
  end

  // WORD REGISTER
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      data_q[32*lane +: 32] <= lane_word[lane][31:0];
      marker_q[4*lane +: 4] <= lane_word[lane][35:32];
    end
  end

  // FRAMING CHECKS
  assign code = marker_q[3:0];
  assign is_start = code == MK_START;
  assign is_data = code == MK_DATA;
  assign is_align = code == MK_ALIGN;

  always_comb begin
    codes_equal = 1'b1;
    fields_ok = 1'b1;
    for (int lane = 0; lane < 8; lane++) begin
      codes_equal = codes_equal && (marker_q[4*lane +: 4] == code);
      fields_ok = fields_ok && (data_q[32*lane +: 16] == {ALIGN_TAG, 8'(lane)});
    end
  end

  // A start must be followed directly by its data word, and a data word must follow a start.
  assign error = valid_q && (!codes_equal || (code[3:2] != 2'b00) || (is_align && !fields_ok) ||
                             (pending_start != is_data));
  assign abort = error || (|lane_overflow) || !(&lane_running);

  // The hunt ends with the joint pop of the held markers; their fields are checked in the next cycle, and a bad
  // field or any other error starts the hunt again.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      hunt_done <= 1'b0;
      pending_start <= 1'b0;
    end else begin
      valid_q <= take && !abort;
      if (abort) begin
        hunt_done <= 1'b0;
      end else if (align_now) begin
        hunt_done <= 1'b1;
      end
      if (abort || !hunt_done) begin
        pending_start <= 1'b0;
      end else if (valid_q) begin
        pending_start <= is_start;
      end
    end
  end

  assign word = data_q;
  assign word_start = valid_q && !error && is_start;
  assign word_data = valid_q && !error && is_data;
  assign word_align = valid_q && !error && is_align;

  // STATUS
  // The port reads as aligned once the markers that ended the hunt have passed the field check, and stops at the
  // same edge as the hunt starts again.
  always_ff @(posedge clk) begin
    if (rst) begin
      aligned <= 1'b0;
      frame_err <= 1'b0;
      overflow <= 1'b0;
      lane_up <= '0;
    end else begin
      aligned <= hunt_done && !abort;
      frame_err <= error;
      overflow <= |lane_overflow;
      lane_up <= lane_running;
    end
  end

endmodule
