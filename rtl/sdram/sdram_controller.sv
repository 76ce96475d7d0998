// SDR SDRAM controller for one 32-bit bus of two x16 parts. Each client has a
// command context that holds its address and word count, and the scheduler
// streams one READ or WRITE per cycle for the selected context, opening rows
// as the address crosses them. Contexts are served round-robin. A context
// gives up the bus when its command ends, when its data runs dry or when a
// refresh is due, and resumes later where it stopped. Write words wait in a
// two-word buffer per client. Every pin output leaves a launch register,
// passes OUT_STAGES plain flops and ends in the I/O cell of its pin, and read
// words pass IN_STAGES flops after the input register, so the long wires to
// both edges of the die each get a whole cycle.
// Before a reset of its domain the controller is asked to drain. It ends the
// turn in hand, precharges every bank and waits in HALTED with drained
// asserted, so no row stays open through the reset.
module sdram_controller #(
  parameter int CLIENTS = 2,
  parameter int ADDRESS_BITS = 27,
  parameter int WORDS_BITS = 15,
  parameter int INIT_CYCLES = 20_000,
  parameter int RESTART_CYCLES = 10_240,
  parameter int REFRESH_INTERVAL = 390,
  parameter int T_RP = 2,
  parameter int T_RCD = 2,
  parameter int T_RAS = 5,
  parameter int T_RC = 7,
  parameter int T_RFC = 7,
  parameter int T_RRD = 2,
  parameter int T_WR = 2,
  parameter int T_MRD = 2,
  parameter int READ_TO_WRITE = 5,
  parameter int READ_CAPTURE = 3,
  parameter int READ_DELAY_TAPS = 78,
  parameter int OUT_STAGES = 1,
  parameter int IN_STAGES = 1
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                drain,
  output logic                                drained,

  input  logic [CLIENTS-1:0]                  command_valid,
  output logic [CLIENTS-1:0]                  command_ready,
  input  logic [CLIENTS-1:0]                  command_write,
  input  logic [CLIENTS-1:0][ADDRESS_BITS-1:0] command_address,
  input  logic [CLIENTS-1:0][WORDS_BITS-1:0]  command_words,
  input  logic [CLIENTS-1:0]                  write_valid,
  output logic [CLIENTS-1:0]                  write_ready,
  input  logic [CLIENTS-1:0][31:0]            write_data,
  output logic [CLIENTS-1:0]                  read_valid,
  input  logic [CLIENTS-1:0]                  read_ready,
  output logic [CLIENTS-1:0][31:0]            read_data,
  output logic [CLIENTS-1:0]                  done,
  output logic                                ready,
  output logic                                refresh_tick,

  output logic                                sdram_clk,
  output logic                                sdram_cke,
  output logic                                sdram_cs_n,
  output logic                                sdram_ras_n,
  output logic                                sdram_cas_n,
  output logic                                sdram_we_n,
  output logic [1:0]                          sdram_ba,
  output logic [12:0]                         sdram_addr,
  output logic [3:0]                          sdram_dqm,
  inout  wire  [31:0]                         sdram_dq
);

  localparam int CLIENT_BITS = (CLIENTS > 1) ? $clog2(CLIENTS) : 1;
  localparam int WORD_ADDRESS_BITS = ADDRESS_BITS - 2;
  localparam logic [12:0] MODE_REGISTER = 13'h030;   // CL 3, burst length 1, sequential

  // Command encodings {ras_n, cas_n, we_n}
  localparam logic [2:0] CMD_NOP = 3'b111;
  localparam logic [2:0] CMD_ACTIVE = 3'b011;
  localparam logic [2:0] CMD_READ = 3'b101;
  localparam logic [2:0] CMD_WRITE = 3'b100;
  localparam logic [2:0] CMD_PRECHARGE = 3'b010;
  localparam logic [2:0] CMD_REFRESH = 3'b001;
  localparam logic [2:0] CMD_MODE = 3'b000;

  // SDRAM clock, inverted so the parts sample in the middle of our data eye
  ODDRX1F u_clock_out (.D0(1'b0), .D1(1'b1), .SCLK(clk), .RST(1'b0), .Q(sdram_clk));

  // Client contexts
  logic [CLIENTS-1:0]                        context_active;
  logic [CLIENTS-1:0]                        context_write;
  logic [CLIENTS-1:0][WORD_ADDRESS_BITS-1:0] context_address;
  logic [CLIENTS-1:0][WORDS_BITS-1:0]        context_left;
  logic [CLIENTS-1:0]                        context_last, context_row_end;

  // Scheduler
  typedef enum logic [3:0] {
    INIT_WAIT, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE, INIT_SETTLE,
    PICK, LOAD, CHECK, OPEN, STREAM, REFRESH_CLOSE, REFRESH_RUN, HALTED
  } state_t;

  state_t                   state;
  logic [14:0]              wait_count;
  logic                     started;
  logic [1:0]               init_refreshes;
  logic [CLIENT_BITS-1:0]   selected;
  logic [CLIENTS-1:0]       selected_one;
  logic [$clog2(REFRESH_INTERVAL)-1:0] refresh_count;
  logic                     refresh_due;
  logic                     turn_break;

  logic [3:0]               bank_open;
  logic [3:0][12:0]         bank_row;
  logic [3:0][3:0]          precharge_wait;
  logic [3:0][3:0]          activate_wait;
  logic [3:0][3:0]          column_wait;
  logic [3:0]               activate_spacing;
  logic [3:0]               write_recent;
  logic [3:0]               read_gap;
  logic [3:0]               column_busy;
  logic                     read_busy;
  logic                     bank_busy;
  logic                     issue_column;
  logic                     issue_write;
  logic                     streaming;
  logic                     column_free;
  logic                     write_wait;

  // The selected context is copied here for the length of its turn, so the
  // command decision does not pass through the client multiplexers
  logic [WORD_ADDRESS_BITS-1:0] address;
  logic [WORDS_BITS-1:0]    left;
  logic                     writing;
  logic                     last_word;
  logic                     row_end;
  logic                     row_hit;
  logic                     row_conflict;
  logic [1:0]               bank;
  logic [12:0]              row;
  logic [9:0]               column;
  logic                     data_ok;

  // Write buffers and read room, registered ahead of the scheduler. A client
  // with a buffer slot free takes a word even when it has no WRITE to issue,
  // so the crossing offers words only for commands that we hold.
  logic [CLIENTS-1:0]       staged_valid;
  logic [CLIENTS-1:0][31:0] staged_data;
  logic [CLIENTS-1:0]       staged_take;
  logic [CLIENTS-1:0]       staged_next;

  // Both outcomes of this cycle's column for the data flag, worked out
  // beside each buffer. They are kept, so that the selection below takes
  // one flag per client and not the count and accept of each. The merged
  // cone ran through three buffers and twice across the die (81.33 MHz on
  // grade 7 seed 4).
  (* keep *) logic [CLIENTS-1:0] buffer_taken_ok, buffer_kept_ok;

  // Each buffer is a two-word ring. A take moves only the read slot, the
  // count and the two flags, so the end of the scheduler's decision reaches
  // five flops per client and not the enables of the data flops.
  for (genvar c = 0; c < CLIENTS; c++) begin : g_write_buffer
    logic [1:0][31:0] word;
    logic             write_slot, read_slot;
    logic [1:0]       count, count_next;
    logic             accept;

    assign accept = write_valid[c] && write_ready[c];
    assign count_next = count + 2'(accept) - 2'(staged_take[c]);
    assign staged_data[c] = word[read_slot];
    assign staged_next[c] = (count_next != 0);
    assign buffer_taken_ok[c] = count == 2'd2 || (count == 2'd1 && accept);
    assign buffer_kept_ok[c] = count != 2'd0 || accept;

    always_ff @(posedge clk)
      if (accept) word[write_slot] <= write_data[c];

    always_ff @(posedge clk or posedge reset)
      if (reset) begin
        write_slot <= 1'b0;
        read_slot <= 1'b0;
        count <= '0;
        staged_valid[c] <= 1'b0;
        write_ready[c] <= 1'b0;
      end else begin
        if (accept) write_slot <= !write_slot;
        if (staged_take[c]) read_slot <= !read_slot;
        count <= count_next;
        staged_valid[c] <= staged_next[c];
        write_ready[c] <= (count_next != 2'd2);
      end
  end

  assign column = address[9:0];
  assign bank = address[11:10];
  assign row = address[WORD_ADDRESS_BITS-1:12];

  // Data for the selected context is registered from the next state of its
  // buffer or room, with the two outcomes of this cycle's column worked out
  // ahead, so the column decision reaches it through one multiplexer. The
  // selected context and the direction change only on the way into CHECK,
  // at least two cycles before STREAM, so the flag is exact in STREAM.
  logic selected_room;
  (* keep *) logic data_ok_taken, data_ok_kept;

  assign selected_room = |(selected_one & read_ready);
  assign data_ok_taken = |(selected_one & buffer_taken_ok);
  assign data_ok_kept = |(selected_one & buffer_kept_ok);

  logic [CLIENTS-1:0][WORD_ADDRESS_BITS-1:0] command_word_address;
  logic [WORD_ADDRESS_BITS-1:0]              selected_address;

  // Picked out in two steps, because Icarus takes no part select after a
  // variable index
  assign selected_address = context_address[selected];

  // Byte addresses of the commands, whose two low bits are always zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CLIENTS-1:0][ADDRESS_BITS-1:0] command_byte_address;
  /* verilator lint_on UNUSEDSIGNAL */
  assign command_byte_address = command_address;
  for (genvar c = 0; c < CLIENTS; c++) begin : g_word_address
    assign command_word_address[c] = command_byte_address[c][ADDRESS_BITS-1:2];
  end

  // Round-robin choice of the next context that can move. A context is
  // eligible when it is active and has a word (write) or room (read).
  logic [CLIENTS-1:0]     eligible;
  logic                   any_eligible;
  logic [CLIENT_BITS-1:0] next_client;

  // The client index wraps in its own width, so CLIENTS must be a power of
  // two. A signed % here became a 32-bit divider on the SDRAM clock.
  if ((1 << CLIENT_BITS) != CLIENTS) begin : g_clients_check
    $fatal(1, "CLIENTS must be a power of two");
  end

  // The places after the selected one come first, then all from the bottom.
  // Those after it are a mask registered with the choice.
  logic [CLIENTS-1:0]     after_selected, eligible_after;
  logic [CLIENT_BITS-1:0] first_after, first_any;

  assign eligible_after = eligible & after_selected;
  assign any_eligible = |eligible;

  always_comb begin
    first_after = '0;
    first_any = '0;
    for (int c = CLIENTS - 1; c >= 0; c--) begin
      if (eligible_after[c]) first_after = CLIENT_BITS'(c);
      if (eligible[c]) first_any = CLIENT_BITS'(c);
    end
  end

  assign next_client = (|eligible_after) ? first_after : (any_eligible ? first_any : selected);

  // Command of this cycle, one strobe per kind. The bank state and the
  // sequencing act on the strobes, so a column decision in STREAM does not
  // reach the flops that only ACTIVE, PRECHARGE or REFRESH change.
  logic        activate;
  logic        precharge;
  logic        precharge_all;
  logic        refresh;
  logic        mode;
  logic [2:0]  command;
  logic [1:0]  command_bank;
  logic [12:0] command_address_bits;
  logic        all_activate_ready;
  logic        all_precharge_ready;

  // Write recovery is tracked for the bus, not per bank. That costs at most
  // T_WR cycles at a row change after writes and keeps the timers small.
  always_comb begin
    all_activate_ready = 1'b1;
    all_precharge_ready = (write_recent == 0);
    for (int b = 0; b < 4; b++) begin
      if (activate_wait[b] != 0) all_activate_ready = 1'b0;
      if (bank_open[b] && precharge_wait[b] != 0) all_precharge_ready = 1'b0;
    end
  end

  always_comb begin
    activate = 1'b0;
    precharge = 1'b0;
    precharge_all = 1'b0;
    refresh = 1'b0;
    mode = 1'b0;

    case (state)
      INIT_PRECHARGE: begin
        precharge = 1'b1;
        precharge_all = 1'b1;
      end
      INIT_REFRESH:
        refresh = (wait_count == 0);
      INIT_MODE:
        mode = (wait_count == 0);
      REFRESH_CLOSE: begin
        precharge = (bank_open != 0) && all_precharge_ready;
        precharge_all = 1'b1;
      end
      REFRESH_RUN:
        refresh = all_activate_ready;
      OPEN:
        if (row_conflict) precharge = (precharge_wait[bank] == 0) && (write_recent == 0);
        else if (!row_hit) activate = (activate_wait[bank] == 0) && (activate_spacing == 0);
      default: ;
    endcase
  end

  // The column decision is one LUT of four flops, each the registered form
  // of a term that was decoded here before: STREAM, no turn break and the
  // bank timer run out, no READ within READ_TO_WRITE cycles of a WRITE (so
  // our DQ drivers never meet the last read word), and data in hand. The
  // flags matter only in STREAM, which follows OPEN or STREAM, and neither
  // of those issues ACTIVE or REFRESH, so the bank timer and the due refresh
  // are taken here without those strobes.
  logic column_free_next, write_wait_next, stream_entry;

  assign column_free_next = !(refresh_due || (ready && refresh_count == 0) || drain) && !(column_wait[bank] > 4'd1);
  assign write_wait_next = writing && (read_gap > 4'd1);
  assign stream_entry = (state == OPEN) && !turn_break && row_hit;

  // The four flops are kept twice. Set 0 drives the command, address and
  // launch logic, and the write buffers take their words on the decision of
  // set 1, which the placer can put beside them and the crossing. Each set
  // works out its own STREAM and data flags from its own decision, so
  // neither loop leaves its end of the controller. Both sets are kept, or
  // Yosys merges them into one.
  logic [1:0] decision_streaming, decision_free, decision_wait, decision_data, decision_column;

  for (genvar copy = 0; copy < 2; copy++) begin : g_decision
    logic streaming_flag, free_flag, wait_flag, data_flag, column_flag;

    assign column_flag = streaming_flag && free_flag && !wait_flag && data_flag;

    (* keep *) always_ff @(posedge clk or posedge reset)
      if (reset) begin
        streaming_flag <= 1'b0;
        free_flag <= 1'b0;
        wait_flag <= 1'b0;
        data_flag <= 1'b0;
      end else begin
        streaming_flag <= stream_entry
                          || (streaming_flag && !(column_flag ? (last_word || row_end) : (turn_break || !data_flag)));
        free_flag <= column_free_next;
        wait_flag <= write_wait_next;
        data_flag <= !writing ? selected_room : column_flag ? data_ok_taken : data_ok_kept;
      end

    assign decision_streaming[copy] = streaming_flag;
    assign decision_free[copy] = free_flag;
    assign decision_wait[copy] = wait_flag;
    assign decision_data[copy] = data_flag;
    assign decision_column[copy] = column_flag;
  end

  assign streaming = decision_streaming[0];
  assign column_free = decision_free[0];
  assign write_wait = decision_wait[0];
  assign data_ok = decision_data[0];
  assign issue_column = decision_column[0];
  assign issue_write = issue_column && writing;

  always_comb begin
    command = CMD_NOP;
    command_bank = bank;
    command_address_bits = '0;
    if (precharge) begin
      command = CMD_PRECHARGE;
      command_address_bits[10] = precharge_all;
    end
    if (activate) begin
      command = CMD_ACTIVE;
      command_address_bits = row;
    end
    if (refresh) command = CMD_REFRESH;
    if (mode) begin
      command = CMD_MODE;
      command_bank = 2'b00;
      command_address_bits = MODE_REGISTER;
    end
    if (issue_column) begin
      command = writing ? CMD_WRITE : CMD_READ;
      command_address_bits = {3'b000, column};
    end
  end

  // A reset after the first initialisation can leave a bank open in the
  // parts, and the full power-up wait would then break tRAS max (120 us). We
  // therefore wait only just past the part's 100 us power-up minimum before
  // the precharge-all. The flag has no reset, so only configuration clears it.
  /* verilator lint_off PROCASSINIT */
  logic initialised = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (state == INIT_SETTLE) initialised <= 1'b1;

  // Sequencing
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      state <= INIT_WAIT;
      wait_count <= '0;
      started <= 1'b0;
      init_refreshes <= '0;
      ready <= 1'b0;
      selected <= '0;
      selected_one <= CLIENTS'(1);
      after_selected <= ~CLIENTS'(1);
      address <= '0;
      left <= '0;
      writing <= 1'b0;
      last_word <= 1'b0;
      row_end <= 1'b0;
      row_hit <= 1'b0;
      row_conflict <= 1'b0;
    end else begin
      if (wait_count != 0) wait_count <= wait_count - 1'b1;

      case (state)
        INIT_WAIT:
          if (!started) begin
            started <= 1'b1;
            wait_count <= initialised ? 15'(RESTART_CYCLES - 1) : 15'(INIT_CYCLES - 1);
          end else if (drain) begin
            state <= initialised ? INIT_PRECHARGE : HALTED;
          end else if (wait_count == 0) begin
            state <= INIT_PRECHARGE;
          end
        INIT_PRECHARGE: begin
          state <= drain ? HALTED : INIT_REFRESH;
          wait_count <= 15'(T_RP - 1);
          init_refreshes <= 2'd2;
        end
        INIT_REFRESH:
          if (wait_count == 0) begin
            wait_count <= 15'(T_RFC - 1);
            init_refreshes <= init_refreshes - 1'b1;
            if (init_refreshes == 2'd1) state <= INIT_MODE;
          end
        INIT_MODE:
          if (wait_count == 0) begin
            state <= INIT_SETTLE;
            wait_count <= 15'(T_MRD - 1);
          end
        INIT_SETTLE:
          if (wait_count == 0) begin
            state <= PICK;
            ready <= 1'b1;
          end
        PICK:
          if (turn_break) state <= REFRESH_CLOSE;
          else if (any_eligible) begin
            selected <= next_client;
            selected_one <= CLIENTS'(1) << next_client;
            for (int c = 0; c < CLIENTS; c++) after_selected[c] <= (CLIENT_BITS'(c) > next_client);
            state <= LOAD;
          end
        LOAD: begin
          address <= selected_address;
          left <= context_left[selected];
          writing <= context_write[selected];
          last_word <= context_last[selected];
          row_end <= context_row_end[selected];
          state <= CHECK;
        end

        // Bank state of the address, registered before OPEN acts on it
        CHECK: begin
          row_hit <= bank_open[bank] && bank_row[bank] == row;
          row_conflict <= bank_open[bank] && bank_row[bank] != row;
          state <= OPEN;
        end
        OPEN:
          if (turn_break) state <= REFRESH_CLOSE;
          else if (row_hit) state <= STREAM;
          else if (activate || precharge) state <= CHECK;
        STREAM:
          if (issue_column) begin
            address <= address + 1'b1;
            left <= left - 1'b1;
            last_word <= (left == WORDS_BITS'(2));
            row_end <= (address[9:0] == 10'h3FE);
            if (last_word) state <= PICK;
            else if (row_end) state <= CHECK;
          end else if (turn_break || !data_ok) begin
            if (turn_break) state <= REFRESH_CLOSE;
            else state <= PICK;
          end
        REFRESH_CLOSE:
          if (bank_open == 0 || precharge) state <= drain ? HALTED : REFRESH_RUN;
        REFRESH_RUN:
          if (refresh) state <= PICK;

        // Left only through the reset, which the drain always ends in
        HALTED: ;
        default: state <= PICK;
      endcase
    end

  // Refresh timer runs from the end of initialisation. A turn breaks for a
  // due refresh or a drain, and turn_break is that OR kept in its own flop.
  logic refresh_due_next;

  always_comb begin
    refresh_due_next = refresh_due;
    if (ready && refresh_count == 0) refresh_due_next = 1'b1;
    if (ready && refresh) refresh_due_next = 1'b0;
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      refresh_count <= $bits(refresh_count)'(REFRESH_INTERVAL - 1);
      refresh_due <= 1'b0;
      turn_break <= 1'b0;
      drained <= 1'b0;
    end else begin
      if (ready) begin
        if (refresh_count == 0) refresh_count <= $bits(refresh_count)'(REFRESH_INTERVAL - 1);
        else refresh_count <= refresh_count - 1'b1;
      end
      refresh_due <= refresh_due_next;
      turn_break <= refresh_due_next || drain;
      drained <= (state == HALTED);
    end

  // Bank state and timers
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      bank_open <= '0;
      bank_row <= '0;
      precharge_wait <= '0;
      activate_wait <= '0;
      column_wait <= '0;
      activate_spacing <= '0;
      write_recent <= '0;
      read_gap <= '0;
      column_busy <= '0;
      read_busy <= 1'b0;
      bank_busy <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (precharge_wait[b] != 0) precharge_wait[b] <= precharge_wait[b] - 1'b1;
        if (activate_wait[b] != 0) activate_wait[b] <= activate_wait[b] - 1'b1;
        if (column_wait[b] != 0) column_wait[b] <= column_wait[b] - 1'b1;
        column_busy[b] <= (column_wait[b] > 4'd1);
      end
      if (activate_spacing != 0) activate_spacing <= activate_spacing - 1'b1;
      if (write_recent != 0) write_recent <= write_recent - 1'b1;
      if (read_gap != 0) read_gap <= read_gap - 1'b1;
      read_busy <= (read_gap > 4'd1);

      // Column timer of the bank in hand, so the column decision does not
      // pick it out by the bank bits. Those bits change only on the way into
      // CHECK, which always comes at least two cycles before STREAM.
      bank_busy <= activate ? (T_RCD > 1) : (column_wait[bank] > 4'd1);

      if (activate) begin
        bank_open[bank] <= 1'b1;
        bank_row[bank] <= row;
        precharge_wait[bank] <= 4'(T_RAS - 1);
        activate_wait[bank] <= 4'(T_RC - 1);
        column_wait[bank] <= 4'(T_RCD - 1);
        column_busy[bank] <= (T_RCD > 1);
        activate_spacing <= 4'(T_RRD - 1);
      end
      if (precharge)
        for (int b = 0; b < 4; b++)
          if (precharge_all || bank == 2'(b)) begin
            bank_open[b] <= 1'b0;
            if (activate_wait[b] < 4'(T_RP)) activate_wait[b] <= 4'(T_RP - 1);
          end
      if (refresh)
        for (int b = 0; b < 4; b++) activate_wait[b] <= 4'(T_RFC - 1);
      if (issue_write)
        write_recent <= 4'(T_WR - 1);
      if (issue_column && !writing) begin
        read_gap <= 4'(READ_TO_WRITE - 1);
        read_busy <= (READ_TO_WRITE > 1);
      end
    end

`ifndef SYNTHESIS
  // Read room as the scheduler took it before eligibility was registered
  logic [CLIENTS-1:0] read_room;

  always @(posedge clk or posedge reset)
    if (reset) read_room <= '0;
    else read_room <= read_ready;

  always @(posedge clk)
    for (int b = 0; b < 4; b++)
      assert (column_busy[b] == (column_wait[b] != 0) && read_busy == (read_gap != 0))
        else $error("bank %0d: busy flags differ from their timers", b);

  always @(posedge clk)
    if (state == STREAM)
      assert (bank_busy == column_busy[bank]) else $error("bank_busy differs from the timer of bank %0d", bank);

  always @(posedge clk)
    assert (streaming == (state == STREAM) && decision_streaming[1] == streaming && decision_free[1] == column_free
            && decision_wait[1] == write_wait && decision_data[1] == data_ok)
      else $error("streaming differs from the state, or the two decision sets differ");

  always @(posedge clk)
    if (state == STREAM)
      assert (column_free == (!turn_break && !bank_busy) && write_wait == (writing && read_busy)
              && data_ok == |(selected_one & (writing ? staged_valid : read_room)))
        else $error("column_free, write_wait or data_ok differs from the flags it stands for");

  // Eligibility, the mask of places after the selected one and the choice
  // against the forms they replace, checked from the first reset on
  logic                   choice_check_live;
  logic [CLIENT_BITS-1:0] rotated_choice;
  logic                   rotated_any;

  initial choice_check_live = 1'b0;

  always @(posedge clk or posedge reset)
    if (reset) choice_check_live <= 1'b1;

  always_comb begin
    logic [CLIENT_BITS-1:0] candidate;
    rotated_any = 1'b0;
    rotated_choice = selected;
    for (int step = CLIENTS; step >= 1; step--) begin
      candidate = selected + CLIENT_BITS'(step);
      if (eligible[candidate]) begin
        rotated_any = 1'b1;
        rotated_choice = candidate;
      end
    end
  end

  always @(posedge clk)
    if (choice_check_live) begin
      for (int c = 0; c < CLIENTS; c++)
        assert (eligible[c] == (context_active[c] && (context_write[c] ? staged_valid[c] : read_room[c]))
                && after_selected[c] == (CLIENT_BITS'(c) > selected))
          else $error("client %0d: eligible or the place mask differs from the flags it stands for", c);
      assert (any_eligible == rotated_any && next_client == rotated_choice)
        else $error("round-robin choice %0d differs from the rotated search (%0d)", next_client, rotated_choice);
    end
`endif

  // Contexts. The selected context is written back when its turn ends.
  logic turn_ends;
  assign turn_ends = (state == STREAM) && ((issue_column && (last_word || row_end)) ||
                                           (!issue_column && (turn_break || !data_ok)));

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      context_active <= '0;
      context_write <= '0;
      context_address <= '0;
      context_left <= '0;
    end else begin
      for (int c = 0; c < CLIENTS; c++)
        if (command_valid[c] && command_ready[c]) begin
          context_active[c] <= (command_words[c] != 0);
          context_write[c] <= command_write[c];
          context_address[c] <= command_word_address[c];
          context_left[c] <= command_words[c];
        end
      if (turn_ends) begin
        context_address[selected] <= issue_column ? address + 1'b1 : address;
        context_left[selected] <= issue_column ? left - 1'b1 : left;
        if (issue_column && last_word) context_active[selected] <= 1'b0;
      end
    end

  // End flags of each context, registered from its count and column. The
  // context chosen in PICK never changes in that cycle (it is active, so it
  // takes no command, and no turn is running), so LOAD finds its flags exact
  // and picks one bit of each. The compares after the multiplexers limited
  // bus B with eight places (98.37 MHz on grade 7 seed 4).
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      context_last <= '0;
      context_row_end <= '0;
    end else begin
      for (int c = 0; c < CLIENTS; c++) begin
        context_last[c] <= (context_left[c] == WORDS_BITS'(1));
        context_row_end[c] <= (context_address[c][9:0] == 10'h3FF);
      end
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (state == LOAD)
      assert (context_last[selected] == (context_left[selected] == WORDS_BITS'(1))
              && context_row_end[selected] == (selected_address[9:0] == 10'h3FF))
        else $error("end flags of context %0d differ from its count and column", selected);
`endif

  // Eligibility is a flop loaded from the next state of the context, its
  // buffer and its read room, so the choice starts at flops inside the
  // controller. With eight places the read room flops went to the crossing
  // and the choice began 4 ns away from the scheduler (85.24 MHz on grade 7
  // seed 1).
  logic [CLIENTS-1:0] active_next, write_next;

  always_comb begin
    active_next = context_active;
    write_next = context_write;
    for (int c = 0; c < CLIENTS; c++)
      if (command_valid[c] && command_ready[c]) begin
        active_next[c] = (command_words[c] != 0);
        write_next[c] = command_write[c];
      end
    if (decision_column[1] && last_word) active_next = active_next & ~selected_one;
  end

  // One READ more than the room allows can follow a fall of read_ready,
  // which the crossing's stop level leaves room for
  always_ff @(posedge clk or posedge reset)
    if (reset) eligible <= '0;
    else
      for (int c = 0; c < CLIENTS; c++)
        eligible[c] <= active_next[c] && (write_next[c] ? staged_next[c] : read_ready[c]);

  // command_ready leaves a flop. A context freed in this cycle takes its
  // next command a cycle later, but a command waiting when ready rises is
  // still taken in its first cycle.
  logic ready_rise;

  assign ready_rise = (state == INIT_SETTLE) && (wait_count == 0);

  always_ff @(posedge clk or posedge reset)
    if (reset) command_ready <= '0;
    else if (ready || ready_rise) command_ready <= ~(context_active | (command_valid & command_ready));
    else command_ready <= '0;

  // Client data
  always_comb
    for (int c = 0; c < CLIENTS; c++)
      staged_take[c] = decision_column[1] && writing && selected_one[c];

  // A completion follows its last WRITE through the launch stage and the
  // added stages, so it is never reported before that WRITE has left the
  // pin flops
  localparam int DONE_STAGES = 2 + OUT_STAGES;

  logic [DONE_STAGES-2:0][CLIENTS-1:0] done_delay;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      done_delay <= '0;
      done <= '0;
      refresh_tick <= 1'b0;
    end else begin
      for (int c = 0; c < CLIENTS; c++)
        done_delay[0][c] <= staged_take[c] && last_word;
      for (int i = 1; i < DONE_STAGES - 1; i++)
        done_delay[i] <= done_delay[i - 1];
      done <= done_delay[DONE_STAGES - 2];
      refresh_tick <= refresh;
    end

  // Launch stage
  logic        launch_cke, launch_cs_n;
  logic [2:0]  launch_command;
  logic [1:0]  launch_bank;
  logic [12:0] launch_address;
  logic [3:0]  launch_dqm;
  logic [3:0]  launch_release;
  logic [31:0] launch_data;

  // Chip select has the same reset and next state as the close copies of a
  // crossing side that never closes, so Yosys merged it into one of them
  // and that flop drove the pin stage and the crossing's offer. Kept apart.
  (* keep *) always_ff @(posedge clk or posedge reset)
    if (reset) launch_cs_n <= 1'b1;
    else launch_cs_n <= 1'b0;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      launch_cke <= 1'b0;
      launch_command <= CMD_NOP;
      launch_bank <= '0;
      launch_address <= '0;
      launch_dqm <= 4'hF;
      launch_release <= 4'hF;
    end else begin
      launch_cke <= 1'b1;
      launch_command <= command;
      launch_bank <= command_bank;
      launch_address <= command_address_bits;
      launch_dqm <= ready ? 4'h0 : 4'hF;
      launch_release <= {4{!issue_write}};
    end

  // The data flops load every cycle, because the bus is driven only with a
  // WRITE, and an enable here would hang on the end of the decision
  always_ff @(posedge clk)
    launch_data <= staged_data[selected];

  // Added output stages. They copy the launch stage unchanged, with its
  // reset and no logic, so the placer can move each group towards its own
  // pins. Bus B has its command pins at the bottom of the die and its data
  // pins at the top. Both groups pass the same number of stages, so a WRITE
  // and its word still reach the pins on the same edge.
  logic [OUT_STAGES:0]       stage_cke, stage_cs_n;
  logic [OUT_STAGES:0][2:0]  stage_command;
  logic [OUT_STAGES:0][1:0]  stage_bank;
  logic [OUT_STAGES:0][12:0] stage_address;
  logic [OUT_STAGES:0][3:0]  stage_dqm;
  logic [OUT_STAGES:0][3:0]  stage_release;
  logic [OUT_STAGES:0][31:0] stage_data;

  assign stage_cke[0] = launch_cke;
  assign stage_cs_n[0] = launch_cs_n;
  assign stage_command[0] = launch_command;
  assign stage_bank[0] = launch_bank;
  assign stage_address[0] = launch_address;
  assign stage_dqm[0] = launch_dqm;
  assign stage_release[0] = launch_release;
  assign stage_data[0] = launch_data;

  for (genvar s = 1; s <= OUT_STAGES; s++) begin : g_out_stage
    always_ff @(posedge clk or posedge reset)
      if (reset) begin
        stage_cke[s] <= 1'b0;
        stage_cs_n[s] <= 1'b1;
        stage_command[s] <= CMD_NOP;
        stage_bank[s] <= '0;
        stage_address[s] <= '0;
      end else begin
        stage_cke[s] <= stage_cke[s - 1];
        stage_cs_n[s] <= stage_cs_n[s - 1];
        stage_command[s] <= stage_command[s - 1];
        stage_bank[s] <= stage_bank[s - 1];
        stage_address[s] <= stage_address[s - 1];
      end

    // One release and one mask flop per byte lane, kept apart, so that no
    // single flop drives the whole of bank 1. Yosys merges the bits of one
    // kept vector, so every lane has a process of its own.
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      (* keep *) always_ff @(posedge clk or posedge reset)
        if (reset) begin
          stage_dqm[s][lane] <= 1'b1;
          stage_release[s][lane] <= 1'b1;
        end else begin
          stage_dqm[s][lane] <= stage_dqm[s - 1][lane];
          stage_release[s][lane] <= stage_release[s - 1][lane];
        end
    end

    always_ff @(posedge clk)
      stage_data[s] <= stage_data[s - 1];
  end

  // Pin flops, all in the I/O cells. A cell has one clock, one set or reset
  // net and one clock enable for its input, output and tristate flops, so
  // every pin flop runs on the rising edge, takes the controller reset and
  // has no enable. They are instantiated one per pin, because Yosys would
  // merge identical inferred flops, and an inferred tristate puts an
  // inverter between the enable flop and the pad.
  logic [12:0] address_pins;
  logic [1:0]  bank_pins;
  logic [3:0]  mask_pins;
  logic [2:0]  command_pins;
  logic        cke_pin, cs_n_pin;

  (* keep *) OFS1P3DX u_cke_flop (.SCLK(clk), .SP(1'b1), .CD(reset), .D(stage_cke[OUT_STAGES]), .Q(cke_pin));
  (* keep *) OFS1P3BX u_cs_n_flop (.SCLK(clk), .SP(1'b1), .PD(reset), .D(stage_cs_n[OUT_STAGES]), .Q(cs_n_pin));

  for (genvar i = 0; i < 3; i++) begin : g_command
    (* keep *) OFS1P3BX u_flop (.SCLK(clk), .SP(1'b1), .PD(reset), .D(stage_command[OUT_STAGES][i]), .Q(command_pins[i]));
  end

  for (genvar i = 0; i < 2; i++) begin : g_bank
    (* keep *) OFS1P3DX u_flop (.SCLK(clk), .SP(1'b1), .CD(reset), .D(stage_bank[OUT_STAGES][i]), .Q(bank_pins[i]));
  end

  for (genvar i = 0; i < 13; i++) begin : g_address
    (* keep *) OFS1P3DX u_flop (.SCLK(clk), .SP(1'b1), .CD(reset), .D(stage_address[OUT_STAGES][i]), .Q(address_pins[i]));
  end

  for (genvar i = 0; i < 4; i++) begin : g_mask
    (* keep *) OFS1P3BX u_flop (.SCLK(clk), .SP(1'b1), .PD(reset), .D(stage_dqm[OUT_STAGES][i]), .Q(mask_pins[i]));
  end

  assign sdram_cke = cke_pin;
  assign sdram_cs_n = cs_n_pin;
  assign {sdram_ras_n, sdram_cas_n, sdram_we_n} = command_pins;
  assign sdram_ba = bank_pins;
  assign sdram_addr = address_pins;
  assign sdram_dqm = mask_pins;

  // Read words pass a static input delay of READ_DELAY_TAPS and are taken on
  // the rising edge READ_CAPTURE + 1 cycles after the READ leaves its pin
  // flop. Without the delay the word would change too soon after that edge
  // for the input flop's hold time, and 78 taps (1.95 ns) centre the window
  // on it for the assumed part and board figures.
  logic [31:0] dq_out_pin, dq_release_pin, dq_from_pad, dq_delayed, dq_in_pin;

  for (genvar i = 0; i < 32; i++) begin : g_dq
    (* keep *) OFS1P3DX u_out_flop (.SCLK(clk), .SP(1'b1), .CD(reset), .D(stage_data[OUT_STAGES][i]), .Q(dq_out_pin[i]));
    (* keep *) OFS1P3BX u_release_flop (.SCLK(clk), .SP(1'b1), .PD(reset), .D(stage_release[OUT_STAGES][i / 8]),
                                        .Q(dq_release_pin[i]));
    BB u_pad (.I(dq_out_pin[i]), .T(dq_release_pin[i]), .O(dq_from_pad[i]), .B(sdram_dq[i]));
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(READ_DELAY_TAPS)) u_delay (.A(dq_from_pad[i]), .Z(dq_delayed[i]));
    (* keep *) IFS1P3DX u_in_flop (.SCLK(clk), .SP(1'b1), .CD(reset), .D(dq_delayed[i]), .Q(dq_in_pin[i]));
  end

  // Added input stages
  logic [IN_STAGES:0][31:0] stage_read;

  assign stage_read[0] = dq_in_pin;

  for (genvar s = 1; s <= IN_STAGES; s++) begin : g_in_stage
    always_ff @(posedge clk)
      stage_read[s] <= stage_read[s - 1];
  end

  // Read return. A READ leaves the pin flops 2 + OUT_STAGES cycles after it
  // is chosen, its word is in the input flops READ_CAPTURE + 1 cycles after
  // that and leaves the input stages IN_STAGES cycles later, so the client
  // tag travels READ_CAPTURE + 3 + OUT_STAGES + IN_STAGES stages.
  localparam int RETURN_STAGES = READ_CAPTURE + 3 + OUT_STAGES + IN_STAGES;

  logic [RETURN_STAGES-2:0]                  return_valid;
  logic [RETURN_STAGES-2:0][CLIENT_BITS-1:0] return_client;

  // The last stage holds the tag decoded, so read_valid leaves from a flop
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      return_valid <= '0;
      return_client <= '0;
      read_valid <= '0;
    end else begin
      return_valid <= {return_valid[RETURN_STAGES-3:0], issue_column && !issue_write};
      return_client <= {return_client[RETURN_STAGES-3:0], selected};
      for (int c = 0; c < CLIENTS; c++)
        read_valid[c] <= return_valid[RETURN_STAGES-2] && (return_client[RETURN_STAGES-2] == CLIENT_BITS'(c));
    end

  always_comb
    for (int c = 0; c < CLIENTS; c++) read_data[c] = stage_read[IN_STAGES];

endmodule
