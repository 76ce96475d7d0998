// Behavioural model of the ECP5 PLL
//
// The model measures the CLKI period and builds every enabled output from
// the divider and phase parameters. Outputs start aligned to a CLKI rising
// edge shortly before LOCK rises, and keep following a slowly drifting
// CLKI. A step of more than 2% in the CLKI period drops LOCK at once, and
// CLKI stopping drops it within five periods. The VCO keeps running at its
// last frequency while CLKI is missing.
`timescale 1ps/1ps
// Initial values, unused device parameters and string widths are intended
// in a simulation model
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
/* verilator lint_off BLKSEQ */
module EHXPLLL #(
  parameter CLKI_DIV = 1,
  parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8,
  parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8,
  parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0,
  parameter CLKOS_CPHASE = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0,
  parameter CLKOS_FPHASE = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // CLKI edges counted before the outputs start and before LOCK rises
  localparam integer START_EDGES = 8;
  localparam integer LOCK_EDGES = 16;

  // Output divider in the feedback path
  function integer feedback_divider(input integer unused);
    begin
      if (FEEDBK_PATH == "CLKOP" || FEEDBK_PATH == "INT_OP") feedback_divider = CLKOP_DIV;
      else if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") feedback_divider = CLKOS_DIV;
      else if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") feedback_divider = CLKOS2_DIV;
      else if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") feedback_divider = CLKOS3_DIV;
      else feedback_divider = 0;
    end
  endfunction

  function integer feedback_phase(input integer unused);
    begin
      if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") feedback_phase = 8 * CLKOS_CPHASE + CLKOS_FPHASE;
      else if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") feedback_phase = 8 * CLKOS2_CPHASE + CLKOS2_FPHASE;
      else if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") feedback_phase = 8 * CLKOS3_CPHASE + CLKOS3_FPHASE;
      else feedback_phase = 8 * CLKOP_CPHASE + CLKOP_FPHASE;
    end
  endfunction

  localparam integer FEEDBACK_DIV = feedback_divider(0);
  localparam integer FEEDBACK_PHASE = feedback_phase(0);

  integer divider [0:3];
  integer phase_eighths [0:3];
  reg     enabled [0:3];

  initial begin
    divider[0] = CLKOP_DIV;
    divider[1] = CLKOS_DIV;
    divider[2] = CLKOS2_DIV;
    divider[3] = CLKOS3_DIV;
    phase_eighths[0] = 8 * CLKOP_CPHASE + CLKOP_FPHASE - FEEDBACK_PHASE;
    phase_eighths[1] = 8 * CLKOS_CPHASE + CLKOS_FPHASE - FEEDBACK_PHASE;
    phase_eighths[2] = 8 * CLKOS2_CPHASE + CLKOS2_FPHASE - FEEDBACK_PHASE;
    phase_eighths[3] = 8 * CLKOS3_CPHASE + CLKOS3_FPHASE - FEEDBACK_PHASE;
    enabled[0] = (CLKOP_ENABLE == "ENABLED");
    enabled[1] = (CLKOS_ENABLE == "ENABLED");
    enabled[2] = (CLKOS2_ENABLE == "ENABLED");
    enabled[3] = (CLKOS3_ENABLE == "ENABLED");

    if (FEEDBACK_DIV == 0)
      $fatal(1, "EHXPLLL %m: FEEDBK_PATH \"%0s\" is not modelled", FEEDBK_PATH);
    if (DPHASE_SOURCE != "DISABLED")
      $fatal(1, "EHXPLLL %m: dynamic phase adjustment is not modelled");
    if (CLKI_DIV < 1 || CLKI_DIV > 128 || CLKFB_DIV < 1 || CLKFB_DIV > 128)
      $fatal(1, "EHXPLLL %m: CLKI_DIV or CLKFB_DIV outside 1 to 128");
    if (CLKOP_DIV < 1 || CLKOP_DIV > 128 || CLKOS_DIV < 1 || CLKOS_DIV > 128 ||
        CLKOS2_DIV < 1 || CLKOS2_DIV > 128 || CLKOS3_DIV < 1 || CLKOS3_DIV > 128)
      $fatal(1, "EHXPLLL %m: output divider outside 1 to 128");
  end

  // Input tracking
  realtime input_period = 0.0;
  realtime vco_period = 0.0;
  realtime last_edge = -1.0;
  realtime start_time = 0.0;
  integer  good_edges = 0;
  integer  epoch = 0;
  reg      running = 1'b0;
  reg      locked = 1'b0;

  wire held = (RST === 1'b1) || (STDBY_ENABLE == "ENABLED" && STDBY === 1'b1);

  always @(posedge held) begin
    running = 1'b0;
    locked = 1'b0;
    good_edges = 0;
    last_edge = -1.0;
  end

  always @(posedge CLKI) begin : track
    realtime now;
    realtime period;
    realtime vco_mhz;
    now = $realtime;
    if (!held) begin
      if (last_edge >= 0.0) begin
        period = now - last_edge;
        if (input_period > 0.0 && (period > 1.02 * input_period || period < 0.98 * input_period)) begin
          locked = 1'b0;
          good_edges = 0;
        end else begin
          good_edges = good_edges + 1;
        end
        input_period = period;
        vco_period = input_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
      end
      last_edge = now;

      if (good_edges == START_EDGES) begin
        vco_mhz = 1.0e6 / vco_period;
        if (vco_mhz < 392.0 || vco_mhz > 816.0)
          $fatal(1, "EHXPLLL %m: VCO at %0.1f MHz is outside 400 to 800 MHz", vco_mhz);
        if (1.0e6 * CLKI_DIV / input_period < 3.0)
          $fatal(1, "EHXPLLL %m: phase detector input below 3.125 MHz");
        start_time = now;
        epoch = epoch + 1;
        running = 1'b1;
      end
      if (good_edges == LOCK_EDGES) locked = 1'b1;
    end
  end

  // Loss of CLKI
  always begin : watchdog
    if (locked) begin
      #(2.5 * input_period);
      if (locked && $realtime - last_edge > 2.0 * input_period) begin
        locked = 1'b0;
        good_edges = 0;
        last_edge = -1.0;
        input_period = 0.0;
      end
    end else begin
      @(posedge locked);
    end
  end

  // Output generators
  reg [3:0] clock_out = 4'b0000;

  task automatic generate_output(input integer index);
    integer  my_epoch;
    realtime next_edge;
    realtime half_period;
    realtime offset;
    begin
      forever begin
        wait (running === 1'b1);
        my_epoch = epoch;
        half_period = vco_period * divider[index] / 2.0;
        offset = vco_period * phase_eighths[index] / 8.0;
        while (offset < 0.0) offset = offset + 2.0 * half_period;
        next_edge = start_time + offset;
        while (next_edge < $realtime) next_edge = next_edge + 2.0 * half_period;
        clock_out[index] = 1'b0;
        while (running && epoch == my_epoch) begin
          if (next_edge > $realtime) #(next_edge - $realtime);
          if (running && epoch == my_epoch) begin
            clock_out[index] = ~clock_out[index];
            next_edge = next_edge + vco_period * divider[index] / 2.0;
          end
        end
        clock_out[index] = 1'b0;
      end
    end
  endtask

  initial if (CLKOP_ENABLE == "ENABLED") generate_output(0);
  initial if (CLKOS_ENABLE == "ENABLED") generate_output(1);
  initial if (CLKOS2_ENABLE == "ENABLED") generate_output(2);
  initial if (CLKOS3_ENABLE == "ENABLED") generate_output(3);

  assign CLKOP = clock_out[0];
  assign CLKOS = clock_out[1];
  assign CLKOS2 = clock_out[2];
  assign CLKOS3 = clock_out[3];
  assign LOCK = locked;
  assign INTLOCK = locked;
  assign REFCLK = CLKI;
  assign CLKINTFB = (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") ? clock_out[1] :
                    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? clock_out[2] :
                    (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? clock_out[3] : clock_out[0];

endmodule
