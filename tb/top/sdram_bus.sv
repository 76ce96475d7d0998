// One 32-bit SDR SDRAM bus: two x16 512 Mbit parts sharing address and command
//
// The timing figures are those of a 100 MHz, CAS 3 speed grade of a
// 512 Mbit x16 part and are assumed, not taken from a chosen vendor. Storage
// is allocated per SDRAM row on first write, so full-grid runs only pay for
// the rows the design touches. Clock, command and write data reach the parts
// T_OUT after they leave the FPGA flops, and read data reaches the FPGA pins
// T_IN after the parts drive it, both in the middle of the assumed ranges.
`timescale 1ns/1ps
module sdram_bus #(
  parameter string NAME = "a",
  parameter real   T_RCD = 15.0,
  parameter real   T_RP = 15.0,
  parameter real   T_RAS = 37.0,
  parameter real   T_RAS_MAX = 120000.0,
  parameter real   T_RC = 60.0,
  parameter real   T_RRD = 14.0,
  parameter real   T_WR = 15.0,
  parameter real   T_RFC = 66.0,
  parameter int    T_MRD_CYCLES = 2,
  parameter real   T_AC = 5.4,
  parameter real   T_OH = 2.7,
  parameter real   T_LZ = 1.0,
  parameter real   T_HZ = 5.4,
  parameter real   T_OUT = 3.9,
  parameter real   T_IN = 0.5,
  parameter real   T_INIT = 100000.0,
  parameter real   RETENTION_NS = 64.0e6
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] addr,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq,
  input  logic        controller_reset
);

  localparam int BANKS = 4;
  localparam int ROWS = 8192;
  localparam int COLUMNS = 1024;

  int  errors = 0;
  int  retention_violations = 0;
  int  reads = 0;
  int  writes = 0;
  int  refreshes = 0;
  bit  corrupt_on_retention = 1'b0;

  // READ to WRITE turns and DQ hand-over, for the summary and for benches
  int  turns = 0;
  int  close_turns = 0;
  int  fewest_turn_cycles = 0;
  int  contentions = 0;
  real closest_handover = -1.0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("%0d ns sdram %s: ERROR %s", $time, NAME, message);
  endfunction

  initial begin
    if ($test$plusargs("sdram_corrupt")) corrupt_on_retention = 1'b1;
  end

  // Sparse storage
  int          page_of [BANKS * ROWS];
  logic [31:0] pool [];
  int          pages_used = 0;
  real         refreshed_at [BANKS * ROWS];
  bit          holds_data [BANKS * ROWS];
  bit          stale [BANKS * ROWS];

  initial begin
    foreach (page_of[i]) begin
      page_of[i] = -1;
      refreshed_at[i] = 0.0;
      holds_data[i] = 1'b0;
      stale[i] = 1'b0;
    end
  end

  function automatic int page(input int bank, input int row);
    int index;
    index = bank * ROWS + row;
    if (page_of[index] < 0) begin
      if ((pages_used + 1) * COLUMNS > pool.size()) pool = new[pool.size() + 64 * COLUMNS](pool);
      page_of[index] = pages_used;
      for (int i = 0; i < COLUMNS; i++) pool[pages_used * COLUMNS + i] = unwritten(index, i);
      pages_used++;
    end
    return page_of[index] * COLUMNS;
  endfunction

  // Contents of a never written cell, repeatable and address dependent
  function automatic logic [31:0] unwritten(input int row_index, input int column);
    logic [31:0] value;
    value = 32'(row_index) * 32'h9E37_79B9 ^ 32'(column) * 32'h85EB_CA6B;
    return value ^ (value >> 15);
  endfunction

  // Backdoor load for a run that starts from the model's stores, one
  // "<word address> <word>" line each in 7 and 8 hex digits, the word
  // address being the byte address of the plane layout divided by 4. Loaded
  // rows count as refreshed at the time of the load. Every character is
  // checked, because %h would take x and z digits as zero here.
  task automatic parse_preload_line(input string line, output bit ok, output logic [31:0] index,
                                   output logic [31:0] value);
    byte   character;
    string digits;
    ok = line.len() >= 16 && line.len() <= 17 && line[7] == " " && (line.len() == 16 || line[16] == "\n");
    for (int i = 0; i < 16 && ok; i++) begin
      character = line[i];
      if (i != 7 && !((character >= "0" && character <= "9") || (character >= "a" && character <= "f"))) ok = 1'b0;
    end
    digits = line.substr(0, 6);
    index = digits.atohex();
    digits = line.substr(8, 15);
    value = digits.atohex();
  endtask

  task automatic preload(input string path);
    int          fd, words, bank, row, start;
    string       line;
    bit          ok;
    logic [31:0] index, value;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    words = 0;
    while ($fgets(line, fd) > 0) begin
      parse_preload_line(line, ok, index, value);
      if (!ok) begin
        fail({"unparsed line in ", path, ": ", line});
        break;
      end
      if (index >= 32'(BANKS * ROWS * COLUMNS)) begin
        fail($sformatf("preload address %h beyond the bus", index));
        break;
      end
      bank = int'(index[11:10]);
      row = int'(index[24:12]);

      // page() written out, because Verilator 5.046 stops with an internal
      // error on a call to it from this task
      if (page_of[bank * ROWS + row] < 0) begin
        if ((pages_used + 1) * COLUMNS > pool.size()) pool = new[pool.size() + 64 * COLUMNS](pool);
        page_of[bank * ROWS + row] = pages_used;
        for (int i = 0; i < COLUMNS; i++) pool[pages_used * COLUMNS + i] = unwritten(bank * ROWS + row, i);
        pages_used++;
      end
      start = page_of[bank * ROWS + row] * COLUMNS + int'(index[9:0]);
      pool[start] = value;
      holds_data[bank * ROWS + row] = 1'b1;
      refreshed_at[bank * ROWS + row] = $realtime;
      words++;
    end
    $fclose(fd);
    if (words == 0) fail({"no words in ", path});
    $display("%0d ns sdram %s: %0d words preloaded from %s", $time, NAME, words, path);
  endtask

  // Retention
  task automatic refresh_row(input int index, input string cause);
    if (holds_data[index] && $realtime - refreshed_at[index] > RETENTION_NS && !stale[index])
      retention_lost(index, cause);
    refreshed_at[index] = $realtime;
    stale[index] = 1'b0;
  endtask

  task automatic retention_lost(input int index, input string cause);
    int base;
    retention_violations++;
    stale[index] = 1'b1;
    if (corrupt_on_retention) begin
      $display("%0d ns sdram %s: bank %0d row %0d unrefreshed for %0.3f ms (%s), contents corrupted",
               $time, NAME, index / ROWS, index % ROWS, ($realtime - refreshed_at[index]) / 1.0e6, cause);
      base = page(index / ROWS, index % ROWS);
      for (int i = 0; i < COLUMNS; i++) pool[base + i] = ~pool[base + i];
    end else begin
      fail($sformatf("bank %0d row %0d unrefreshed for %0.3f ms (%s)",
                     index / ROWS, index % ROWS, ($realtime - refreshed_at[index]) / 1.0e6, cause));
    end
  endtask

  initial forever begin
    #1.0e6;
    for (int i = 0; i < BANKS * ROWS; i++)
      if (holds_data[i] && !stale[i] && $realtime - refreshed_at[i] > RETENTION_NS) retention_lost(i, "scan");
  end

  // Bank state
  bit          bank_open [BANKS];
  int          open_row [BANKS];
  real         activated_at [BANKS];
  real         precharged_at [BANKS];
  real         written_at [BANKS];
  real         last_activate = -1.0e9;
  real         last_refresh = -1.0e9;
  real         first_edge = -1.0;
  longint      cycle = 0;
  longint      mode_cycle = -100;
  longint      last_read_cycle = -100;
  longint      last_write_cycle = -100;
  int          refresh_counter = 0;

  bit          precharged_all = 1'b0;
  int          init_refreshes = 0;
  bit          mode_set = 1'b0;
  int          cas_latency = 3;

  initial
    for (int b = 0; b < BANKS; b++) begin
      bank_open[b] = 1'b0;
      open_row[b] = 0;
      activated_at[b] = -1.0e9;
      precharged_at[b] = -1.0e9;
      written_at[b] = -1.0e9;
    end

  function automatic bit initialised();
    return precharged_all && init_refreshes >= 2 && mode_set;
  endfunction

  task automatic check_since(input string what, input real since, input real minimum);
    if ($realtime - since < minimum - 0.01)
      fail($sformatf("%s violated, %0.2f ns after the previous command, %0.2f ns needed", what,
                     $realtime - since, minimum));
  endtask

  // The last read word leaves DQ after edge READ + CAS latency, one cycle
  // is left for the turn-around, and write data are driven for the cycle
  // before their WRITE
  task automatic read_to_write(input int spacing);
    turns++;
    if (spacing <= cas_latency + 2) close_turns++;
    if (turns == 1 || spacing < fewest_turn_cycles) fewest_turn_cycles = spacing;
    if (spacing < cas_latency + 2)
      fail($sformatf("WRITE %0d cycles after a READ, %0d needed at CAS latency %0d", spacing, cas_latency + 2,
                     cas_latency));
  endtask

  task automatic precharge(input int bank, input real at);
    if (bank_open[bank]) begin
      if (at - activated_at[bank] < T_RAS - 0.01) fail($sformatf("tRAS violated on bank %0d", bank));
      if (at - written_at[bank] < T_WR - 0.01) fail($sformatf("tWR violated on bank %0d", bank));
    end
    bank_open[bank] = 1'b0;
    precharged_at[bank] = at;
  endtask

  // Pins as the parts see them. Both delays stay below the shortest pulse on
  // these pins (half a clock period), so plain delayed assignments do.
  logic        part_clk, part_cke, part_cs_n, part_ras_n, part_cas_n, part_we_n;
  logic [1:0]  part_ba;
  logic [12:0] part_addr;
  logic [3:0]  part_dqm;
  wire  [31:0] part_dq;
  logic        part_reset;

  // The reset is delayed with the pins, so that a command sent just before
  // it is not taken as one sent during it
  assign #(T_OUT) part_reset = controller_reset;
  assign #(T_OUT) part_clk = clk;
  assign #(T_OUT) {part_cke, part_cs_n, part_ras_n, part_cas_n, part_we_n, part_ba, part_addr, part_dqm} =
                  {cke, cs_n, ras_n, cas_n, we_n, ba, addr, dqm};
  assign #(T_OUT) part_dq = dq;

  // Read data path
  logic [31:0] out_data;
  logic [3:0]  out_enable = 4'b0000;
  logic [31:0] read_pipe [8];
  bit          read_pipe_valid [8];
  logic [3:0]  dqm_last = 4'b1111;
  int          out_token = 0;

  logic [3:0]  hold_on = 4'b0000;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign dq[8*lane +: 8] = out_enable[lane] ? out_data[8*lane +: 8] : hold_on[lane] ? 8'h00 : 8'bz;
  end

  initial
    for (int i = 0; i < 8; i++) read_pipe_valid[i] = 1'b0;

  task automatic drive_later(input logic [31:0] data, input logic [3:0] enable);
    fork
      begin
        #(T_AC + T_IN);
        out_data = data;
        out_enable = enable;
        out_token++;
      end
    join_none
  endtask

  task automatic release_later(input int token);
    fork
      begin
        #(T_OH + T_IN);
        if (out_token == token) out_enable = 4'b0000;
      end
    join_none
  endtask

  // The parts hold a lane from tLZ after the edge before a read word until
  // tHZ after the word's own edge, and drive zeros outside the word's valid
  // time from tAC to tOH. While they hold it, the lane must carry exactly
  // what they drive. Two drivers show as an unknown value under Icarus but
  // as their OR under Verilator, so a lane driven by the controller is seen
  // wherever it drives a one.
  int          held [4];
  int          hold_edits = 0;
  realtime     released_at [4];
  bit [3:0]    read_before_drive = 4'b0000;
  bit [3:0]    controller_on = 4'b0000;
  bit          word_ending = 1'b0;
  logic [3:0]  ending_lanes = 4'b0000;

  initial
    for (int lane = 0; lane < 4; lane++) begin
      held[lane] = 0;
      released_at[lane] = -1.0;
    end

  task automatic hold_later(input logic [3:0] lanes, input bit start);
    fork
      begin
        #((start ? T_LZ : T_HZ) + T_IN);
        for (int lane = 0; lane < 4; lane++)
          if (lanes[lane]) begin
            held[lane] += start ? 1 : -1;
            hold_on[lane] = held[lane] != 0;
            if (held[lane] == 0) begin
              released_at[lane] = $realtime;
              read_before_drive[lane] = 1'b1;
            end
          end
        hold_edits++;
      end
    join_none
  endtask

  // Checked a picosecond after each change, once the net has settled. The
  // closest hand-over is the time from the end of a hold to the first one
  // on that lane, so write words that are zero in a lane leave it unmeasured.
  task automatic check_lanes_later();
    fork
      begin
        logic [7:0] line;
        bit         driven;
        #0.001;
        for (int lane = 0; lane < 4; lane++) begin
          line = dq[8*lane +: 8];
          if (out_enable[lane] || hold_on[lane]) begin
            if (line !== (out_enable[lane] ? out_data[8*lane +: 8] : 8'h00)) begin
              contentions++;
              fail($sformatf("DQ lane %0d driven by the controller while the parts hold it for read data", lane));
            end
          end else begin
            driven = line !== 8'bz && line !== 8'h00;
            if (driven && !controller_on[lane] && read_before_drive[lane]) begin
              if (closest_handover < 0.0 || $realtime - released_at[lane] < closest_handover)
                closest_handover = $realtime - released_at[lane];
              read_before_drive[lane] = 1'b0;
            end
            controller_on[lane] = driven;
          end
        end
      end
    join_none
  endtask

  initial forever begin
    @(dq, hold_edits, out_enable);
    check_lanes_later();
  end

  // XOR reduction, because Icarus misreports $isunknown on some concatenations
  function automatic bit unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  // Command decoding
  logic [3:0] command;
  int         bank;
  int         column;
  int         base;
  logic [31:0] stored;

  always @(posedge part_clk) begin
    cycle++;
    if (first_edge < 0.0) first_edge = $realtime;
    command = {part_cs_n, part_ras_n, part_cas_n, part_we_n};

    // Read data for the next edge, DQM latency 2
    if (word_ending) hold_later(ending_lanes, 1'b0);
    word_ending = read_pipe_valid[cas_latency - 2];
    ending_lanes = ~dqm_last;
    if (word_ending) hold_later(ending_lanes, 1'b1);
    if (read_pipe_valid[cas_latency - 2]) drive_later(read_pipe[cas_latency - 2], ~dqm_last);
    else if (out_enable != 4'b0000) release_later(out_token);
    for (int i = 7; i > 0; i--) begin
      read_pipe[i] = read_pipe[i - 1];
      read_pipe_valid[i] = read_pipe_valid[i - 1];
    end
    read_pipe_valid[0] = 1'b0;
    dqm_last = part_dqm;

    if (part_cke !== 1'b1) begin
      if (part_cke !== 1'b0 && first_edge >= 0.0 && $realtime - first_edge > T_INIT) fail("CKE unknown");
    end else if (unknown(part_cs_n)) begin
      fail("CS_n unknown");
    end else if (part_cs_n == 1'b0 && command != 4'b0111) begin
      if (unknown({part_ras_n, part_cas_n, part_we_n, part_ba, part_addr})) fail("unknown command, bank or address");
      if (part_reset === 1'b1) fail($sformatf("command %04b while the controller is in reset", command));
      if ($realtime - first_edge < T_INIT) fail("command before the 100 us power-up wait");
      if (cycle - mode_cycle < T_MRD_CYCLES) fail("tMRD violated");
      bank = int'(part_ba);
      column = int'(part_addr[9:0]);

      case (command)
        // Activate
        4'b0011: begin
          if (!initialised()) fail("ACTIVE before initialisation");
          if (bank_open[bank]) fail($sformatf("ACTIVE to open bank %0d", bank));
          check_since("tRP", precharged_at[bank], T_RP);
          check_since("tRC", activated_at[bank], T_RC);
          check_since("tRRD", last_activate, T_RRD);
          check_since("tRFC", last_refresh, T_RFC);
          refresh_row(bank * ROWS + int'(part_addr), "activate");
          bank_open[bank] = 1'b1;
          open_row[bank] = int'(part_addr);
          activated_at[bank] = $realtime;
          last_activate = $realtime;
        end

        // Read and write, A10 is auto precharge
        4'b0101, 4'b0100: begin
          if (!bank_open[bank]) begin
            fail($sformatf("%s to closed bank %0d", command[0] ? "READ" : "WRITE", bank));
          end else begin
            check_since("tRCD", activated_at[bank], T_RCD);
            base = page(bank, open_row[bank]);
            if (command[0]) begin
              reads++;
              last_read_cycle = cycle;
              read_pipe[0] = pool[base + column];
              read_pipe_valid[0] = 1'b1;
            end else begin
              writes++;
              if (last_read_cycle > last_write_cycle) read_to_write(int'(cycle - last_read_cycle));
              last_write_cycle = cycle;
              holds_data[bank * ROWS + open_row[bank]] = 1'b1;
              stored = pool[base + column];
              for (int lane = 0; lane < 4; lane++)
                if (part_dqm[lane] == 1'b0) begin
                  if (unknown(part_dq[8*lane +: 8])) fail("unknown write data");
                  if (out_enable[lane]) fail("write data while the SDRAM drives DQ");
                  stored[8*lane +: 8] = part_dq[8*lane +: 8];
                end
              pool[base + column] = stored;
              written_at[bank] = $realtime;
            end
            if (part_addr[10]) begin
              if (command[0]) precharge(bank, ($realtime > activated_at[bank] + T_RAS) ? $realtime : activated_at[bank] + T_RAS);
              else precharge(bank, $realtime + T_WR);
            end
          end
        end

        // Precharge, A10 for all banks
        4'b0010: begin
          if (part_addr[10]) begin
            for (int b = 0; b < BANKS; b++) precharge(b, $realtime);
            precharged_all = 1'b1;
          end else begin
            precharge(bank, $realtime);
          end
        end

        // Auto refresh
        4'b0001: begin
          for (int b = 0; b < BANKS; b++) begin
            if (bank_open[b]) fail("AUTO REFRESH with a bank open");
            check_since("tRP before refresh", precharged_at[b], T_RP);
          end
          check_since("tRFC", last_refresh, T_RFC);
          for (int b = 0; b < BANKS; b++) refresh_row(b * ROWS + refresh_counter, "refresh");
          refresh_counter = (refresh_counter + 1) % ROWS;
          last_refresh = $realtime;
          refreshes++;
          if (precharged_all) init_refreshes++;
        end

        // Load mode register
        4'b0000: begin
          for (int b = 0; b < BANKS; b++) begin
            if (bank_open[b]) fail("LOAD MODE with a bank open");
            check_since("tRP before load mode", precharged_at[b], T_RP);
          end
          check_since("tRFC", last_refresh, T_RFC);
          if (part_ba != 2'b00 || part_addr[12:10] != 3'b000 || part_addr[8:7] != 2'b00 || part_addr[6:4] != 3'd3 || part_addr[2:0] != 3'b000)
            fail($sformatf("mode register %04h, burst length 1 and CAS latency 3 expected", part_addr));
          mode_set = 1'b1;
          mode_cycle = cycle;
        end

        // Burst terminate does nothing at burst length 1
        4'b0110: ;

        default: fail($sformatf("command %04b", command));
      endcase
    end

    // Contention with a driving controller shows as an unknown value
    for (int lane = 0; lane < 4; lane++)
      if (out_enable[lane] && unknown(dq[8*lane +: 8])) fail("DQ contention");

    for (int b = 0; b < BANKS; b++)
      if (bank_open[b] && $realtime - activated_at[b] > T_RAS_MAX) begin
        fail($sformatf("bank %0d open longer than tRAS max", b));
        activated_at[b] = $realtime;
      end
  end

  final
    $display("sdram %s: %0d READ to WRITE turns, %0d within %0d cycles, the closest %0d cycles with write data %0.2f ns after the read data left DQ, %0d contentions",
             NAME, turns, close_turns, cas_latency + 2, fewest_turn_cycles, closest_handover, contentions);

endmodule
