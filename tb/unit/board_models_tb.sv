// Self-test of the board models against small reference receivers and drivers
//
// +break=<name> plants one fault (crc, fcs, trcd, retention, golden), which
// must make the test fail.
`timescale 1ns/1ps
module board_models_tb;

  int    passed = 0;
  int    failed = 0;
  string broken = "";

  function automatic void check(input bit condition, input string name);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  // Link transmitter into a reference deserializer
  logic       link_clk;
  logic [1:0] link_data;

  link_transmitter u_link (.link_clk, .link_data);

  logic [15:0] lane_shift [2];
  int          idle_run = 0;
  int          bit_phase = -1;
  int          bit_count = 0;
  logic [15:0] lane_words_0 [$];
  logic [15:0] lane_words_1 [$];
  bit          aligned = 1'b0;

  // Each lane shifts on both clock edges, and the word phase is found from
  // eight idle words in a row on lane 0
  always @(link_clk) begin
    for (int lane = 0; lane < 2; lane++) lane_shift[lane] = {lane_shift[lane][14:0], link_data[lane]};
    bit_count++;
    if (!aligned) begin
      if (lane_shift[0] == tbd_pkg::LINK_IDLE) begin
        if (bit_phase < 0 || (bit_count - bit_phase) % 16 == 0) begin
          if (bit_phase < 0) bit_phase = bit_count;
          idle_run++;
          if (idle_run == 8) aligned = 1'b1;
        end
      end else if (bit_phase >= 0 && (bit_count - bit_phase) % 16 == 0) begin
        idle_run = 0;
        bit_phase = -1;
      end
    end else if ((bit_count - bit_phase) % 16 == 0) begin
      lane_words_0.push_back(lane_shift[0]);
      lane_words_1.push_back(lane_shift[1]);
    end
  end

  // Packets out of the word stream, as sequence number and CRC result
  int          packets_seen = 0;
  int          crc_good = 0;
  int          crc_bad = 0;
  logic [15:0] last_sequence;
  int          sample_errors = 0;

  logic [15:0] stream [$];

  task automatic parse_link();
    logic [31:0] crc;
    logic [15:0] high, low;
    int          count;
    stream.delete();
    while (lane_words_0.size() > 0) begin
      stream.push_back(lane_words_0.pop_front());
      stream.push_back(lane_words_1.pop_front());
    end
    for (int i = 0; i + 1 < stream.size(); i += 2) begin
      if (stream[i] == tbd_pkg::LINK_START && stream[i + 1] == tbd_pkg::LINK_START) begin
        count = stream[i + 3];
        if (i + 5 + count >= stream.size()) break;
        crc = 32'hFFFF_FFFF;
        for (int k = i + 2; k < i + 4 + count; k++) crc = u_link.crc_word(crc, stream[k]);
        high = stream[i + 4 + count];
        low = stream[i + 5 + count];
        if (crc == {high, low}) crc_good++;
        else crc_bad++;
        for (int k = 0; k < count; k++) if (stream[i + 4 + k] != 16'(k * 7 + packets_seen)) sample_errors++;
        last_sequence = stream[i + 2];
        packets_seen++;
        i += 4 + count;
      end
    end
  endtask

  task automatic send_sweep(input int tag, input bit crc_ok);
    u_link.begin_sweep(64);
    for (int k = 0; k < 64; k++) u_link.push_sample(16'(k * 7 + tag));
    u_link.end_sweep(crc_ok);
  endtask

  // Two PHY models back to back: a's host transmits into b's checker
  logic       a_rxc, a_rx_ctl, b_rxc, b_rx_ctl, a_txc, b_txc, a_tx_ctl, b_tx_ctl, mdc;
  logic [3:0] a_rxd, b_rxd, a_txd, b_txd;
  wire        a_mdio, b_mdio;
  logic       phy_reset_n;
  int         received_fd;

  rgmii_phy #(.NAME("a"), .ARP_DELAY_NS(1.0e9)) u_phy_a (
    .rxc(a_rxc), .rx_ctl(a_rx_ctl), .rxd(a_rxd), .txc(1'b0), .tx_ctl(1'b0), .txd(4'h0),
    .mdc, .mdio(a_mdio), .phy_reset_n, .phy_int_n(), .received_fd, .image_tx_reset(1'b0));

  // Model b takes model a's host frames, which are not replies of the image
  rgmii_phy #(
    .NAME("b"), .HOST_MAC(48'h02_00_00_00_00_0A), .HOST_IP({8'd192, 8'd168, 8'd1, 8'd10}),
    .IMAGE_MAC(48'h02_00_00_00_01_0A), .IMAGE_IP({8'd192, 8'd168, 8'd1, 8'd100}),
    .TX_SAMPLE_NS(0.0), .ARP_DELAY_NS(1.0e9), .CHECK_REPLY_ADDRESS(1'b0)
  ) u_phy_b (
    .rxc(b_rxc), .rx_ctl(b_rx_ctl), .rxd(b_rxd), .txc(a_rxc), .tx_ctl(a_rx_ctl), .txd(a_rxd),
    .mdc, .mdio(b_mdio), .phy_reset_n, .phy_int_n(), .received_fd, .image_tx_reset(1'b0));

  assign mdc = 1'b0;

  // SDRAM driven by a directed controller
  logic        s_clk = 1'b0, s_cke = 1'b1, s_cs_n = 1'b1, s_ras_n = 1'b1, s_cas_n = 1'b1, s_we_n = 1'b1;
  logic [1:0]  s_ba = '0;
  logic [12:0] s_addr = '0;
  logic [3:0]  s_dqm = '0;
  logic [31:0] s_dq_out = '0;
  logic        s_dq_drive = 1'b0;
  wire  [31:0] s_dq;

  assign s_dq = s_dq_drive ? s_dq_out : 'z;

  sdram_bus #(.NAME("t"), .T_INIT(1000.0), .RETENTION_NS(30000.0)) u_sdram (
    .clk(s_clk), .cke(s_cke), .cs_n(s_cs_n), .ras_n(s_ras_n), .cas_n(s_cas_n), .we_n(s_we_n),
    .ba(s_ba), .addr(s_addr), .dqm(s_dqm), .dq(s_dq), .controller_reset(1'b0));

  always #5 s_clk = ~s_clk;

  // Each command occupies one cycle from the negative edge before it
  task automatic sdram_command(input logic [3:0] command, input logic [1:0] bank, input logic [12:0] address);
    @(negedge s_clk);
    {s_cs_n, s_ras_n, s_cas_n, s_we_n} = command;
    s_ba = bank;
    s_addr = address;
  endtask

  task automatic sdram_idle(input int cycles);
    @(negedge s_clk);
    {s_cs_n, s_ras_n, s_cas_n, s_we_n} = 4'b0111;
    s_dq_drive = 1'b0;
    repeat (cycles - 1) @(negedge s_clk);
  endtask

  task automatic sdram_write(input logic [1:0] bank, input logic [9:0] column, input logic [31:0] data);
    @(negedge s_clk);
    {s_cs_n, s_ras_n, s_cas_n, s_we_n} = 4'b0100;
    s_ba = bank;
    s_addr = {3'b000, column};
    s_dq_out = data;
    s_dq_drive = 1'b1;
  endtask

  // Read data is taken at the third rising edge after the command edge
  task automatic sdram_read(input logic [1:0] bank, input logic [9:0] column, output logic [31:0] data);
    @(negedge s_clk);
    {s_cs_n, s_ras_n, s_cas_n, s_we_n} = 4'b0101;
    s_ba = bank;
    s_addr = {3'b000, column};
    s_dq_drive = 1'b0;
    @(negedge s_clk);
    {s_cs_n, s_ras_n, s_cas_n, s_we_n} = 4'b0111;
    @(posedge s_clk);
    @(posedge s_clk);
    @(posedge s_clk);
    data = s_dq;
  endtask

  // Flash over plain SPI
  logic      f_sck = 1'b0, f_cs_n = 1'b1, f_si = 1'b0;
  wire [3:0] f_dq;

  assign f_dq[0] = f_si;
  assign f_dq[3:2] = 2'b11;

  spi_flash #(.PROGRAM_NS(1000.0), .ERASE_NS(2000.0)) u_flash (.sck(f_sck), .cs_n(f_cs_n), .dq(f_dq));

  task automatic spi_byte(input logic [7:0] out, output logic [7:0] in);
    for (int i = 7; i >= 0; i--) begin
      f_si = out[i];
      #10 f_sck = 1'b1;
      in[i] = f_dq[1];
      #10 f_sck = 1'b0;
    end
  endtask

  logic [7:0] spi_bytes [$];

  task automatic spi_command(output logic [7:0] last);
    f_cs_n = 1'b0;
    #10;
    foreach (spi_bytes[i]) spi_byte(spi_bytes[i], last);
    #10 f_cs_n = 1'b1;
    #50;
  endtask

  // Sequence
  int          parts_done = 0;
  logic [31:0] data;
  logic [7:0]  answer;
  string       line;
  int          lines;

  // Link with a bad CRC, drift, and a stop with a phase step
  task automatic link_part();
    #2000;
    send_sweep(0, 1'b1);
    #2000;
    u_link.set_ppm(200.0);
    send_sweep(1, broken != "crc");
    #2000;
    u_link.stop();
    #500;
    aligned = 1'b0;
    idle_run = 0;
    bit_phase = -1;
    parse_link();
    u_link.start(0.7);
    #1000;
    send_sweep(2, 1'b1);
    #2000;
    parse_link();
    check(packets_seen == 3, $sformatf("link packets %0d of 3", packets_seen));
    check(crc_good == 3 && crc_bad == 0, $sformatf("link CRC good %0d bad %0d", crc_good, crc_bad));
    check(sample_errors == 0, "link samples");
    check(last_sequence == 16'd2, "link sequence numbers");
    parts_done++;
  endtask

  // Ethernet frames checked by the other model
  task automatic ethernet_part();
    #4000;
    for (int frame = 0; frame < 3; frame++) begin
      u_phy_a.stage_clear();
      for (int i = 0; i < 10 + 40 * frame; i++) u_phy_a.stage_byte(8'(i + frame));
      u_phy_a.send_udp(16'd7000, 16'd7001);
    end
    u_phy_a.set_rx_ppm(-150.0);
    u_phy_a.stage_clear();
    u_phy_a.stage_byte(8'hAB);
    u_phy_a.send_udp(16'd7000, 16'd7002);
    if (broken == "fcs") begin
      #1;
      u_phy_a.corrupt_next_byte = 1'b1;
    end
    #10000;
    parts_done++;
  endtask

  // SDRAM
  task automatic sdram_part();
    sdram_idle(120);
    sdram_command(4'b0010, 2'd0, 13'h0400);
    sdram_idle(2);
    sdram_command(4'b0001, 2'd0, 13'h0000);
    sdram_idle(7);
    sdram_command(4'b0001, 2'd0, 13'h0000);
    sdram_idle(7);
    sdram_command(4'b0000, 2'd0, 13'h0030);
    sdram_idle(2);
    sdram_command(4'b0011, 2'd1, 13'd100);
    if (broken != "trcd") sdram_idle(1);
    sdram_write(2'd1, 10'd7, 32'h1234_5678);
    sdram_read(2'd1, 10'd7, data);
    check(data === 32'h1234_5678, $sformatf("SDRAM read back %08h", data));
    sdram_idle(4);
    sdram_command(4'b0010, 2'd1, 13'h0000);
    sdram_idle(3);

    // Row 100 is now left without refresh past the shortened retention
    u_sdram.corrupt_on_retention = (broken != "retention");
    #40000;
    sdram_command(4'b0011, 2'd1, 13'd100);
    sdram_idle(2);
    sdram_read(2'd1, 10'd7, data);
    check(u_sdram.retention_violations == 1, "SDRAM retention violation seen");
    check(data === ~32'h1234_5678, $sformatf("SDRAM row corrupted after retention, read %08h", data));
    sdram_idle(4);
    sdram_command(4'b0010, 2'd1, 13'h0000);
    sdram_idle(1);
    check(u_sdram.errors == 0, $sformatf("SDRAM timing errors %0d", u_sdram.errors));
    parts_done++;
  endtask

  // Flash
  task automatic flash_part();
    #1000;
    spi_bytes = '{8'h06};
    spi_command(answer);
    if (broken == "golden") spi_bytes = '{8'h02, 8'h00, 8'h01, 8'h00, 8'hA5, 8'h5A};
    else spi_bytes = '{8'h02, 8'h80, 8'h01, 8'h00, 8'hA5, 8'h5A};
    spi_command(answer);
    #1500;
    spi_bytes = '{8'h05, 8'h00};
    spi_command(answer);
    check(answer[0] == 1'b0, "flash ready after program");
    spi_bytes = '{8'h03, 8'h80, 8'h01, 8'h00, 8'h00, 8'h00};
    spi_command(answer);
    check(answer == 8'h5A, $sformatf("flash read back %02h", answer));
    spi_bytes = '{8'h02, 8'h80, 8'h02, 8'h00, 8'h00};
    spi_command(answer);
    check(u_flash.errors == 1, $sformatf("flash errors %0d, one program without write enable expected", u_flash.errors));
    parts_done++;
  endtask

  initial begin
    #1;
    link_part();
  end

  initial begin
    #1;
    ethernet_part();
  end

  initial begin
    #1;
    sdram_part();
  end

  initial begin
    #1;
    flash_part();
  end

  initial begin
    void'($value$plusargs("break=%s", broken));
    received_fd = $fopen("board_models_received.txt", "w");
    phy_reset_n = 1'b0;
    #100 phy_reset_n = 1'b1;

    wait (parts_done == 4);

    // Frames seen by the b model
    $fclose(received_fd);
    received_fd = $fopen("board_models_received.txt", "r");
    lines = 0;
    while ($fgets(line, received_fd) > 0) lines++;
    $fclose(received_fd);
    check(lines == 4, $sformatf("frames recorded %0d", lines));
    check(u_phy_b.errors == 0, $sformatf("frame check errors %0d", u_phy_b.errors));
    check(u_phy_a.errors == 0, "host model errors");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "board model self-test failed");
    $finish;
  end

endmodule
