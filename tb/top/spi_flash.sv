// 16 MiB SPI boot flash, single-bit commands, SPI mode 0
`timescale 1ns/1ps
module spi_flash #(
  parameter real PROGRAM_NS = 700000.0,
  parameter real ERASE_NS = 150.0e6,
  parameter logic [23:0] GOLDEN_END = 24'h800000
) (
  input  wire       sck,
  input  logic      cs_n,
  inout  wire [3:0] dq
);

  localparam int SECTOR = 65536;

  int  errors = 0;
  int  programs = 0;
  int  erases = 0;

  function automatic void fail(input string message);
    errors++;
    $display("%0d ns flash: ERROR %s", $time, message);
  endfunction

  // Sparse storage per 64 KiB sector. A sector's entry is its place in the
  // pool plus one, so that the entries need no initial block, which a
  // testbench loading the flash at time 0 could race.
  int         sector_of [256];
  logic [7:0] pool [];
  int         sectors_used = 0;

  function automatic int location(input logic [23:0] address);
    int sector;
    sector = int'(address[23:16]);
    if (sector_of[sector] == 0) begin
      pool = new[pool.size() + SECTOR](pool);
      for (int i = 0; i < SECTOR; i++) pool[sectors_used * SECTOR + i] = 8'hFF;
      sectors_used++;
      sector_of[sector] = sectors_used;
    end
    return (sector_of[sector] - 1) * SECTOR + int'(address[15:0]);
  endfunction

  function automatic logic [7:0] peek(input logic [23:0] address);
    return (sector_of[address[23:16]] == 0) ? 8'hFF : pool[location(address)];
  endfunction

  function automatic void poke(input logic [23:0] address, input logic [7:0] value);
    pool[location(address)] = value;
  endfunction

  function automatic int hex_value(input byte character);
    if (character >= "0" && character <= "9") return character - "0";
    if (character >= "a" && character <= "f") return character - "a" + 10;
    if (character >= "A" && character <= "F") return character - "A" + 10;
    return -1;
  endfunction

  // Contents between configurations, one "<address> <hex>" line per page that
  // is not erased
  task automatic load(input string file);
    int    fd;
    string line, text;
    int    address;
    int    high, low;
    fd = $fopen(file, "r");
    if (fd == 0) begin
      fail({"cannot read ", file});
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%h %s", address, text) != 2 || text.len() != 512 || address[7:0] != 8'h00
          || address >= 32'h0100_0000) begin
        fail({"bad flash line: ", line});
      end else begin
        for (int i = 0; i < 256; i++) begin
          high = hex_value(text[2 * i]);
          low = hex_value(text[2 * i + 1]);
          if (high < 0 || low < 0) fail({"bad flash line: ", line});
          poke(24'(address + i), 8'(16 * high + low));
        end
      end
    end
    $fclose(fd);
  endtask

  task automatic dump(input string file);
    int    fd;
    string text;
    bit    blank;
    fd = $fopen(file, "w");
    if (fd == 0) begin
      fail({"cannot write ", file});
      return;
    end
    for (int sector = 0; sector < 256; sector++)
      if (sector_of[sector] != 0)
        for (int page = 0; page < 256; page++) begin
          blank = 1'b1;
          text = "";
          for (int i = 0; i < 256; i++) begin
            if (peek({8'(sector), 8'(page), 8'(i)}) != 8'hFF) blank = 1'b0;
            text = {text, $sformatf("%02x", peek({8'(sector), 8'(page), 8'(i)}))};
          end
          if (!blank) $fdisplay(fd, "%06x %s", {8'(sector), 8'(page), 8'h00}, text);
        end
    $fclose(fd);
  endtask

  // Trial flag word at the flag sector, big-endian
  function automatic void set_trial_flag(input bit trial);
    logic [31:0] word;
    word = trial ? 32'h5452_4941 : 32'hFFFF_FFFF;
    for (int i = 0; i < 4; i++) poke(24'hFF0000 + 24'(i), word[31 - 8*i -: 8]);
  endfunction

  // Status
  bit  write_enable = 1'b0;
  bit  busy = 1'b0;
  real busy_until = 0.0;

  always @(posedge busy) begin
    #(busy_until - $realtime);
    busy = 1'b0;
  end

  // Serial interface
  logic [7:0]  shift_in;
  logic [7:0]  shift_out;
  logic [7:0]  opcode;
  logic [23:0] address;
  logic [23:0] command_address;
  logic [7:0]  page_buffer [256];
  bit          page_written [256];
  int          bit_count;
  int          byte_count;
  logic        so = 1'b0;
  logic        so_enable = 1'b0;

  assign dq[1] = so_enable ? so : 1'bz;

  always @(negedge cs_n) begin
    bit_count = 0;
    byte_count = 0;
    foreach (page_written[i]) page_written[i] = 1'b0;
  end

  always @(posedge cs_n) begin
    so_enable = 1'b0;
    if (byte_count > 0) finish_command();
  end

  always @(posedge sck) begin
    if (cs_n === 1'b0) begin
      shift_in = {shift_in[6:0], dq[0] === 1'b1};
      bit_count++;
      if (bit_count == 8) begin
        bit_count = 0;
        take_byte(shift_in);
        byte_count++;
      end
    end
  end

  always @(negedge sck) begin
    if (cs_n === 1'b0 && so_enable) begin
      so = shift_out[7];
      shift_out = {shift_out[6:0], 1'b0};
    end
  end

  // Each received byte; output bytes load shift_out for the next eight clocks
  task automatic take_byte(input logic [7:0] value);
    if (byte_count == 0) begin
      opcode = value;
      if (busy && value != 8'h05) fail($sformatf("command %02h while busy", value));
      case (value)
        8'h05: start_output({6'b0, write_enable, busy});
        8'h9F: start_output(8'h00);
        default: ;
      endcase
      return;
    end

    case (opcode)
      8'h05: start_output({6'b0, write_enable, busy});
      8'h03, 8'h02, 8'hD8, 8'h20: begin
        if (byte_count <= 3) begin
          address = {address[15:0], value};
          command_address = address;
          if (byte_count == 3 && opcode == 8'h03) start_output(peek(address));
        end else if (opcode == 8'h03) begin
          address = address + 24'd1;
          start_output(peek(address));
        end else if (opcode == 8'h02) begin
          page_buffer[address[7:0]] = value;
          page_written[address[7:0]] = 1'b1;
          address[7:0] = address[7:0] + 8'd1;
        end
      end
      default: ;
    endcase
  endtask

  task automatic start_output(input logic [7:0] value);
    shift_out = value;
    so_enable = 1'b1;
  endtask

  // Program and erase take effect when CS_n rises
  task automatic finish_command();
    case (opcode)
      8'h06: write_enable = 1'b1;
      8'h04: write_enable = 1'b0;
      8'h02: begin
        if (command_address < GOLDEN_END)
          fail($sformatf("page program at %06h inside the golden image", command_address));
        if (!write_enable) begin
          fail("page program without write enable");
        end else begin
          for (int i = 0; i < 256; i++)
            if (page_written[i])
              poke({command_address[23:8], 8'(i)}, peek({command_address[23:8], 8'(i)}) & page_buffer[i]);
          programs++;
          start_busy(PROGRAM_NS);
        end
      end
      8'hD8, 8'h20: begin
        if (command_address < GOLDEN_END) fail($sformatf("erase at %06h inside the golden image", command_address));
        if (!write_enable) begin
          fail("erase without write enable");
        end else begin
          if (opcode == 8'hD8) for (int i = 0; i < SECTOR; i++) poke({command_address[23:16], 16'(i)}, 8'hFF);
          else for (int i = 0; i < 4096; i++) poke({command_address[23:12], 12'(i)}, 8'hFF);
          erases++;
          start_busy(ERASE_NS);
        end
      end
      default: ;
    endcase
  endtask

  task automatic start_busy(input real duration);
    write_enable = 1'b0;
    busy_until = $realtime + duration;
    busy = 1'b1;
  endtask

endmodule
