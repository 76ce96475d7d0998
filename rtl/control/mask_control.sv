// Control side of the land and blanking mask. The host loads a page of SDRAM
// B a row at a time through a row buffer, which goes to bus B whole once the
// control crossing has room for it, and reads rows back through the same
// buffer. A selected setting waits for north, and the page it replaces is
// held until the update domain reports that no row can read it any more. A
// loss of bus B empties both pages at once and is counted, and the count
// travels with the antenna state. Register reads are combinational from
// register_address, MASK_DATA included, as in boot control.
module mask_control #(
  parameter int AZ_BITS = 11,
  parameter int RANGE_BITS = 10
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        register_write,
  input  logic        register_read,
  input  logic [2:0]  register_address,
  input  logic [31:0] register_write_data,
  output logic [31:0] register_read_data,

  input  logic        north,
  output tbd_pkg::mask_setting_t setting,
  output logic [1:0]  loss_count,
  input  tbd_pkg::mask_report_t report,
  input  logic        loss,

  output logic        load_command_valid,
  input  logic        load_command_ready,
  output logic [26:0] load_command_address,
  output logic [14:0] load_command_words,
  output logic        load_write_valid,
  input  logic        load_write_ready,
  output logic [31:0] load_write_data,
  input  logic        load_done,
  input  logic        load_room,

  output logic        readback_command_valid,
  input  logic        readback_command_ready,
  output logic [26:0] readback_command_address,
  output logic [14:0] readback_command_words,
  input  logic        readback_read_valid,
  output logic        readback_read_ready,
  input  logic [31:0] readback_read_data,

  input  logic        crossing_close
);

  import tbd_pkg::*;

  localparam int NAZ = 1 << AZ_BITS;
  localparam int NR = 1 << RANGE_BITS;
  localparam int ROW_WORDS = NR / 16;
  localparam int WORD_BITS = RANGE_BITS - 4;
  localparam logic [26:0] MASK_BASE = 27'(NAZ * NR * 50);
  localparam int PAGE_SHIFT = AZ_BITS + RANGE_BITS - 2;
  localparam int ROW_SHIFT = RANGE_BITS - 2;

  // Page states and page codes (0 none, 1 page 0, 2 page 1)
  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] LOADING = 2'd1;
  localparam logic [1:0] LOADED = 2'd2;

  function automatic logic [26:0] row_address(input logic page, input logic [AZ_BITS-1:0] row);
    return MASK_BASE + (27'(page) << PAGE_SHIFT) + (27'(row) << ROW_SHIFT);
  endfunction

  // Register accesses
  logic select_write, command_write, row_write, data_write;
  logic [31:0] code;

  assign select_write = register_write && register_address == 3'(MASK_SELECT);
  assign command_write = register_write && register_address == 3'(MASK_COMMAND);
  assign row_write = register_write && register_address == 3'(MASK_ROW);
  assign data_write = register_write && register_address == 3'(MASK_DATA);
  assign code = register_write_data;

  // State
  logic [1:0][1:0]     page_state;
  logic [1:0]          waiting_page;
  logic                waiting_land, waiting_blanking;
  logic                waiting_valid;
  logic [1:0]          held;
  logic                select_refused, write_refused, loss_seen, command_refused;
  logic                load_open, load_page;
  logic [AZ_BITS:0]    rows_written;
  logic [10:0]         readback_row;
  logic                readback_page;
  logic [WORD_BITS:0]  appended;
  logic [WORD_BITS-1:0] read_position;
  logic [7:0]          writes_owed;
  logic                loss_unreported;
  logic                busy;
  logic                released;

  assign loss_unreported = report.loss_count != loss_count;
  assign released = report.switch_number == setting.switch_number;

  // Row buffer, in LUT RAM with an asynchronous read
  logic [31:0]          buffer [ROW_WORDS];
  logic                 buffer_write;
  logic [WORD_BITS-1:0] buffer_write_address;
  logic [31:0]          buffer_write_data;

  always_ff @(posedge clk)
    if (buffer_write) buffer[buffer_write_address] <= buffer_write_data;

  // Load rows to bus B
  typedef enum logic [1:0] {LOAD_IDLE, LOAD_WAIT, LOAD_SEND} load_state_t;

  load_state_t          load_state;
  logic                 load_command_sent;
  logic [WORD_BITS:0]   load_index;
  logic [AZ_BITS-1:0]   load_row;
  logic                 load_row_page;
  logic [2:0]           room_wait;
  logic                 load_accept, load_take, load_finished;

  assign load_command_valid = load_state == LOAD_SEND && !load_command_sent && !crossing_close;
  assign load_command_address = row_address(load_row_page, load_row);
  assign load_command_words = 15'(ROW_WORDS);
  assign load_write_valid = load_state == LOAD_SEND && load_command_sent && !load_index[WORD_BITS]
                            && !crossing_close;
  assign load_write_data = buffer[load_index[WORD_BITS-1:0]];
  assign load_accept = load_command_valid && load_command_ready;
  assign load_take = load_write_valid && load_write_ready;
  assign load_finished = load_take && load_index == (WORD_BITS + 1)'(ROW_WORDS - 1);

  // Read-back rows from bus B. Words still owed to a read given up at a
  // loss are dropped as they come, so that a later read does not take them.
  typedef enum logic [1:0] {READ_IDLE, READ_COMMAND, READ_WORDS} read_state_t;

  read_state_t          read_state;
  logic [AZ_BITS-1:0]   read_row;
  logic                 read_row_page;
  logic [WORD_BITS:0]   read_fill;
  logic [11:0]          read_owed, read_stale;
  logic                 read_accept, read_word, read_keep;

  assign readback_command_valid = read_state == READ_COMMAND && !crossing_close;
  assign readback_command_address = row_address(read_row_page, read_row);
  assign readback_command_words = 15'(ROW_WORDS);
  assign readback_read_ready = 1'b1;
  assign read_accept = readback_command_valid && readback_command_ready;
  assign read_word = readback_read_valid && !crossing_close;
  assign read_keep = read_word && read_stale == 0 && read_state == READ_WORDS;

  assign busy = load_state != LOAD_IDLE || read_state != READ_IDLE;

  // The register bus sends the read data of two cycles before its read
  // strobe, so the read position steps on busy as it was then, and a read
  // answered with the zero of a busy cycle never moves it
  logic [1:0] busy_sent;

  always_ff @(posedge clk or posedge reset)
    if (reset) busy_sent <= 2'b11;
    else busy_sent <= {busy_sent[0], busy};

  // Host command checks
  logic [1:0] select_page;
  logic       select_ok, select_same;
  logic       open_command, open_page, open_ok;
  logic       close_ok, read_ok;

  assign select_page = code[1:0];
  assign select_ok = select_page == 2'd0 || (select_page != 2'd3 && page_state[select_page[1]] == LOADED);
  assign select_same = select_page == setting.page && code[8] == setting.land && code[9] == setting.blanking;

  assign open_command = code == MASK_OPEN_0 || code == MASK_OPEN_1;
  assign open_page = code == MASK_OPEN_1;
  assign open_ok = !busy && !loss_unreported && setting.page != {open_page, !open_page}
                   && !(waiting_valid && waiting_page == {open_page, !open_page})
                   && held != {open_page, !open_page};
  assign close_ok = load_open && rows_written == (AZ_BITS + 1)'(NAZ) && !write_refused && !busy
                    && writes_owed == 0;
  assign read_ok = !busy && appended == 0;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      page_state <= '0;
      setting <= '0;
      {waiting_page, waiting_land, waiting_blanking} <= '0;
      waiting_valid <= 1'b0;
      held <= '0;
      loss_count <= '0;
      select_refused <= 1'b0;
      write_refused <= 1'b0;
      loss_seen <= 1'b1;
      command_refused <= 1'b0;
      load_open <= 1'b0;
      load_page <= 1'b0;
      rows_written <= '0;
      readback_row <= '0;
      readback_page <= 1'b0;
      appended <= '0;
      read_position <= '0;
      buffer_write <= 1'b0;
      buffer_write_address <= '0;
      buffer_write_data <= '0;
      load_state <= LOAD_IDLE;
      load_command_sent <= 1'b0;
      load_index <= '0;
      load_row <= '0;
      load_row_page <= 1'b0;
      room_wait <= '0;
      read_state <= READ_IDLE;
      read_row <= '0;
      read_row_page <= 1'b0;
      read_fill <= '0;
      read_owed <= '0;
      read_stale <= '0;
      writes_owed <= '0;
    end else begin
      buffer_write <= 1'b0;

      if (register_read && register_address == 3'(MASK_DATA) && !busy_sent[1])
        read_position <= (read_position == WORD_BITS'(ROW_WORDS - 1)) ? '0 : read_position + 1'b1;

      // Held page and switch at north
      if (held != 2'd0 && released) held <= 2'd0;
      if (north && waiting_valid && released) begin
        setting <= {waiting_page, waiting_land, waiting_blanking, !setting.switch_number};
        waiting_valid <= 1'b0;
        held <= (setting.page != waiting_page) ? setting.page : 2'd0;
      end

      // Select
      if (select_write) begin
        if (!select_ok) begin
          select_refused <= 1'b1;
        end else begin
          select_refused <= 1'b0;
          {waiting_page, waiting_land, waiting_blanking} <= {select_page, code[8], code[9]};
          waiting_valid <= !select_same;
        end
      end

      if (row_write) {readback_page, readback_row} <= {code[12], code[10:0]};

      // Commands
      if (command_write) begin
        command_refused <= 1'b0;
        if (open_command) begin
          if (!open_ok) begin
            command_refused <= 1'b1;
          end else begin
            write_refused <= 1'b0;
            loss_seen <= 1'b0;
            page_state[open_page] <= LOADING;
            if (page_state[!open_page] == LOADING) page_state[!open_page] <= EMPTY;
            load_open <= 1'b1;
            load_page <= open_page;
            rows_written <= '0;
            appended <= '0;
            read_position <= '0;
          end
        end else if (code == MASK_CLOSE) begin
          if (!close_ok) begin
            command_refused <= 1'b1;
          end else begin
            page_state[load_page] <= LOADED;
            load_open <= 1'b0;
          end
        end else if (code == MASK_READ_ROW) begin
          if (!read_ok) begin
            command_refused <= 1'b1;
          end else begin
            read_state <= READ_COMMAND;
            read_row <= readback_row[AZ_BITS-1:0];
            read_row_page <= readback_page;
            read_fill <= '0;
          end
        end else begin
          command_refused <= 1'b1;
        end
      end

      // Appended words
      if (data_write) begin
        if (!load_open || rows_written == (AZ_BITS + 1)'(NAZ) || busy) begin
          write_refused <= 1'b1;
        end else begin
          buffer_write <= 1'b1;
          buffer_write_address <= appended[WORD_BITS-1:0];
          buffer_write_data <= register_write_data;
          if (appended == (WORD_BITS + 1)'(ROW_WORDS - 1)) begin
            appended <= '0;
            load_state <= LOAD_WAIT;
            load_row <= rows_written[AZ_BITS-1:0];
            load_row_page <= load_page;
          end else begin
            appended <= appended + 1'b1;
          end
        end
      end

      // Load row into the crossing. The room flag lags a row just sent by a
      // few cycles, so it is trusted only after room_wait has run out.
      if (room_wait != 0) room_wait <= room_wait - 1'b1;
      case (load_state)
        LOAD_WAIT:
          if (load_room && room_wait == 0 && !buffer_write) begin
            load_state <= LOAD_SEND;
            load_command_sent <= 1'b0;
            load_index <= '0;
          end
        LOAD_SEND: begin
          if (load_accept) load_command_sent <= 1'b1;
          if (load_take) load_index <= load_index + 1'b1;
          if (crossing_close) begin
            load_state <= LOAD_IDLE;
          end else if (load_finished) begin
            load_state <= LOAD_IDLE;
            room_wait <= '1;
            if (load_open) rows_written <= rows_written + 1'b1;
          end
        end
        default: ;
      endcase

      // Completions of load writes, forgotten only when the crossing drops them
      if (crossing_close) writes_owed <= '0;
      else writes_owed <= writes_owed + 8'(load_accept) - 8'(load_done);

      // Read-back
      case (read_state)
        READ_COMMAND:
          if (crossing_close) read_state <= READ_IDLE;
          else if (read_accept) read_state <= READ_WORDS;
        READ_WORDS:
          if (crossing_close) begin
            read_state <= READ_IDLE;
          end else if (read_keep) begin
            buffer_write <= 1'b1;
            buffer_write_address <= read_fill[WORD_BITS-1:0];
            buffer_write_data <= readback_read_data;
            read_fill <= read_fill + 1'b1;
            if (read_fill == (WORD_BITS + 1)'(ROW_WORDS - 1)) begin
              read_state <= READ_IDLE;
              read_position <= '0;
              appended <= '0;
            end
          end
        default: ;
      endcase

      if (crossing_close) begin
        read_owed <= '0;
        read_stale <= '0;
      end else begin
        read_owed <= read_owed + (read_accept ? 12'(ROW_WORDS) : 12'd0) - 12'(read_word);
        if (read_word && read_stale != 0) read_stale <= read_stale - 1'b1;
      end

      // Loss of bus B, after everything above so that it wins
      if (loss) begin
        page_state <= '0;
        setting.page <= 2'd0;
        setting.land <= 1'b0;
        setting.blanking <= 1'b0;
        waiting_valid <= 1'b0;
        held <= 2'd0;
        load_open <= 1'b0;
        loss_seen <= 1'b1;
        loss_count <= loss_count + 1'b1;
        appended <= '0;
        if (load_state == LOAD_WAIT) load_state <= LOAD_IDLE;
        if (read_state != READ_IDLE) begin
          read_state <= READ_IDLE;
          if (!crossing_close)
            read_stale <= read_owed + (read_accept ? 12'(ROW_WORDS) : 12'd0) - 12'(read_word);
        end
      end
    end

  // Register reads
  logic [1:0]  shown_page;
  logic        shown_land, shown_blanking;
  logic [31:0] status;

  assign {shown_page, shown_land, shown_blanking} = waiting_valid ? {waiting_page, waiting_land, waiting_blanking}
                                                                  : {setting.page, setting.land, setting.blanking};
  assign status = {12'(rows_written), command_refused, loss_seen, write_refused, select_refused,
                   1'b0, loss_unreported, writes_owed != 0, busy,
                   page_state[1], page_state[0], held, 1'b0, waiting_valid,
                   setting.blanking, setting.land, setting.page};

  always_comb
    case (register_address)
      3'(MASK_SELECT): register_read_data = {22'd0, shown_blanking, shown_land, 6'd0, shown_page};
      3'(MASK_STATUS): register_read_data = status;
      3'(MASK_ROW): register_read_data = {19'd0, readback_page, 1'b0, readback_row};
      3'(MASK_DATA): register_read_data = busy ? 32'd0 : buffer[read_position];
      default: register_read_data = '0;
    endcase

endmodule
