// Eye training of one link lane. After reset we step the lane's DELAYF from
// tap 0 to 127 and give every tap the same slot. A tap passes when a run of
// RUN_WORDS idle words begins within the first DWELL_WORDS word times of its
// window, and the window stays open long enough for such a run to finish.
// The lane is then set to the middle of the widest run of passing taps, so
// training always ends tbd_pkg::link_eye_training_cycles() cycles after
// reset, or marks the lane narrow if that run is shorter than MIN_TAPS.
module link_eye_trainer #(
  parameter int RUN_WORDS = 64,
  parameter int DWELL_WORDS = 1100,
  parameter int MIN_TAPS = 16
) (
  input  logic       clk,
  input  logic       reset,
  input  logic [3:0] nibble,

  output logic       delay_loadn,
  output logic       delay_move,

  output logic       trained,
  output logic       narrow,
  output logic [6:0] tap,
  output logic [7:0] width
);

  import tbd_pkg::*;

  localparam int TAPS = LINK_EYE_TAPS;
  localparam int STEP = LINK_EYE_STEP_CYCLES;
  localparam int SETTLE = LINK_EYE_SETTLE_CYCLES;
  localparam int RUN_CYCLES = link_eye_run_cycles(RUN_WORDS);
  localparam int TAP_CYCLES = link_eye_tap_cycles(DWELL_WORDS, RUN_WORDS);
  localparam int CENTRE_CYCLES = 2 * STEP * TAPS + SETTLE;
  localparam int POSITION_BITS = $clog2(TAP_CYCLES + CENTRE_CYCLES);
  localparam int RUN_BITS = $clog2(RUN_CYCLES + 1);

  // Idle check on the last 16 bits, at any word boundary
  function automatic logic idle_rotation(input logic [15:0] bits);
    idle_rotation = 1'b0;
    for (int r = 0; r < 16; r++)
      if (bits == 16'((LINK_IDLE << r) | (LINK_IDLE >> (16 - r)))) idle_rotation = 1'b1;
  endfunction

  logic [11:0] history;
  logic        idle_now;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      history <= '0;
      idle_now <= 1'b0;
    end else begin
      history <= {history[7:0], nibble};
      idle_now <= idle_rotation({history, nibble});
    end

  // Slot of a tap: step pulse, settling, window, decision
  typedef enum logic [1:0] {SCAN, CENTRE, DONE} state_t;

  state_t                   state;
  logic [POSITION_BITS-1:0] position;
  logic [6:0]               index;
  logic [RUN_BITS-1:0]      run;
  logic [7:0]               pass_start, pass_length;
  logic [7:0]               best_start, best_length;
  logic [6:0]               centre;

  // Compares on position and index missed SCLK on grade 7 while they drove
  // the enables. Each is now a flag set from the counters one cycle ahead,
  // so every enable starts at a flop.
  logic stepping, in_window, tap_end, slot_end, centre_end;
  logic first_index, last_index, up_to_centre;
  logic tap_passed, extends_best, pass_empty, too_narrow;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      state <= SCAN;
      position <= '0;
      index <= '0;
      run <= '0;
      pass_start <= '0;
      pass_length <= '0;
      best_start <= '0;
      best_length <= '0;
      centre <= '0;
      stepping <= 1'b1;
      in_window <= 1'b0;
      tap_end <= 1'b0;
      slot_end <= 1'b0;
      centre_end <= 1'b0;
      first_index <= 1'b1;
      last_index <= 1'b0;
      up_to_centre <= 1'b1;
      tap_passed <= 1'b0;
      extends_best <= 1'b1;
      pass_empty <= 1'b1;
      too_narrow <= 1'b1;
      delay_loadn <= 1'b0;
      delay_move <= 1'b0;
      trained <= 1'b0;
      narrow <= 1'b0;
      tap <= '0;
      width <= '0;
    end else begin
      // Position flags
      if (position == POSITION_BITS'(STEP - 1)) stepping <= 1'b0;
      if (position == POSITION_BITS'(STEP + SETTLE - 1)) in_window <= 1'b1;
      if (position == POSITION_BITS'(TAP_CYCLES - 2)) in_window <= 1'b0;
      tap_end <= position == POSITION_BITS'(TAP_CYCLES - 2);
      slot_end <= position == POSITION_BITS'(2 * STEP - 2) && !last_index;
      centre_end <= position == POSITION_BITS'(2 * STEP + SETTLE - 2);

      // The best run only changes at the end of a tap slot and is read a
      // slot later, so these compares can take a register stage.
      extends_best <= pass_length + 1'b1 > best_length;
      pass_empty <= pass_length == 0;
      centre <= 7'(best_start + (best_length >> 1));
      too_narrow <= best_length < 8'(MIN_TAPS);

      case (state)
        // Tap 0 comes from LOADN, every later tap from one MOVE
        SCAN: begin
          position <= position + 1'b1;
          delay_loadn <= !(first_index && stepping);
          delay_move <= !first_index && stepping;

          if (!in_window) begin
            run <= '0;
            tap_passed <= 1'b0;
          end else if (!tap_passed) begin
            run <= idle_now ? run + 1'b1 : '0;
            tap_passed <= idle_now && run == RUN_BITS'(RUN_CYCLES - 1);
          end

          if (tap_end) begin
            position <= '0;
            stepping <= 1'b1;
            index <= index + 1'b1;
            first_index <= last_index;
            last_index <= index == 7'(TAPS - 2);
            up_to_centre <= 1'b1;
            if (tap_passed) begin
              pass_length <= pass_length + 1'b1;
              if (pass_empty) pass_start <= 8'(index);
              if (extends_best) begin
                best_length <= pass_length + 1'b1;
                best_start <= pass_empty ? 8'(index) : pass_start;
              end
            end else begin
              pass_length <= '0;
            end
            if (last_index) state <= CENTRE;
          end
        end

        // Back to tap 0 and up to the centre. Every lane spends the same
        // slots here, wherever its centre lies, so the end of training
        // does not depend on the eye.
        CENTRE: begin
          position <= position + 1'b1;
          delay_loadn <= !(first_index && stepping);
          delay_move <= !first_index && up_to_centre && stepping;

          if (slot_end) begin
            position <= '0;
            stepping <= 1'b1;
            index <= index + 1'b1;
            first_index <= 1'b0;
            last_index <= index == 7'(TAPS - 2);
            up_to_centre <= up_to_centre && index != centre;
          end

          if (centre_end) begin
            width <= best_length;
            tap <= centre;
            if (too_narrow) narrow <= 1'b1;
            else trained <= 1'b1;
            state <= DONE;
          end
        end

        // A narrow eye leaves the lane here until the next reset
        default: ;
      endcase
    end

endmodule
