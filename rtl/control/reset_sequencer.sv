// Per-domain reset with the close handshake, one domain at a time. Before a
// domain is reset, every neighbour side of its crossings is closed and the
// closed state is seen back here. A domain in DRAIN_MASK is then asked to
// drain, and its reset waits for drained or for DRAIN_CYCLES, whichever comes
// first. The reset is held for HOLD_CYCLES and released, and the neighbours
// reopen REOPEN_CYCLES after the release is seen. A side whose clock has
// stopped is not waited for, and its owner is reset along with the domain.
module reset_sequencer #(
  parameter int DOMAINS = 6,
  parameter int SIDES = 17,
  parameter logic [DOMAINS*SIDES-1:0] CLOSE_MASK = '0,
  parameter logic [SIDES*DOMAINS-1:0] SIDE_OWNER = '0,
  parameter logic [DOMAINS-1:0] DRAIN_MASK = '0,
  parameter int DRAIN_CYCLES = 256,
  parameter int HOLD_CYCLES = 128,
  parameter int REOPEN_CYCLES = 8,
  parameter int SETTLE_CYCLES = 32
) (
  input  logic               clk,
  input  logic               reset,

  input  logic [DOMAINS-1:0] request,
  input  logic [DOMAINS-1:0] hold,
  output logic [DOMAINS-1:0] holding,

  input  logic [SIDES-1:0]   side_closed,
  input  logic [SIDES-1:0]   side_stopped,
  input  logic [DOMAINS-1:0] domain_asserted,
  input  logic [DOMAINS-1:0] domain_released,
  input  logic [DOMAINS-1:0] drained,

  output logic [SIDES-1:0]   close_request,
  output logic [DOMAINS-1:0] drain_request,
  output logic [DOMAINS-1:0] reset_request
);

  localparam int INDEX_BITS = $clog2(DOMAINS);
  localparam int COUNT_BITS = $clog2(HOLD_CYCLES + REOPEN_CYCLES + SETTLE_CYCLES + DRAIN_CYCLES + 1);

  typedef enum logic [3:0] {
    STARTUP, IDLE, CLOSING, DRAINING, ASSERTING, HOLDING, RELEASING, REOPENING, SETTLING
  } state_t;

  state_t                 state;
  logic [DOMAINS-1:0]     pending;
  logic [INDEX_BITS-1:0]  target;
  logic [SIDES-1:0]       sides;
  logic [COUNT_BITS-1:0]  count;
  logic [INDEX_BITS-1:0]  next_target;
  logic                   any_pending;

  // Lowest pending domain goes first
  always_comb begin
    next_target = '0;
    any_pending = 1'b0;
    for (int d = DOMAINS - 1; d >= 0; d--)
      if (pending[d]) begin
        next_target = INDEX_BITS'(d);
        any_pending = 1'b1;
      end
  end

  // Owners of stopped sides, reset along with the target
  logic [DOMAINS-1:0] stopped_owners;
  always_comb begin
    stopped_owners = '0;
    for (int s = 0; s < SIDES; s++)
      if (sides[s] && side_stopped[s]) stopped_owners |= SIDE_OWNER[s*DOMAINS +: DOMAINS];
  end

  logic all_closed, all_open;
  assign all_closed = &(side_closed | side_stopped | ~sides);
  assign all_open = &(~side_closed | side_stopped | ~sides);

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      state <= STARTUP;
      pending <= '0;
      target <= '0;
      sides <= '1;
      count <= '0;
      close_request <= '1;
      drain_request <= '0;
      reset_request <= '0;
    end else begin
      pending <= pending | request;

      case (state)
        // Every side starts closed, and opens once every domain is out of reset
        STARTUP:
          if (&domain_released) begin
            count <= COUNT_BITS'(REOPEN_CYCLES);
            state <= REOPENING;
          end

        IDLE:
          if (any_pending) begin
            target <= next_target;
            sides <= CLOSE_MASK[next_target*SIDES +: SIDES];
            close_request <= close_request | CLOSE_MASK[next_target*SIDES +: SIDES];
            pending[next_target] <= request[next_target];
            state <= CLOSING;
          end

        CLOSING:
          if (all_closed) begin
            if (DRAIN_MASK[target]) begin
              drain_request[target] <= 1'b1;
              count <= COUNT_BITS'(DRAIN_CYCLES);
              state <= DRAINING;
            end else begin
              reset_request <= stopped_owners | (DOMAINS'(1) << target);
              state <= ASSERTING;
            end
          end

        // A domain whose clock has stopped cannot drain, so the wait is
        // bounded and the reset goes ahead without it
        DRAINING:
          if (count != 0 && !drained[target]) count <= count - 1'b1;
          else begin
            reset_request <= stopped_owners | (DOMAINS'(1) << target);
            state <= ASSERTING;
          end

        ASSERTING:
          if (domain_asserted[target]) begin
            drain_request <= '0;
            count <= COUNT_BITS'(HOLD_CYCLES);
            state <= HOLDING;
          end

        HOLDING:
          if (count != 0) count <= count - 1'b1;
          else if (!hold[target]) begin
            reset_request <= '0;
            count <= COUNT_BITS'(SETTLE_CYCLES);
            state <= RELEASING;
          end

        // A clock that was stopped during the hold, as the link clock is
        // during a relock, reads as stopped for a while after it restarts.
        // Waiting SETTLE_CYCLES first keeps that stale reading from
        // reopening the neighbours before the domain is out of reset.
        RELEASING:
          if (count != 0) count <= count - 1'b1;
          else if (domain_released[target]) begin
            count <= COUNT_BITS'(REOPEN_CYCLES);
            state <= REOPENING;
          end

        REOPENING:
          if (count != 0) count <= count - 1'b1;
          else begin
            close_request <= close_request & ~sides;
            state <= SETTLING;
          end

        SETTLING:
          if (all_open) state <= IDLE;

        default:
          state <= IDLE;
      endcase
    end

  always_comb begin
    holding = '0;
    if (state == HOLDING) holding[target] = 1'b1;
  end

endmodule
