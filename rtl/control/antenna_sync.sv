// Antenna sync. ACP and ARP are synchronized into the control clock, and
// every rising ACP edge moves the count, with ARP at that edge resetting it
// to north. Each ACP interval is checked against a filtered period, and lock
// is declared at a north after eight intervals in a row inside the window.
// A short interval, a missing edge or an ARP at the wrong count loses it.
module antenna_sync #(
  parameter int AZ_BITS = 11
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    acp,
  input  logic                    arp,
  input  tbd_pkg::mask_setting_t  mask_setting,
  input  logic [1:0]              mask_loss_count,
  output tbd_pkg::antenna_state_t state,
  output logic                    changed,
  output logic                    north,
  output logic                    unlock_pulse
);

  localparam int COUNT_BITS = AZ_BITS + 1;
  localparam int TIME_BITS = 22;
  localparam int RUN_FOR_LOCK = 8;

  // Inputs and ACP edge
  logic acp_seen, arp_seen, acp_last, edge_now;

  tbd_bit_sync #(.WIDTH(2)) u_input_sync (.clk, .reset, .d({acp, arp}), .q({acp_seen, arp_seen}));

  always_ff @(posedge clk or posedge reset)
    if (reset) acp_last <= 1'b0;
    else acp_last <= acp_seen;

  assign edge_now = acp_seen && !acp_last;

  // Interval against the filtered period
  logic                  have_last;
  logic [TIME_BITS-1:0]  elapsed;
  logic [TIME_BITS-1:0]  period;
  logic [3:0]            run_length;
  logic [TIME_BITS+1:0]  late_limit;
  logic                  timeout;
  logic                  measured;
  logic                  short_interval;
  logic signed [TIME_BITS:0] difference;

  assign late_limit = ({2'b00, period} + {1'b0, period, 1'b0}) >> 1;
  assign timeout = have_last && period != 0 && !edge_now && {2'b00, elapsed} >= late_limit;
  assign measured = edge_now && have_last;
  assign short_interval = measured && period != 0 && elapsed < (period >> 1);
  assign difference = $signed({1'b0, elapsed}) - $signed({1'b0, period});

  // Count, north and lock
  logic [COUNT_BITS-1:0] count;
  logic [15:0]           rotation;
  logic                  locked;
  logic [3:0]            next_run;
  logic                  last_edge_of_turn;
  logic                  wrong_north;
  logic                  lose;

  assign next_run = (period == 0) ? 4'd1 : (run_length == 4'(RUN_FOR_LOCK)) ? run_length : run_length + 1'b1;
  assign last_edge_of_turn = (count == '1);
  assign wrong_north = edge_now && locked && (arp_seen != last_edge_of_turn);
  assign lose = timeout || short_interval || wrong_north;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      have_last <= 1'b0;
      elapsed <= '0;
      period <= '0;
      run_length <= '0;
      count <= '0;
      rotation <= '0;
      locked <= 1'b0;
    end else begin
      if (elapsed != '1) elapsed <= elapsed + 1'b1;

      // History
      if (timeout) begin
        have_last <= 1'b0;
        period <= '0;
        run_length <= '0;
      end else if (edge_now) begin
        have_last <= 1'b1;
        elapsed <= TIME_BITS'(1);
        if (short_interval || wrong_north) begin
          period <= '0;
          run_length <= '0;
        end else if (measured) begin
          period <= (period == 0) ? elapsed : TIME_BITS'($signed({1'b0, period}) + (difference >>> 3));
          run_length <= next_run;
        end
      end

      // Count and rotation run whether or not we are locked
      if (edge_now) begin
        if (arp_seen || last_edge_of_turn) rotation <= rotation + 1'b1;
        count <= arp_seen ? '0 : count + 1'b1;
      end

      // Lock
      if (lose) locked <= 1'b0;
      else if (edge_now && arp_seen && measured && next_run == 4'(RUN_FOR_LOCK)) locked <= 1'b1;
    end

  // North falls in the cycle before the state takes the new rotation
  always_ff @(posedge clk or posedge reset)
    if (reset) north <= 1'b0;
    else north <= edge_now && (arp_seen || last_edge_of_turn);

  // Output state and change flag. The mask fields come straight from the
  // flops of mask_control, which change on the edge that ends north, so
  // they join the word on the same edge as the rotation. changed covers the
  // antenna fields only.
  typedef struct packed {
    logic        locked;
    logic [15:0] rotation;
    logic [10:0] azimuth;
  } position_t;

  position_t next_position, position;

  assign next_position = {locked, rotation, 11'(count >> 1)};

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      position <= '0;
      changed <= 1'b0;
      unlock_pulse <= 1'b0;
    end else begin
      position <= next_position;
      changed <= (next_position != position);
      unlock_pulse <= position.locked && !next_position.locked;
    end

  assign state = {mask_setting, mask_loss_count, position};

endmodule
