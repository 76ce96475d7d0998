// Pin-level testbench of the integrator, driven by the model's scene files
`timescale 1ns/1ps

// A synthesized netlist keeps only the pins, so internal resets read as idle
`ifdef NETLIST
`define DUT(name) 1'b0
`else
`define DUT(name) dut.name
`endif

module tb_top #(
  parameter int AZ_BITS = 5,
  parameter int RANGE_BITS = 8,
  parameter int CONTROL_HZ = 50_000_000,
  parameter bit GOLDEN = 1'b1,
  parameter int BOOT_TIMEOUT_S = 120
);

  // Board wiring
  logic        clk25;
  logic        link_clk;
  logic [1:0]  link_data;
  logic        acp, arp;

  logic        eth_a_txc, eth_a_tx_ctl, eth_a_rxc, eth_a_rx_ctl, eth_a_mdc, eth_a_phy_reset_n, eth_a_phy_int_n;
  logic [3:0]  eth_a_txd, eth_a_rxd;
  wire         eth_a_mdio;
  logic        eth_b_txc, eth_b_tx_ctl, eth_b_rxc, eth_b_rx_ctl, eth_b_mdc, eth_b_phy_reset_n, eth_b_phy_int_n;
  logic [3:0]  eth_b_txd, eth_b_rxd;
  wire         eth_b_mdio;

  logic        sdram_a_clk, sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n;
  logic [1:0]  sdram_a_ba;
  logic [12:0] sdram_a_addr;
  logic [3:0]  sdram_a_dqm;
  wire  [31:0] sdram_a_dq;
  logic        sdram_b_clk, sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n;
  logic [1:0]  sdram_b_ba;
  logic [12:0] sdram_b_addr;
  logic [3:0]  sdram_b_dqm;
  wire  [31:0] sdram_b_dq;

  logic        flash_cs_n, programn_out;
  wire  [3:0]  flash_dq;
  wire         flash_clock;

  pullup (eth_a_mdio);
  pullup (eth_b_mdio);
  pullup (flash_dq[0]);
  pullup (flash_dq[1]);
  pullup (flash_dq[2]);
  pullup (flash_dq[3]);

  // The netlist was synthesized with the grid and CONTROL_HZ fixed
`ifdef NETLIST
  tbd_top dut (.*);
`else
  tbd_top #(
    .AZ_BITS(AZ_BITS), .RANGE_BITS(RANGE_BITS), .GOLDEN(GOLDEN), .CONTROL_HZ(CONTROL_HZ), .BOOT_TIMEOUT_S(BOOT_TIMEOUT_S)
  ) dut (.*);
`endif

  // Board oscillator, which a boot scene can stop to hold the PLLs unlocked
  bit board_clock = 1'b1;
  bit clock_stopped = 1'b0;

  initial begin
    clk25 = 1'b0;
    forever begin
      #20.0;
      if (board_clock) clk25 = ~clk25;
    end
  end

  // Board models
  int received_fd;

  link_transmitter u_link (.link_clk, .link_data);

  antenna_driver u_antenna (.acp, .arp);

  rgmii_phy #(
    .NAME("a"), .HOST_MAC(48'h02_00_00_00_01_0A), .HOST_IP({8'd192, 8'd168, 8'd1, 8'd100}),
    .IMAGE_MAC(48'h02_00_00_00_00_0A), .IMAGE_IP({8'd192, 8'd168, 8'd1, 8'd10})
  ) u_phy_a (
    .rxc(eth_a_rxc), .rx_ctl(eth_a_rx_ctl), .rxd(eth_a_rxd),
    .txc(eth_a_txc), .tx_ctl(eth_a_tx_ctl), .txd(eth_a_txd),
    .mdc(eth_a_mdc), .mdio(eth_a_mdio), .phy_reset_n(eth_a_phy_reset_n), .phy_int_n(eth_a_phy_int_n),
    .received_fd, .image_tx_reset(`DUT(reset_tx_a)));

  rgmii_phy #(
    .NAME("b"), .HOST_MAC(48'h02_00_00_00_01_0B), .HOST_IP({8'd192, 8'd168, 8'd2, 8'd100}),
    .IMAGE_MAC(48'h02_00_00_00_00_0B), .IMAGE_IP({8'd192, 8'd168, 8'd2, 8'd10})
  ) u_phy_b (
    .rxc(eth_b_rxc), .rx_ctl(eth_b_rx_ctl), .rxd(eth_b_rxd),
    .txc(eth_b_txc), .tx_ctl(eth_b_tx_ctl), .txd(eth_b_txd),
    .mdc(eth_b_mdc), .mdio(eth_b_mdio), .phy_reset_n(eth_b_phy_reset_n), .phy_int_n(eth_b_phy_int_n),
    .received_fd, .image_tx_reset(`DUT(reset_tx_b)));

  sdram_bus #(.NAME("a")) u_sdram_a (
    .clk(sdram_a_clk), .cke(sdram_a_cke), .cs_n(sdram_a_cs_n), .ras_n(sdram_a_ras_n), .cas_n(sdram_a_cas_n),
    .we_n(sdram_a_we_n), .ba(sdram_a_ba), .addr(sdram_a_addr), .dqm(sdram_a_dqm), .dq(sdram_a_dq),
    .controller_reset(`DUT(reset_sdram_a)));

  sdram_bus #(.NAME("b")) u_sdram_b (
    .clk(sdram_b_clk), .cke(sdram_b_cke), .cs_n(sdram_b_cs_n), .ras_n(sdram_b_ras_n), .cas_n(sdram_b_cas_n),
    .we_n(sdram_b_we_n), .ba(sdram_b_ba), .addr(sdram_b_addr), .dqm(sdram_b_dqm), .dq(sdram_b_dq),
    .controller_reset(`DUT(reset_sdram_b)));

  // Program and erase times are shortened so boot cases fit in a run
  spi_flash #(.PROGRAM_NS(20000.0), .ERASE_NS(200000.0)) u_flash (.sck(flash_clock), .cs_n(flash_cs_n), .dq(flash_dq));

  // Errors of the testbench itself
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 50) $display("%0d ns tb: ERROR %s", $time, message);
  endfunction

  // Port address registers seen in replies
  logic [15:0] mac_high [2] = '{16'h0200, 16'h0200};
  logic [31:0] mac_low [2] = '{32'h0000_000A, 32'h0000_000B};

  function automatic void note_register(input logic [63:0] note);
    int          address;
    logic [31:0] value;
    int          port;
    address = int'(note[63:32]);
    value = note[31:0];
    port = (address - 'h030) / 16;
    if (address < 'h030 || port > 1) return;
    case ((address - 'h030) % 16)
      0: mac_high[port] = value[15:0];
      1: mac_low[port] = value;
      2: if (port == 0) u_phy_a.set_image_ip(value); else u_phy_b.set_image_ip(value);
      default: return;
    endcase
    if (port == 0) u_phy_a.set_image_mac({mac_high[0], mac_low[0]});
    else u_phy_b.set_image_mac({mac_high[1], mac_low[1]});
  endfunction

  // Replies are drained often enough that a frame sent after an address
  // change is checked against the new address
  always begin
    #100;
    while (u_phy_a.register_notes.size() > 0) note_register(u_phy_a.register_notes.pop_front());
    while (u_phy_b.register_notes.size() > 0) note_register(u_phy_b.register_notes.pop_front());
  end

  // Scene files
  string       case_dir;
  int          rotation_start = 0;
  longint      row_period_ns = 0;
  longint      overrun_visits [$];
  string       timeline [$];
  logic [15:0] samples [];
  int          sweep_start [$];
  int          sweep_length [$];
  longint      end_time = -1;

  function automatic int hex_digit(input byte character);
    if (character >= "0" && character <= "9") return character - "0";
    if (character >= "a" && character <= "f") return character - "a" + 10;
    if (character >= "A" && character <= "F") return character - "A" + 10;
    return -1;
  endfunction

  // Image addresses and ports come from the model, other parameters only
  // need to be known
  function automatic logic [47:0] parse_mac(input string text);
    logic [47:0] value;
    int          d;
    value = '0;
    if (text.len() != 12) fail({"bad MAC in config: ", text});
    for (int i = 0; i < text.len(); i++) begin
      d = hex_digit(text[i]);
      if (d < 0) fail({"bad MAC in config: ", text});
      value = {value[43:0], 4'(d)};
    end
    return value;
  endfunction

  function automatic logic [31:0] parse_ip(input string text);
    int a, b, c, d;
    if ($sscanf(text, "%d.%d.%d.%d", a, b, c, d) != 4) fail({"bad IP in config: ", text});
    return {8'(a), 8'(b), 8'(c), 8'(d)};
  endfunction

  int config_link_watchdog = -1;

  task automatic read_config();
    int    fd;
    string line, key, name, text;
    int    value;
    fd = $fopen({case_dir, "/config.txt"}, "r");
    if (fd == 0) begin
      fail("cannot open config.txt");
      return;
    end
    while ($fgets(line, fd) > 0) begin
      key = "";
      if ($sscanf(line, "%s", key) < 1 || key.len() == 0 || key[0] == "#") continue;
      if (key == "az_bits" || key == "range_bits") begin
        if ($sscanf(line, "%s %d", key, value) != 2) fail({"unparsed config line: ", line});
        else if (key == "az_bits" && value != AZ_BITS) fail($sformatf("config az_bits %0d, build %0d", value, AZ_BITS));
        else if (key == "range_bits" && value != RANGE_BITS)
          fail($sformatf("config range_bits %0d, build %0d", value, RANGE_BITS));
      end else if (key == "param" && $sscanf(line, "%s %s %s", key, name, text) == 3) begin
        // Icarus cannot compare strings in a case statement
        if (name == "mac_a") u_phy_a.set_image_mac(parse_mac(text));
        else if (name == "mac_b") u_phy_b.set_image_mac(parse_mac(text));
        else if (name == "ip_a") u_phy_a.set_image_ip(parse_ip(text));
        else if (name == "ip_b") u_phy_b.set_image_ip(parse_ip(text));
        else if (name == "command_port") begin
          if (text != "7000") fail({"command port ", text, " is not modelled"});
        end else if (name == "acp_high_ns") begin
          if (text != "1000") fail({"ACP high time ", text, " is not modelled"});
        end else if (name == "image") begin
          if (text != (GOLDEN ? "golden" : "update")) fail({"config image ", text, ", build ", GOLDEN ? "golden" : "update"});
        end else if (name == "boot_timeout_ns") begin
`ifndef NETLIST
          // The control domain's times scale with CONTROL_HZ
          if (text.atoi() != longint'(BOOT_TIMEOUT_S) * 20 * CONTROL_HZ)
            fail($sformatf("config boot timeout %s ns, build %0d ns", text, longint'(BOOT_TIMEOUT_S) * 20 * CONTROL_HZ));
`endif
        end else if (name == "row_period_ns") begin
          row_period_ns = text.atoi();
        end else if (name == "overrun") begin
          overrun_visits.push_back(text.atoi());
        end else if (name == "link_watchdog") begin
          config_link_watchdog = text.atoi();
        end else if (name == "rotation_start") begin
          rotation_start = text.atoi();
`ifdef NETLIST
          fail("a preset rotation count needs the RTL, the netlist has no path to load it");
`endif
        end else if (name != "acp_interval_ns" && name != "sweep_period_ns"
                 && name != "sweep_words" && name != "host_port" && name != "end_ns")
          fail({"unknown config parameter: ", line});
      end else begin
        fail({"unparsed config line: ", line});
      end
    end
    $fclose(fd);
  endtask

  task automatic read_sweeps();
    int    fd;
    string line;
    int    digits, value, count, total, d;
    fd = $fopen({case_dir, "/sweeps.hex"}, "r");
    if (fd == 0) begin
      fail("cannot open sweeps.hex");
      return;
    end
    total = 0;
    samples = new[65536];
    while ($fgets(line, fd) > 0) begin
      count = 0;
      digits = 0;
      value = 0;
      sweep_start.push_back(total);
      for (int i = 0; i <= line.len(); i++) begin
        d = (i < line.len()) ? hex_digit(line[i]) : -1;
        if (d >= 0) begin
          value = value * 16 + d;
          digits++;
        end else begin
          if (digits > 0) begin
            if (digits != 4) fail($sformatf("sweep %0d sample %0d has %0d digits", sweep_start.size() - 1, count, digits));
            if (total == samples.size()) samples = new[2 * samples.size()](samples);
            samples[total] = 16'(value);
            total++;
            count++;
          end
          if (i < line.len() && line[i] != " " && line[i] != "\n" && line[i] != "\r")
            fail($sformatf("sweep %0d has a stray character", sweep_start.size() - 1));
          digits = 0;
          value = 0;
        end
      end
      sweep_length.push_back(count);
    end
    $fclose(fd);
  endtask

  task automatic read_timeline();
    int     fd;
    string  line, event_name;
    longint time_ns, last_ns;
    fd = $fopen({case_dir, "/timeline.txt"}, "r");
    if (fd == 0) begin
      fail("cannot open timeline.txt");
      return;
    end
    last_ns = 0;
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%d %s", time_ns, event_name) != 2) begin
        if (line != "\n") fail({"unparsed timeline line: ", line});
        continue;
      end
      if (time_ns < last_ns) fail({"timeline not sorted at: ", line});
      last_ns = time_ns;
      if (event_name == "end") end_time = time_ns;
      timeline.push_back(line);
    end
    $fclose(fd);
    if (end_time < 0) fail("timeline has no end event");
  endtask

  // Preloaded start. The model writes its stores after some scans, and we
  // load them by backdoor: both SDRAM buses at time 0, antenna sync set to
  // the first edge of the run, locked, and the row tag table once the locked
  // state has reached the update domain and the last clear of the unlocked
  // antenna has swept the table, because those clears would wipe it. No row
  // is open before then. The binner started on an unlocked state at
  // power-up, so the locked state is an edge to it and the run's first row
  // can be good. The loaded rows never went through the SDRAM write path or
  // the tag writes.
  bit         preload_wanted = 1'b0;
  int         preload_rotation, preload_count, preload_period;
  logic [8:0] preload_tags [5][1 << AZ_BITS];  // planes 0 and 1, slots 0 to 2
  logic [1:0] preload_flags [1 << AZ_BITS];     // clutter valid, plane select
  bit         preload_tags_loaded = 1'b0;

  task automatic read_preload_tags();
    int         fd, row, select, clutter, rows;
    string      line, word;
    logic [8:0] plane_0, plane_1, slot_0, slot_1, slot_2;
    fd = $fopen({case_dir, "/preload_tags.txt"}, "r");
    if (fd == 0) begin
      fail("cannot open preload_tags.txt");
      return;
    end
    rows = 0;
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%s", word) != 1 || word != "tag") continue;
      if ($sscanf(line, "%s %d %h %h %h %h %h %d %d", word, row, plane_0, plane_1, slot_0, slot_1, slot_2,
                  select, clutter) != 9 || row < 0 || row >= (1 << AZ_BITS)) begin
        fail({"unparsed line in preload_tags.txt: ", line});
        continue;
      end
      preload_tags[0][row] = plane_0;
      preload_tags[1][row] = plane_1;
      preload_tags[2][row] = slot_0;
      preload_tags[3][row] = slot_1;
      preload_tags[4][row] = slot_2;
      preload_flags[row] = {1'(clutter), 1'(select)};
      rows++;
    end
    $fclose(fd);
    if (rows != (1 << AZ_BITS)) fail($sformatf("preload_tags.txt has %0d rows, %0d expected", rows, 1 << AZ_BITS));
  endtask

`ifdef NETLIST
  task automatic preload_start();
    fail("a preloaded start needs the RTL");
  endtask
`else
  localparam real PRELOAD_WAIT_NS = 400000.0;

  task automatic preload_start();
    wait (dut.reset_control === 1'b0);
    @(negedge dut.clk_control);
    dut.u_antenna.count <= preload_count;
    dut.u_antenna.rotation <= 16'(preload_rotation);
    dut.u_antenna.period <= preload_period;
    dut.u_antenna.run_length <= 4'd8;
    dut.u_antenna.have_last <= 1'b0;
    dut.u_antenna.locked <= 1'b1;
    $display("%0d ns tb: antenna sync set to rotation %0d count %0d, locked", $time, preload_rotation, preload_count);

    // An unlocked word ahead of the locked one reaches the sequencer's clear
    // two update cycles after the crossing, so we wait three before the sweep
    fork
      begin
        do @(negedge dut.clk_update);
        while (!(dut.antenna_update_valid && dut.antenna_update.locked));
        repeat (3) @(negedge dut.clk_update);
        while (dut.u_sequencer.sweep_active || dut.u_sequencer.clear_event) @(negedge dut.clk_update);
        for (int a = 0; a < (1 << AZ_BITS); a++) begin
          dut.u_sequencer.g_tag_block[0].u_block.memory[a] <= preload_tags[0][a];
          dut.u_sequencer.g_tag_block[1].u_block.memory[a] <= preload_tags[1][a];
          dut.u_sequencer.g_tag_block[2].u_block.memory[a] <= preload_tags[2][a];
          dut.u_sequencer.g_tag_block[3].u_block.memory[a] <= preload_tags[3][a];
          dut.u_sequencer.g_tag_block[4].u_block.memory[a] <= preload_tags[4][a];
          dut.u_sequencer.g_tag_block[5].u_block.memory[a] <= preload_flags[a][0];
          dut.u_sequencer.g_tag_block[6].u_block.memory[a] <= preload_flags[a][1];
          dut.u_sequencer.shadow[a] <= {9'(preload_flags[a][1]), 9'(preload_flags[a][0]), preload_tags[4][a],
                                        preload_tags[3][a], preload_tags[2][a], preload_tags[1][a], preload_tags[0][a]};
        end
        preload_tags_loaded = 1'b1;
        $display("%0d ns tb: row tags preloaded", $time);
      end
      begin
        #(PRELOAD_WAIT_NS);
        if (!preload_tags_loaded) fail("the preloaded antenna state never reached the update domain");
      end
    join_any
  endtask

  // The loaded tags must not be cleared, and no row may use the table or
  // close before they are in
  always @(negedge dut.clk_update) begin
    if (preload_tags_loaded && dut.u_sequencer.clear_event) fail("a tag clear after the preload");
    if (preload_wanted && !preload_tags_loaded && dut.reset_update === 1'b0 && dut.u_sequencer.op != 3'd0)
      fail("the row tag table was used before the row tags were loaded");
    if (preload_wanted && !preload_tags_loaded && dut.row_closed && dut.u_binner.row_rotation == 16'(preload_rotation))
      fail("a row of the preloaded run closed before the row tags were loaded");
  end
`endif

  // Preloaded mask page. Its words are already in bus B through
  // preload_b.hex, so we set mask_control as after a load and a select that
  // took effect, on the same control edge as the antenna state. The first
  // row of the run then takes the setting with its rotation and azimuth, as
  // the model has it from power-up. MASK_STATUS keeps 0 rows written, as in
  // the model.
  bit                     mask_preload_wanted = 1'b0;
  tbd_pkg::mask_setting_t mask_preload_setting;
  int                     mask_preload_rows = 0;

`ifdef NETLIST
  task automatic mask_preload_start();
    fail("a preloaded mask needs the RTL");
  endtask
`else
  task automatic mask_preload_start();
    wait (dut.reset_control === 1'b0);
    @(negedge dut.clk_control);
    dut.u_mask.page_state <= (mask_preload_setting.page == 2'd1) ? {2'd0, 2'd2} : {2'd2, 2'd0};
    dut.u_mask.setting <= mask_preload_setting;
    dut.u_mask.waiting_valid <= 1'b0;
    dut.u_mask.held <= 2'd0;
    dut.u_mask.loss_count <= 2'd0;
    dut.u_mask.loss_seen <= 1'b0;
    $display("%0d ns tb: mask page %0d loaded and in use, land %0d blanking %0d", $time,
             mask_preload_setting.page - 1, mask_preload_setting.land, mask_preload_setting.blanking);
  endtask

  // Every row of the run, in its first rotation or the next, must close
  // with the preloaded setting
  always @(negedge dut.clk_update)
    if (mask_preload_wanted && dut.row_closed && 16'(dut.u_binner.row_rotation - 16'(preload_rotation)) <= 16'd1) begin
      mask_preload_rows++;
      if (dut.u_binner.row_mask != mask_preload_setting)
        fail($sformatf("row %0d of rotation %0d closed with mask setting %b, %b preloaded",
                       dut.u_binner.row_azimuth, dut.u_binner.row_rotation, dut.u_binner.row_mask,
                       mask_preload_setting));
    end
`endif

  // Timeline playback
  task automatic wait_until_ns(input longint time_ns);
    if (real'(time_ns) > $realtime) #(real'(time_ns) - $realtime);
  endtask

  // A clean link never relocks
  int  relocks = 0;
  bit  link_disturbed = 1'b0;
  bit  commands_reset = 1'b0;
`ifndef NETLIST
  always @(posedge dut.clk_control)
    if (dut.link_relock_pulse) relocks++;

  // Link bring-up, for the lock timing of the model
  always @(negedge dut.reset_link) $display("%0d ns tb: link reset released", $time);
  always @(posedge dut.u_link.eye_trained) $display("%0d ns tb: link eyes trained", $time);
  always @(posedge dut.link_locked) $display("%0d ns tb: link locked", $time);
`endif

  // Sequence number of the last scene command sent, which the testbench's
  // host commands follow
  logic [15:0] scene_sequence = 16'd0;
  bit          host_sending = 1'b0;
  bit          host_quiet = 1'b0;

  task automatic send_command(input string port, input string payload, input bit first = 1'b0);
    int    d0, d1, number;
    string field;
    if (payload.len() >= 20 && payload.substr(8, 9) == "02" && payload.substr(16, 23) == "00000003")
      commands_reset = 1'b1;
    if (!host_sending && payload.len() >= 8) begin
      if (host_quiet) fail("a scene command was sent while the host's own sequence number was in use");
      field = payload.substr(4, 7);
      number = field.atohex();
      scene_sequence = number[15:0];
    end
    if (payload.len() % 2 != 0) fail({"odd command length: ", payload});
    if (port == "a") u_phy_a.stage_clear(); else u_phy_b.stage_clear();
    for (int i = 0; i + 1 < payload.len(); i += 2) begin
      d0 = hex_digit(payload[i]);
      d1 = hex_digit(payload[i + 1]);
      if (d0 < 0 || d1 < 0) fail({"bad command payload: ", payload});
      if (port == "a") u_phy_a.stage_byte(8'(d0 * 16 + d1));
      else u_phy_b.stage_byte(8'(d0 * 16 + d1));
    end
    if (port == "a") u_phy_a.send_udp(16'd7000, 16'd7000, first);
    else u_phy_b.send_udp(16'd7000, 16'd7000, first);
  endtask

  task automatic play_event(input string line);
    longint time_ns;
    string  event_name, text, port;
    int     number, flag;
    real    value;
    void'($sscanf(line, "%d %s", time_ns, event_name));
    if (event_name == "sweep") begin
      if ($sscanf(line, "%d %s %d %d", time_ns, event_name, number, flag) != 4 || number >= sweep_start.size()) begin
        fail({"bad sweep event: ", line});
      end else begin
        u_link.begin_sweep(sweep_length[number]);
        for (int i = 0; i < sweep_length[number]; i++) u_link.push_sample(samples[sweep_start[number] + i]);
        if (flag == 0) link_disturbed = 1'b1;
        u_link.end_sweep(flag != 0);
      end
    end else if (event_name == "link_stop") begin
      link_disturbed = 1'b1;
      u_link.stop();
    end else if (event_name == "link_start") begin
      if ($sscanf(line, "%d %s %f", time_ns, event_name, value) != 3) fail({"bad link_start event: ", line});
      u_link.start(value / 1000.0);
    end else if (event_name == "link_ppm") begin
      if ($sscanf(line, "%d %s %f", time_ns, event_name, value) != 3) fail({"bad link_ppm event: ", line});
      u_link.set_ppm(value);
    end else if (event_name == "rx_ppm") begin
      if ($sscanf(line, "%d %s %s %f", time_ns, event_name, port, value) != 4) fail({"bad rx_ppm event: ", line});
      else if (port == "a") u_phy_a.set_rx_ppm(value);
      else if (port == "b") u_phy_b.set_rx_ppm(value);
      else fail({"bad rx_ppm port: ", line});
    end else if (event_name == "command") begin
      if ($sscanf(line, "%d %s %s %s", time_ns, event_name, port, text) != 4 || (port != "a" && port != "b"))
        fail({"bad command event: ", line});
      else send_command(port, text);
    end else if (event_name == "preload") begin
      if ($sscanf(line, "%d %s %d %d %d", time_ns, event_name, preload_rotation, preload_count, preload_period) != 5)
        fail({"bad preload event: ", line});
      else fork preload_start(); join_none
    end else if (event_name == "mask_preload") begin
      if ($sscanf(line, "%d %s %d %s", time_ns, event_name, number, text) != 4 || text.len() != 5
          || text.substr(0, 1) != "0x" || number < 0 || number > 1)
        fail({"bad mask_preload event: ", line});
      else begin
        text = text.substr(2, 4);
        flag = text.atohex();
        mask_preload_setting.page = 2'(flag);
        mask_preload_setting.land = flag[8];
        mask_preload_setting.blanking = flag[9];
        mask_preload_setting.switch_number = 1'b0;
        if (mask_preload_setting.page != 2'(number + 1)) fail({"mask_preload page and select disagree: ", line});
        mask_preload_wanted = 1'b1;
        fork mask_preload_start(); join_none
      end
    end else if (event_name == "phy_down") begin
      if ($sscanf(line, "%d %s %s %s", time_ns, event_name, port, text) != 4 || (port != "a" && port != "b")
          || (text != "status" && text != "clock"))
        fail({"bad phy_down event: ", line});
      else phy_events.push_back({port, text});
    end else if (event_name == "phy_up") begin
      if ($sscanf(line, "%d %s %s", time_ns, event_name, port) != 3 || (port != "a" && port != "b"))
        fail({"bad phy_up event: ", line});
      else phy_events.push_back({port, "up"});
    end else if (event_name == "clock_stop") begin
      board_clock = 1'b0;
      clock_stopped = 1'b1;
    end else if (event_name == "clock_start") begin
      board_clock = 1'b1;
    end else if (event_name != "acp" && event_name != "end") begin
      fail({"unknown timeline event: ", line});
    end
  endtask


  // PHY link faults. A port must send no packet from PHY_DOWN_GRACE_NS after
  // its link goes down until it comes back. The image sees a stopped RXC
  // within 4,096 control cycles, and in-band status 0 at once unless a good
  // frame arrived in the last 2^24 control cycles, which keeps the link up.
  localparam real PHY_DOWN_GRACE_NS = 200_000.0;
  localparam real GOOD_FRAME_NS = 20.0 * (1 << 24);

  int phy_down_count [2] = '{0, 0};
  bit phy_is_down [2] = '{1'b0, 1'b0};

  // Played from a process of their own, which keeps the main sequence small
  // enough for Verilator's fork handling
  string phy_events [$];

  initial
    forever begin
      string item;
      wait (phy_events.size() > 0);
      item = phy_events.pop_front();
      if (item.substr(1, item.len() - 1) == "up") phy_up(item[0] == "b");
      else phy_down(item[0] == "b", item.substr(1, item.len() - 1) == "clock");
    end

  task automatic phy_down(input int port, input bit clock);
    real from;
    int  frames, window;
    frames = port ? u_phy_b.frames_sent : u_phy_a.frames_sent;
    from = $realtime + PHY_DOWN_GRACE_NS + ((!clock && frames > 0) ? GOOD_FRAME_NS : 0.0);
    if (phy_is_down[port]) fail("phy_down on a port already down");
    phy_is_down[port] = 1'b1;
    phy_down_count[port]++;
    window = phy_down_count[port];
    if (port == 0) begin
      if (clock) u_phy_a.rxc_stopped = 1'b1; else u_phy_a.inband_down = 1'b1;
    end else begin
      if (clock) u_phy_b.rxc_stopped = 1'b1; else u_phy_b.inband_down = 1'b1;
    end
    fork
      begin
        #(from - $realtime);
        if (phy_is_down[port] && phy_down_count[port] == window) begin
          if (port == 0) u_phy_a.packets_refused = 1'b1;
          else u_phy_b.packets_refused = 1'b1;
        end
      end
    join_none
  endtask

  task automatic phy_up(input int port);
    if (!phy_is_down[port]) fail("phy_up on a port that is up");
    phy_is_down[port] = 1'b0;
    if (port == 0) begin
      u_phy_a.rxc_stopped = 1'b0;
      u_phy_a.inband_down = 1'b0;
      u_phy_a.packets_refused = 1'b0;
    end else begin
      u_phy_b.rxc_stopped = 1'b0;
      u_phy_b.inband_down = 1'b0;
      u_phy_b.packets_refused = 1'b0;
    end
  endtask

  // ARP is raised ARP_GUARD_NS ahead of its ACP edge, so ACP runs apart
  task automatic play_antenna();
    longint time_ns;
    string  event_name;
    int     level;
    foreach (timeline[i]) begin
      void'($sscanf(timeline[i], "%d %s", time_ns, event_name));
      if (event_name == "acp") begin
        if ($sscanf(timeline[i], "%d %s %d", time_ns, event_name, level) != 3) fail({"bad acp event: ", timeline[i]});
        wait_until_ns(time_ns - 500);
        fork
          automatic int arp_level = level;
          u_antenna.pulse(arp_level != 0);
        join_none
      end
    end
  endtask

  // XOR reduction, because Icarus misreports $isunknown on some concatenations
  function automatic bit unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  // Unknown values on outputs once every domain has left reset
  bit     outputs_checked = 1'b0;
  longint check_from_ns = 20000;

  initial begin
    void'($value$plusargs("check_from_ns=%d", check_from_ns));
`ifdef NETLIST
    #(real'(check_from_ns));
`else
    wait (dut.pll_locked === 1'b1 && dut.reset_control === 1'b0 && dut.reset_update === 1'b0
          && dut.reset_sdram_a === 1'b0 && dut.reset_sdram_b === 1'b0
          && dut.reset_tx_a === 1'b0 && dut.reset_tx_b === 1'b0);
`endif
    outputs_checked = 1'b1;
  end

  function automatic bit has_x(input logic [31:0] value);
    for (int i = 0; i < 32; i++) if (value[i] === 1'bx) return 1'b1;
    return 1'b0;
  endfunction

  always @(clk25) begin
    #1;
    if (outputs_checked) begin
      if (unknown({eth_a_txc, eth_a_tx_ctl, eth_a_txd, eth_a_mdc, eth_a_phy_reset_n,
                      eth_b_txc, eth_b_tx_ctl, eth_b_txd, eth_b_mdc, eth_b_phy_reset_n,
                      sdram_a_clk, sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n,
                      sdram_a_ba, sdram_a_addr, sdram_a_dqm,
                      sdram_b_clk, sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n,
                      sdram_b_ba, sdram_b_addr, sdram_b_dqm, flash_cs_n, programn_out}))
        fail("unknown value on an output pin");
      if (has_x(sdram_a_dq) || has_x(sdram_b_dq) || has_x({28'b0, flash_dq})
          || has_x({30'b0, eth_a_mdio, eth_b_mdio}))
        fail("unknown value on an inout pin");
    end
  end

`ifndef NETLIST
  // Probe in the first cycle after each reset of a command path
  bit released_once [3] = '{1'b0, 1'b0, 1'b0};

  always @(negedge dut.reset_rx_a) begin
    if (released_once[0]) u_phy_a.queue_probe();
    released_once[0] = 1'b1;
  end

  always @(negedge dut.reset_rx_b) begin
    if (released_once[1]) u_phy_b.queue_probe();
    released_once[1] = 1'b1;
  end

  // Backdoor load of the antenna's rotation count, so a scene can start just
  // short of the 16-bit wrap. It waits 100 ns after the control domain
  // leaves reset, clear of the reset's own write, and the first ACP edge
  // comes tens of microseconds later.
  always @(negedge dut.reset_control)
    if (rotation_start != 0) begin
      #100;
      dut.u_antenna.rotation = 16'(rotation_start);
    end

  always @(negedge dut.reset_control) begin
    if (released_once[2]) begin
      u_phy_a.queue_probe();
      u_phy_b.queue_probe();
    end
    released_once[2] = 1'b1;
  end

  // Lane busy time and row period in update cycles, for the rate runs
  int     lane_busy_fd = 0;
  string  lane_busy_file;
  longint busy_cycles = 0;
  longint period_cycles = 0;
  logic   busy_last = 1'b0;

  initial
    if ($value$plusargs("lane_busy=%s", lane_busy_file)) begin
      lane_busy_fd = $fopen(lane_busy_file, "w");
      if (lane_busy_fd == 0) fail({"cannot write ", lane_busy_file});
    end

  always @(posedge dut.clk_update)
    if (lane_busy_fd != 0) begin
      period_cycles++;
      if (dut.lanes_busy) busy_cycles++;
      if (busy_last && !dut.lanes_busy) begin
        $fdisplay(lane_busy_fd, "%0d busy %0d", $time, busy_cycles);
        $fflush(lane_busy_fd);
        busy_cycles = 0;
      end
      if (dut.row_closed) begin
        $fdisplay(lane_busy_fd, "%0d row %0d", $time, period_cycles);
        period_cycles = 0;
      end
      busy_last = dut.lanes_busy;
    end
`endif

  // Mask scenes turn these on in "# testbench:" lines. +first_cycle_commands
  // moves the command that follows an update or SDRAM B reset to the first
  // control cycle after the reset ends, and the one after a PLL lock loss to
  // the first RXC edge after the control reset. +binner_hold takes
  // <north>:<offset_ns>:<length_ns> items, separated by commas, and holds the
  // sweep stream into the binner around that north (0 is the first), so that
  // the last row of the rotation closes late. +sdram_b_reset_at_edge takes
  // <offset_ns>:<cycles> and moves the scene's SDRAM B reset to a row edge.
  // +mask_host takes <case>:<reset> items, separated by commas, and runs the
  // testbench host's stream, lost or race case after that SDRAM B reset of
  // the scene (0 is the first), or stream_control after that restart of the
  // board oscillator.
  bit first_cycle_commands = 1'b0;
  int host_cases_run = 0;
  int host_cases_wanted = 0;
  string eth_cases [$];
  int eth_cases_run = 0;

  initial first_cycle_commands = $test$plusargs("first_cycle_commands");

`ifdef NETLIST
  task automatic move_first_cycle_command(input int index);
  endtask

  function automatic bit first_cycle_moved_at(input int index);
    return 1'b0;
  endfunction

  task automatic mask_host_event(input int index);
  endtask

  initial begin
    if ($test$plusargs("first_cycle_commands")) fail("first-cycle commands need the RTL");
    if ($test$plusargs("binner_hold")) fail("the binner hold needs the RTL");
    if ($test$plusargs("sdram_b_reset_at_edge")) fail("the SDRAM B reset at a row edge needs the RTL");
    if ($test$plusargs("mask_host")) fail("the testbench's mask host needs the RTL");
    if ($test$plusargs("eth_host")) fail("the testbench's Ethernet host needs the RTL");
  end

  task automatic hold_reset_for_edge(input int index);
  endtask
`else
  bit first_cycle_moved [int];

  function automatic bit command_line(input string line, output string port, output string payload);
    longint time_ns;
    string  event_name;
    return $sscanf(line, "%d %s %s %s", time_ns, event_name, port, payload) == 4 && event_name == "command";
  endfunction

  // Reset bits 13:8 of a CONTROL write, zero for any other command
  function automatic logic [5:0] control_reset_bits(input string payload);
    logic [31:0] value;
    if (payload.len() < 32 || payload.substr(8, 9) != "02" || payload.substr(16, 23) != "00000003") return '0;
    value = payload.substr(24, 31).atohex();
    return value[13:8];
  endfunction

  function automatic bit first_cycle_moved_at(input int index);
    return first_cycle_moved.exists(index);
  endfunction

  task automatic hold_command(input int side);
    if (side == 0) force dut.command_valid[0] = 1'b0;
    else force dut.command_valid[1] = 1'b0;
  endtask

  // A released net keeps the forced value until its driver changes, so it is
  // first forced to the FIFO's own valid and released a control cycle later
  task automatic release_command(input int side);
    if (side == 0) force dut.command_valid[0] = dut.g_port[0].u_command_fifo.place_valid[0];
    else force dut.command_valid[1] = dut.g_port[1].u_command_fifo.place_valid[0];
    @(posedge dut.clk_control);
    #0.1;
    if (side == 0) release dut.command_valid[0];
    else release dut.command_valid[1];
  endtask

  // The command is sent right behind the reset request and waits in its
  // port's command FIFO
  task automatic hold_after_reset(input string port, input bit sdram_b, input string host_command = "");
    longint released_ns;
    int     side;
    string  domain;
    side = (port == "a") ? 0 : 1;
    domain = sdram_b ? "SDRAM B" : "update";

    // The request pulse comes while the register bus executes CONTROL, so
    // no command of the port is cut
    if (sdram_b) @(posedge dut.request_sdram_b);
    else @(posedge dut.request_update);
    hold_command(side);
    if (host_command.len() > 0) begin
      #1;
      host_send(port, host_command);
    end

    if (sdram_b) begin
      if (dut.reset_sdram_b !== 1'b1) @(posedge dut.reset_sdram_b);
      @(negedge dut.reset_sdram_b);
    end else begin
      if (dut.reset_update !== 1'b1) @(posedge dut.reset_update);
      @(negedge dut.reset_update);
    end
    released_ns = $time;
    release_command(side);

    // The register bus registers the arrival of a command before it takes it
    if (dut.u_registers.arrived[side] !== 1'b1)
      fail($sformatf("the command held on port %s did not arrive in the first control cycle after the %s reset",
                     port, domain));
    else
      $display("%0d ns tb: port %s command arrived in the first control cycle after the %s reset ended at %0d ns",
               $time, port, domain, released_ns);
  endtask

  // The control reset empties the command FIFOs, so the command waits at the PHY
  task automatic send_after_control_reset(input string port, input string payload);
    if (dut.reset_control !== 1'b1) @(posedge dut.reset_control);
    @(negedge dut.reset_control);
    // Queued after the reset probes, so it goes ahead of them
    #0.001;
    send_command(port, payload, 1'b1);
    $display("%0d ns tb: port %s command sent at the first RXC edge after the control reset", $time, port);
  endtask

  task automatic move_first_cycle_command(input int index);
    string      port, payload, next_port, next_payload, event_name;
    longint     time_ns;
    logic [5:0] bits;
    void'($sscanf(timeline[index], "%d %s", time_ns, event_name));

    if (event_name == "clock_start") begin
      for (int j = index + 1; j < timeline.size(); j++)
        if (command_line(timeline[j], next_port, next_payload)) begin
          first_cycle_moved[j] = 1'b1;
          fork
            send_after_control_reset(next_port, next_payload);
          join_none
          return;
        end
      return;
    end

    if (!command_line(timeline[index], port, payload)) return;
    bits = control_reset_bits(payload);
    if (!bits[0] && !bits[2]) return;
    fork
      hold_after_reset(port, bits[2]);
    join_none
    for (int j = index + 1; j < timeline.size(); j++)
      if (command_line(timeline[j], next_port, next_payload) && next_port == port) begin
        first_cycle_moved[j] = 1'b1;
        send_command(port, next_payload);
        return;
      end
  endtask

  // Binner hold. A hold must start after the first sample of the row's last
  // sweep, which tags the sweep, and end within the binner's close wait of
  // 8 NR update cycles after north, or the sweep is dropped.
  longint row_closed_ns = -1;

  always @(posedge dut.row_closed) row_closed_ns = $time;

  task automatic binner_hold(input longint north, input longint start_ns, input longint length_ns);
    wait_until_ns(start_ns);
    if (dut.u_binner.sweep_binning !== 1'b1) fail("the binner hold began outside a sweep");
    force dut.sweep_valid = 1'b0;
    force dut.sweep_ready = 1'b0;
    wait_until_ns(start_ns + length_ns);
    release dut.sweep_valid;
    release dut.sweep_ready;

    // The held row must close after the hold, which ends after north, so the
    // antenna state of the next rotation is in the update domain by then
    if (start_ns + length_ns <= north) begin
      fail("the binner hold ends before north");
      return;
    end
    if (row_closed_ns >= start_ns) begin
      fail("the row held in the binner closed during the hold");
      return;
    end
    @(posedge dut.row_closed);
    if (dut.row_azimuth != 11'((1 << AZ_BITS) - 1))
      fail($sformatf("the row held in the binner closed at %0d ns as row %0d", $time, dut.row_azimuth));
    else
      $display("%0d ns tb: row %0d of rotation %0d closed %0d ns after north, held in the binner from %0d ns",
               $time, dut.row_azimuth, dut.row_rotation, $time - north, start_ns);
  endtask

  initial begin
    string  text, item;
    longint north_ns [$];
    longint time_ns, offset_ns, length_ns;
    string  event_name;
    int     arp, north, start;
    if ($value$plusargs("binner_hold=%s", text)) begin
      wait (end_time >= 0);
      foreach (timeline[i])
        if ($sscanf(timeline[i], "%d %s %d", time_ns, event_name, arp) == 3 && event_name == "acp" && arp != 0)
          north_ns.push_back(time_ns);

      // Holds are given in time order, separated by commas
      start = 0;
      for (int i = 0; i <= text.len(); i++)
        if (i == text.len() || text[i] == ",") begin
          item = text.substr(start, i - 1);
          start = i + 1;
          if ($sscanf(item, "%d:%d:%d", north, offset_ns, length_ns) != 3 || north < 0 || north >= north_ns.size())
            fail({"bad +binner_hold item: ", item});
          else
            binner_hold(north_ns[north], north_ns[north] + offset_ns, length_ns);
        end
    end
  end

  // SDRAM B reset at a row edge. The CONTROL write that resets SDRAM B is
  // held in its port's command FIFO and let go offset_ns after the next ACP
  // edge that starts a row. The control domain must then count the loss
  // exactly the given number of control cycles after the antenna state of
  // that edge changed, while that state is still crossing to the update
  // domain, or the run fails. The offset absorbs the fixed time from the
  // FIFO to the loss count, and a change of that time fails the run instead
  // of moving the loss.
  longint edge_reset_offset_ns = 0;
  int     edge_reset_cycles = -1;
  bit     edge_reset_wanted = 1'b0;
  bit     edge_reset_done = 1'b0;

  initial begin
    string text;
    if ($value$plusargs("sdram_b_reset_at_edge=%s", text)) begin
      if ($sscanf(text, "%d:%d", edge_reset_offset_ns, edge_reset_cycles) != 2 || edge_reset_cycles < 0)
        fail({"bad +sdram_b_reset_at_edge: ", text});
      else edge_reset_wanted = 1'b1;
    end
  end

  // Time of the first ACP edge after time_ns that starts a row, from the
  // count that the antenna sync keeps
  function automatic longint next_row_edge_ns(input longint after_ns);
    longint time_ns;
    string  event_name;
    int     arp, count;
    count = 0;
    foreach (timeline[i])
      if ($sscanf(timeline[i], "%d %s %d", time_ns, event_name, arp) == 3 && event_name == "acp") begin
        count = (arp != 0) ? 0 : count + 1;
        if (time_ns > after_ns && count % 2 == 0) return time_ns;
      end
    return -1;
  endfunction

  task automatic hold_reset_for_edge(input int index);
    string      port, payload;
    logic [5:0] bits;
    int         side;
    longint     edge_ns, release_ns, edge_cycle, loss_cycle, cycle;
    logic [10:0] azimuth;
    logic [1:0]  loss_count;
    bit          in_flight;
    if (!edge_reset_wanted || !command_line(timeline[index], port, payload)) return;
    bits = control_reset_bits(payload);
    if (!bits[2]) return;
    if (edge_reset_done) begin
      fail("+sdram_b_reset_at_edge takes one SDRAM B reset, the scene has more");
      return;
    end
    edge_reset_done = 1'b1;
    edge_ns = next_row_edge_ns($time);
    release_ns = edge_ns + edge_reset_offset_ns;
    if (edge_ns < 0 || release_ns <= $time) begin
      fail("no row edge to hold the SDRAM B reset for");
      return;
    end
    side = (port == "a") ? 0 : 1;
    hold_command(side);

    fork
      begin
        wait_until_ns(release_ns);
        release_command(side);
      end
      begin
        // Control cycles from the edge's state change to the loss count
        wait_until_ns((release_ns < edge_ns - 100) ? release_ns : edge_ns - 100);
        azimuth = dut.antenna_control.azimuth;
        loss_count = dut.antenna_control.loss_count;
        edge_cycle = -1;
        loss_cycle = -1;
        in_flight = 1'b0;
        cycle = 0;
        while ((loss_cycle < 0 || edge_cycle < 0) && cycle < 100000) begin
          @(posedge dut.clk_control);
          #0.1;
          cycle++;
          if (edge_cycle < 0 && dut.antenna_control.azimuth != azimuth) edge_cycle = cycle;
          if (loss_cycle < 0 && dut.antenna_control.loss_count != loss_count) begin
            loss_cycle = cycle;
            in_flight = dut.antenna_sent_valid && dut.antenna_sent.azimuth == dut.antenna_control.azimuth
                        && dut.antenna_sent.loss_count != dut.antenna_control.loss_count && !dut.antenna_send_ready;
          end
        end
        if (edge_cycle < 0 || loss_cycle < 0)
          fail("the SDRAM B reset held for a row edge gave no loss count");
        else if (loss_cycle - edge_cycle != edge_reset_cycles)
          fail($sformatf("the loss was counted %0d control cycles after the row edge, %0d wanted",
                         loss_cycle - edge_cycle, edge_reset_cycles));
        else if (!in_flight)
          fail("the loss was counted after the row edge's antenna state had crossed");
        else
          $display("%0d ns tb: loss counted %0d control cycles after the row edge at %0d ns, with its antenna state crossing",
                   $time, edge_reset_cycles, edge_ns);
      end
    join_none
  endtask

  // Testbench host for mask cases that the scene format cannot give: a load
  // streamed from the first control cycle after an SDRAM B reset, a reply
  // lost on one port and a read-back whose words are free. The model knows
  // none of these commands. Each carries the resync flag and a sequence
  // number 1,000 behind the scene's, so it executes and the scene's next
  // command is still new, and its reply stays out of received.txt. Only the
  // duplicate read uses a number of its own, 16,384 ahead, and the scene
  // must send nothing until the host has set the number back.
  localparam longint HOST_REPLY_NS = 200_000;
  localparam longint HOST_SLOT_NS = 4_000;
  localparam int     STREAM_ROWS = 10;
  localparam int     MASK_STATUS_ADDRESS = 'h061;
  localparam int     MASK_COMMAND_ADDRESS = 'h062;
  localparam int     MASK_ROW_ADDRESS = 'h063;
  localparam int     MASK_DATA_ADDRESS = 'h064;
  localparam int     ROW_WORDS = (1 << RANGE_BITS) / 16;
  localparam int     PAGE_ROWS = 1 << AZ_BITS;

  typedef logic [31:0] words_t [16];

  string  mask_host_cases [int];
  string  mask_host_control_cases [int];
  string  host_pending [$];
  int     sdram_b_resets = 0;
  int     clock_starts = 0;

  function automatic string host_payload(input logic [15:0] number, input bit resync, input int opcode,
                                         input int count, input int address, input words_t data);
    string payload;
    payload = $sformatf("5443%04x%02x%02x%04x%08x", number, 8'(opcode), 8'(count), {15'd0, resync}, address);
    if (opcode == 2)
      for (int i = 0; i < count; i++) payload = {payload, $sformatf("%08x", data[i])};
    return payload;
  endfunction

  function automatic logic [31:0] reply_word(input string reply, input int index);
    string field;
    field = reply.substr(24 + 8 * index, 31 + 8 * index);
    return 32'(field.atohex());
  endfunction

  function automatic int reply_status(input string reply);
    string field;
    field = reply.substr(12, 15);
    return field.atohex();
  endfunction

  task automatic host_send(input string port, input string payload, input bit first = 1'b0);
    host_sending = 1'b1;
    send_command(port, payload, first);
    host_sending = 1'b0;
  endtask

  task automatic host_reply(input string port, output string reply);
    longint start;
    start = $time;
    reply = "";
    if (port == "a") begin
      while (u_phy_a.host_replies.size() == 0 && $time - start < HOST_REPLY_NS) #100;
      if (u_phy_a.host_replies.size() > 0) reply = u_phy_a.host_replies.pop_front();
    end else begin
      while (u_phy_b.host_replies.size() == 0 && $time - start < HOST_REPLY_NS) #100;
      if (u_phy_b.host_replies.size() > 0) reply = u_phy_b.host_replies.pop_front();
    end
    if (reply.len() < 24) fail($sformatf("host: no reply on port %s within %0d ns", port, HOST_REPLY_NS));
  endtask

  // One command sent and answered, the resync flag set
  task automatic host_exchange(input int opcode, input int address, input int count, input words_t data,
                               output words_t values);
    string reply;
    host_send("b", host_payload(scene_sequence - 16'd1000, 1'b1, opcode, count, address, data));
    host_reply("b", reply);
    values = '{default: 32'h0};
    if (reply.len() < 24) return;
    if (reply_status(reply) != 0) fail($sformatf("host: status %0d for opcode %0d at %03h", reply_status(reply), opcode,
                                                 address));
    else if (reply.len() >= 24 + 8 * count)
      for (int i = 0; i < count; i++) values[i] = reply_word(reply, i);
  endtask

  task automatic host_write(input int address, input logic [31:0] value);
    words_t data, values;
    data = '{default: 32'h0};
    data[0] = value;
    host_exchange(2, address, 1, data, values);
  endtask

  task automatic host_read(input int address, output logic [31:0] value);
    words_t data, values;
    data = '{default: 32'h0};
    host_exchange(1, address, 1, data, values);
    value = values[0];
  endtask

  // Polls a register until the bits under mask read as wanted
  task automatic host_wait(input int address, input logic [31:0] mask, input logic [31:0] wanted,
                           input longint limit_ns, input string what, output logic [31:0] value);
    longint start;
    start = $time;
    host_read(address, value);
    while ((value & mask) != wanted && $time - start < limit_ns) begin
      #1000;
      host_read(address, value);
    end
    if ((value & mask) != wanted) fail($sformatf("host: %s not seen within %0d ns, register %03h reads %08h", what,
                                                 limit_ns, address, value));
  endtask

  task automatic host_expect(input logic [31:0] value, input logic [31:0] mask, input logic [31:0] wanted,
                             input string what);
    if ((value & mask) != wanted)
      fail($sformatf("host: %s, MASK_STATUS %08h where bits %08h should be %08h", what, value, mask, wanted));
  endtask

  // Open of page 0 on port A, picked out by its sequence number. After an
  // SDRAM B reset it is held in the command FIFO through the reset, so that
  // it executes in the first control cycle after it, and port A is used
  // because the hold's force takes effect only on port A's valid in this
  // simulator. A control reset empties the FIFOs, so the open goes out at
  // the first RXC edge after it.
  task automatic host_open_after_reset(input bit control);
    string       payload, reply;
    logic [15:0] number;
    number = scene_sequence - 16'd1000;
    payload = host_payload(number, 1'b1, 2, 1, MASK_COMMAND_ADDRESS, '{default: 32'h1});
    u_phy_a.host_sequence = number;
    u_phy_a.host_one = 1'b1;
    if (!control) begin
      hold_after_reset("a", 1'b1, payload);
    end else begin
      if (dut.reset_control !== 1'b1) @(posedge dut.reset_control);
      @(negedge dut.reset_control);
      #0.001;
      host_send("a", payload, 1'b1);
      $display("%0d ns tb: host open sent at the first RXC edge after the control reset", $time);
    end
    host_reply("a", reply);
    u_phy_a.host_one = 1'b0;
    if (reply.len() >= 24 && reply_status(reply) != 0) fail("host: open after the reset not executed");
  endtask

  // Page words that the host loads, and the changed words of the read-back race
  function automatic words_t host_row(input int row, input bit changed);
    words_t words;
    words = '{default: 32'h0};
    for (int i = 0; i < ROW_WORDS; i++) words[i] = {8'(row), 8'(i), ~8'(row), ~8'(i)} ^ (changed ? 32'hFFFF_0000 : 32'h0);
    return words;
  endfunction

  // Sends a row's MASK_DATA write without waiting for the reply
  task automatic host_send_row(input int row, input bit changed);
    host_send("b", host_payload(scene_sequence - 16'd1000, 1'b1, 2, ROW_WORDS, MASK_DATA_ADDRESS,
                                host_row(row, changed)));
  endtask

  // Reads a row back through the buffer: read row, busy clear, then the words
  task automatic host_readback(input int row, output words_t words);
    logic [31:0] status;
    words_t      data;
    host_write(MASK_ROW_ADDRESS, row);
    host_write(MASK_COMMAND_ADDRESS, 4);
    host_wait(MASK_STATUS_ADDRESS, 32'h0000_1000, 32'h0, 300_000, "busy clear after a read row", status);
    host_expect(status, 32'h0008_0000, 32'h0, "read row refused");
    data = '{default: 32'h0};
    host_exchange(1, MASK_DATA_ADDRESS, ROW_WORDS, data, words);
  endtask

  function automatic int words_differ(input words_t got, input words_t wanted);
    int count;
    count = 0;
    for (int i = 0; i < ROW_WORDS; i++) if (got[i] !== wanted[i]) count++;
    return count;
  endfunction

  // Load opened in the first control cycle after an SDRAM B reset, or at the
  // first RXC edge after a control reset, and streamed at the register bus's
  // pace. Bus B takes no command until its initialisation ends, so eight
  // rows wait in the crossing (four commands in the command FIFO's memory
  // and four in its read-side places), the ninth in the buffer with busy
  // set, and the words of later rows are refused. After STATUS bit 4 the page is loaded
  // again in the host's own order.
  task automatic host_stream(input bit after_control);
    string       replies [$];
    string       reply;
    logic [31:0] status, value;
    words_t      none;
    none = '{default: 32'h0};

    host_open_after_reset(after_control);

    // Ten rows, a MASK_STATUS read behind each, then STATUS
    for (int row = 0; row < STREAM_ROWS; row++) begin
      host_send_row(row, 1'b0);
      #(HOST_SLOT_NS);
      host_send("b", host_payload(scene_sequence - 16'd1000, 1'b1, 1, 1, MASK_STATUS_ADDRESS, none));
      #(HOST_SLOT_NS);
    end
    host_send("b", host_payload(scene_sequence - 16'd1000, 1'b1, 1, 1, 'h002, none));
    for (int i = 0; i < 2 * STREAM_ROWS + 1; i++) begin
      host_reply("b", reply);
      replies.push_back(reply);
    end
    if (replies.size() == 2 * STREAM_ROWS + 1 && replies[2 * STREAM_ROWS].len() >= 32) begin
      for (int row = 0; row < STREAM_ROWS; row++) begin
        status = reply_word(replies[1 + 2 * row], 0);
        $display("%0d ns tb: host row %0d of the streamed load, MASK_STATUS %08h", $time, row, status);
        if (row < 8) host_expect(status, 32'hFFF3_0F00, {12'(row + 1), 20'h0_0100}, "row in the crossing");
        else if (row == 8) host_expect(status, 32'hFFF3_1F00, 32'h0080_1100, "ninth row waits with busy set");
        else host_expect(status, 32'hFFF3_1F00, 32'h0082_1100, "later row refused");
      end
      value = reply_word(replies[2 * STREAM_ROWS], 0);
      $display("%0d ns tb: host STATUS %08h after the streamed rows", $time, value);
      if (value[4]) fail("host: SDRAM B was ready before the last streamed row, so the case did not arise");
    end

    // The close is refused, and the host waits for SDRAM B
    host_write(MASK_COMMAND_ADDRESS, 3);
    host_read(MASK_STATUS_ADDRESS, status);
    host_expect(status, 32'h000A_0300, 32'h000A_0100, "close after the refused row");
    host_wait('h002, 32'h10, 32'h10, 400_000, "STATUS bit 4", value);
    host_wait(MASK_STATUS_ADDRESS, 32'h0000_1000, 32'h0, 100_000, "busy clear once SDRAM B is ready", status);

    host_load_page();
    $display("%0d ns tb: host load after the reset done", $time);
  endtask


  // The host's own order once STATUS bit 4 is set: open, every row at the
  // register bus's pace, wait for the writes, close, and read a row back
  task automatic host_load_page();
    string       reply;
    logic [31:0] status;
    words_t      words;
    int          wrong;
    host_write(MASK_COMMAND_ADDRESS, 1);
    host_read(MASK_STATUS_ADDRESS, status);
    host_expect(status, 32'hFFFF_0F00, 32'h0000_0100, "open once SDRAM B is ready");
    for (int row = 0; row < PAGE_ROWS; row++) begin
      host_send_row(row, 1'b0);
      #(HOST_SLOT_NS);
    end
    for (int row = 0; row < PAGE_ROWS; row++) begin
      host_reply("b", reply);
      if (reply.len() >= 24 && reply_status(reply) != 0) fail($sformatf("host: row %0d not executed", row));
    end
    host_wait(MASK_STATUS_ADDRESS, 32'h0000_3000, 32'h0, 100_000, "busy and bit 13 clear after the load", status);
    host_expect(status, 32'hFFF2_0F00, {12'(PAGE_ROWS), 20'h0_0100}, "whole page written");
    host_write(MASK_COMMAND_ADDRESS, 3);
    host_read(MASK_STATUS_ADDRESS, status);
    host_expect(status, 32'h000A_0F00, 32'h0000_0200, "close of the whole page");
    host_readback(7, words);
    wrong = words_differ(words, host_row(7, 1'b0));
    if (wrong != 0) fail($sformatf("host: %0d words of row 7 differ after the load", wrong));
  endtask

  // A MASK_DATA read sent on both ports under one number after a load that
  // waited for STATUS bit 4. Port A's reply is dropped, and the host asks for
  // the row again with command 4.
  task automatic host_lost();
    string       reply;
    logic [31:0] status, value;
    words_t      words, none;
    logic [15:0] duplicate_sequence;
    int          wrong;
    none = '{default: 32'h0};

    @(posedge dut.request_sdram_b);
    @(negedge dut.reset_sdram_b);
    host_wait('h002, 32'h10, 32'h10, 400_000, "STATUS bit 4", value);
    host_load_page();

    // Read on both ports under one number, port A's reply dropped
    host_write(MASK_ROW_ADDRESS, 20);
    host_write(MASK_COMMAND_ADDRESS, 4);
    host_wait(MASK_STATUS_ADDRESS, 32'h0000_1000, 32'h0, 300_000, "busy clear after a read row", status);
    host_quiet = 1'b1;
    duplicate_sequence = scene_sequence + 16'd16384;
    u_phy_a.host_sequence = duplicate_sequence;
    u_phy_a.host_one = 1'b1;
    host_send("a", host_payload(duplicate_sequence, 1'b0, 1, ROW_WORDS, MASK_DATA_ADDRESS, none));
    #1000;
    host_send("b", host_payload(duplicate_sequence, 1'b0, 1, ROW_WORDS, MASK_DATA_ADDRESS, none));
    host_reply("a", reply);
    if (reply.len() >= 24 && reply_status(reply) != 0) fail("host: port A's copy of the read was not executed");
    u_phy_a.host_one = 1'b0;
    host_reply("b", reply);
    if (reply.len() >= 24 + 8 * ROW_WORDS) begin
      if (reply_status(reply) != 1) fail($sformatf("host: port B's copy has status %0d", reply_status(reply)));
      words = host_row(20, 1'b0);
      for (int i = 0; i < ROW_WORDS; i++)
        if (reply_word(reply, i) != words[0])
          fail($sformatf("host: word %0d of port B's duplicate is %08h, the next word is %08h", i,
                         reply_word(reply, i), words[0]));
    end
    host_read('h002, value);
    host_quiet = 1'b0;
    host_write(MASK_COMMAND_ADDRESS, 4);
    host_wait(MASK_STATUS_ADDRESS, 32'h0000_1000, 32'h0, 300_000, "busy clear after the second read row", status);
    host_exchange(1, MASK_DATA_ADDRESS, ROW_WORDS, none, words);
    wrong = words_differ(words, host_row(20, 1'b0));
    if (wrong != 0) fail($sformatf("host: %0d words of row 20 differ when read again after the lost reply", wrong));
    $display("%0d ns tb: host read row 20 again after port A's reply was dropped", $time);
  endtask

  // Read-back right after a row write, while bus B is still initialising
  // after an SDRAM B reset, so the write and the read-back wait in the
  // crossing together and bus B may serve them in either order. Those words
  // are free and only counted. A second read-back once MASK_STATUS bit 13
  // is clear must return the new row. Page 0 row 0 holds the words of the
  // streamed load before.
  task automatic host_race();
    string       reply;
    logic [31:0] status, value;
    words_t      words, none, old_words, new_words;
    int          changed_words, kept_words;
    bit          pending;
    none = '{default: 32'h0};
    old_words = host_row(0, 1'b0);
    new_words = host_row(0, 1'b1);

    host_open_after_reset(1'b0);

    host_send_row(0, 1'b1);
    host_reply("b", reply);
    host_wait(MASK_STATUS_ADDRESS, 32'h0000_1000, 32'h0, 100_000, "busy clear after row 0", status);
    pending = status[13];
    host_read('h002, value);
    $display("%0d ns tb: host row 0 in the crossing, MASK_STATUS %08h, STATUS %08h", $time, status, value);

    // First read-back, its words free
    host_readback(0, words);
    changed_words = 0;
    kept_words = 0;
    for (int i = 0; i < ROW_WORDS; i++) begin
      if (words[i] == new_words[i]) changed_words++;
      else if (words[i] == old_words[i]) kept_words++;
    end
    $display("%0d ns tb: host read-back with bit 13 at %0d: %0d new words, %0d old, %0d neither (not compared)",
             $time, pending, changed_words, kept_words, ROW_WORDS - changed_words - kept_words);
    if (!pending) fail("host: the row write completed before the first read-back, so the case did not arise");

    // Second read-back once the write has completed
    host_wait(MASK_STATUS_ADDRESS, 32'h0000_2000, 32'h0, 300_000, "bit 13 clear", status);
    host_readback(0, words);
    if (words_differ(words, new_words) != 0)
      fail($sformatf("host: %0d words of row 0 differ in the read-back after bit 13 cleared",
                     words_differ(words, new_words)));
    $display("%0d ns tb: host read-back after bit 13 cleared matches row 0", $time);
  endtask

  task automatic mask_host_event(input int index);
    string      port, payload, event_name;
    longint     time_ns;
    logic [5:0] bits;
    void'($sscanf(timeline[index], "%d %s", time_ns, event_name));
    if (event_name == "clock_start") begin
      if (mask_host_control_cases.exists(clock_starts)) host_pending.push_back(mask_host_control_cases[clock_starts]);
      clock_starts++;
      return;
    end
    if (!command_line(timeline[index], port, payload)) return;
    bits = control_reset_bits(payload);
    if (!bits[2]) return;
    if (mask_host_cases.exists(sdram_b_resets)) host_pending.push_back(mask_host_cases[sdram_b_resets]);
    sdram_b_resets++;
  endtask

  // Cases run one at a time, each from the reset that starts it
  initial
    forever begin
      string name;
      wait (host_pending.size() > 0);
      name = host_pending.pop_front();
      if (name == "stream") host_stream(1'b0);
      else if (name == "stream_control") host_stream(1'b1);
      else if (name == "lost") host_lost();
      else host_race();
      host_cases_run++;
    end

  initial begin
    string text, item, name;
    int    start, reset;
    if ($value$plusargs("mask_host=%s", text)) begin
      start = 0;
      for (int i = 0; i <= text.len(); i++)
        if (i == text.len() || text[i] == ",") begin
          item = text.substr(start, i - 1);
          start = i + 1;
          name = "";
          for (int j = 0; j < item.len(); j++)
            if (item[j] == ":") begin
              name = item.substr(0, j - 1);
              item = item.substr(j + 1, item.len() - 1);
              break;
            end
          reset = item.atoi();
          if (name == "stream_control" && item.len() > 0 && !mask_host_control_cases.exists(reset)) begin
            mask_host_control_cases[reset] = name;
            host_cases_wanted++;
          end else if ((name != "stream" && name != "lost" && name != "race") || item.len() == 0
                       || mask_host_cases.exists(reset)) begin
            fail({"bad +mask_host item: ", text});
          end else begin
            mask_host_cases[reset] = name;
            host_cases_wanted++;
          end
        end

      // Port B belongs to the host, so the scene sends nothing on it
      u_phy_b.host_all = 1'b1;
    end
  end

  // Register bus time of each executed MASK_DATA write of 16 words, from
  // its first cycle in the receive state to its last reply byte, for the
  // page load time
  longint mask_write_cycles [$];
  longint bus_cycles = 0;
  bit     bus_receiving = 1'b0;

  always @(posedge dut.clk_control) begin
    if (!bus_receiving && (dut.command_ready != 2'b00)) begin
      bus_receiving = 1'b1;
      bus_cycles = 0;
    end
    if (bus_receiving) bus_cycles++;
    if (bus_receiving && (|(dut.reply_valid & dut.reply_ready & dut.reply_last))) begin
      bus_receiving = 1'b0;
      if (dut.u_registers.opcode == 8'd2 && dut.u_registers.first_address == 32'h064
          && dut.u_registers.word_count == 8'd16 && dut.u_registers.reply_status == 2'd0)
        mask_write_cycles.push_back(bus_cycles);
    end
  end

  final
    if (mask_write_cycles.size() > 0) begin
      int     fd;
      longint least, most, total;
      least = mask_write_cycles[0];
      most = least;
      total = 0;
      foreach (mask_write_cycles[i]) begin
        if (mask_write_cycles[i] < least) least = mask_write_cycles[i];
        if (mask_write_cycles[i] > most) most = mask_write_cycles[i];
        total += mask_write_cycles[i];
      end
      fd = $fopen({case_dir, "/mask_load_time.txt"}, "w");
      $fdisplay(fd, "mask_data_writes %0d", mask_write_cycles.size());
      $fdisplay(fd, "control_cycles_least %0d", least);
      $fdisplay(fd, "control_cycles_most %0d", most);
      $fdisplay(fd, "control_cycles_mean %.1f", real'(total) / mask_write_cycles.size());
      $fclose(fd);
      $display("tb: %0d MASK_DATA writes of 16 words, %0d to %0d control cycles of the register bus each",
               mask_write_cycles.size(), least, most);
    end
  // Ethernet host cases, named in +eth_host=<case>,... and run one after the
  // other from ETH_START_NS: ring and ring_mask (a burst of 200 commands),
  // arp (200 requests), preamble (RX_ER in each preamble byte) and ranges
  // (every read range up to 0x06F) on port B, and drops (transmit counts at
  // the end of a scene with a PHY link down). Counters of port B are read on
  // port A, so that the host's own reads do not move them. Host numbers
  // carry on from the scene's last command without the resync flag, so
  // every command is new and a replayed one is a duplicate, and the scene
  // must send nothing after ETH_START_NS.
  localparam longint ETH_START_NS = 500_000;
  localparam longint ETH_QUIET_NS = 200_000;
  localparam int     BURST_COMMANDS = 200;

  logic [15:0] eth_number;

  typedef struct {
    logic [15:0] number;
    int          status;
    int          count;
    logic [31:0] values [16];
  } eth_reply_t;

  function automatic logic [15:0] eth_next();
    eth_number = eth_number + 16'd1;
    return eth_number;
  endfunction

  function automatic eth_reply_t eth_parse(input string reply);
    eth_reply_t parsed;
    string      field;
    field = reply.substr(4, 7);
    parsed.number = 16'(field.atohex());
    parsed.status = reply_status(reply);
    field = reply.substr(10, 11);
    parsed.count = field.atohex();
    parsed.values = '{default: 32'h0};
    for (int i = 0; i < 16 && reply.len() >= 32 + 8 * i; i++) parsed.values[i] = reply_word(reply, i);
    return parsed;
  endfunction

  // Reads on port A, its reply picked out by number
  task automatic eth_read_a(input int address, input int count, output logic [31:0] values [16]);
    string       reply;
    logic [15:0] number;
    eth_reply_t  parsed;
    number = eth_next();
    u_phy_a.host_sequence = number;
    u_phy_a.host_one = 1'b1;
    host_send("a", host_payload(number, 1'b0, 1, count, address, '{default: 32'h0}));
    host_reply("a", reply);
    u_phy_a.host_one = 1'b0;
    values = '{default: 32'h0};
    if (reply.len() < 24) return;
    parsed = eth_parse(reply);
    if (parsed.number != number || parsed.status != 0 || reply.len() != 24 + 8 * count)
      fail($sformatf("host: read of %03h count %0d on port a answered with number %0d status %0d, %0d bytes", address,
                     count, parsed.number, parsed.status, reply.len() / 2));
    else values = parsed.values;
  endtask

  // Takes port B's replies until none has come for ETH_QUIET_NS
  task automatic eth_collect_b(inout string replies [$]);
    longint last;
    wait (u_phy_b.send_bytes.size() == 0);
    last = $time;
    while ($time - last < ETH_QUIET_NS) begin
      #100;
      while (u_phy_b.host_replies.size() > 0) begin
        replies.push_back(u_phy_b.host_replies.pop_front());
        last = $time;
      end
    end
  endtask

  // Port B's RX_PACKETS and RX_DROPPED
  task automatic eth_rx_counts_b(output longint packets, output longint dropped);
    logic [31:0] values [16];
    eth_read_a('h049, 2, values);
    packets = values[0];
    dropped = values[1];
  endtask

  task automatic eth_rx_account(input string what, input longint packets, input longint dropped, input int frames,
                                input int answered);
    $display("%0d ns tb: host %s, %0d frames, %0d answered, RX_PACKETS +%0d, RX_DROPPED +%0d", $time, what, frames,
             answered, packets, dropped);
    if (packets != answered || dropped != frames - answered)
      fail($sformatf("host %s: RX_PACKETS +%0d and RX_DROPPED +%0d for %0d frames of which %0d were answered", what,
                     packets, dropped, frames, answered));
  endtask

  // A burst of commands on port B at line rate with the 12-byte minimum
  // gap: reads of the 16 counters, or MASK_DATA writes of 16 words, whose
  // 88-byte entries do not divide the receive ring. Every reply must be the
  // first to its number, with status 0, and the counts must account for
  // every frame.
  task automatic eth_ring(input bit mask);
    string       replies [$];
    string       what;
    logic [15:0] first;
    longint      packets [2], dropped [2];
    int          answered, replayed, wrong;
    bit          seen [int];
    eth_reply_t  parsed;
    words_t      data;
    what = mask ? "MASK_DATA burst" : "counter burst";

    eth_rx_counts_b(packets[0], dropped[0]);
    first = eth_number + 16'd1;
    for (int n = 0; n < BURST_COMMANDS; n++) begin
      for (int i = 0; i < 16; i++) data[i] = {8'(n), 8'(i), 8'(n * 37 + i * 11), 8'(n ^ (i * 5))};
      if (mask) host_send("b", host_payload(eth_next(), 1'b0, 2, 16, MASK_DATA_ADDRESS, data));
      else host_send("b", host_payload(eth_next(), 1'b0, 1, 16, 'h020, data));
    end
    eth_collect_b(replies);

    answered = 0;
    replayed = 0;
    wrong = 0;
    foreach (replies[i]) begin
      parsed = eth_parse(replies[i]);
      if (16'(parsed.number - first) >= 16'(BURST_COMMANDS) || seen.exists(parsed.number)) begin
        replayed++;
        if (replayed <= 5)
          fail($sformatf("host %s: reply to number %0d (command %0d) with status %0d, answered before or never sent",
                         what, parsed.number, 16'(parsed.number - first) + 1, parsed.status));
        continue;
      end
      seen[parsed.number] = 1'b1;
      answered++;
      if (parsed.status != 0 || parsed.count != 16 || replies[i].len() != 24 + 8 * 16
          || replies[i].substr(8, 9) != (mask ? "82" : "81")
          || replies[i].substr(16, 23) != (mask ? "00000064" : "00000020")) begin
        wrong++;
        if (wrong <= 5) fail($sformatf("host %s: reply to command %0d is %s", what, 16'(parsed.number - first) + 1,
                                       replies[i].substr(0, 23)));
      end
    end
    if (replayed > 0) fail($sformatf("host %s: %0d replies replayed or out of the burst", what, replayed));

    eth_rx_counts_b(packets[1], dropped[1]);
    eth_rx_account(what, packets[1] - packets[0], dropped[1] - dropped[0], BURST_COMMANDS, answered);
    if (answered == BURST_COMMANDS) fail($sformatf("host %s: no frame found the ring full, so the case did not arise",
                                                   what));
  endtask

  // ARP requests for port B's own address, back to back
  task automatic eth_arp();
    longint packets [2], dropped [2];
    int     replies;
    eth_rx_counts_b(packets[0], dropped[0]);
    replies = u_phy_b.arp_replies;
    u_phy_b.arp_outstanding += BURST_COMMANDS;
    for (int n = 0; n < BURST_COMMANDS; n++) u_phy_b.send_arp_request(u_phy_b.image_ip);
    wait (u_phy_b.send_bytes.size() == 0);
    #(ETH_QUIET_NS);
    replies = u_phy_b.arp_replies - replies;
    u_phy_b.arp_outstanding = 0;
    eth_rx_counts_b(packets[1], dropped[1]);
    eth_rx_account("ARP burst", packets[1] - packets[0], dropped[1] - dropped[0], BURST_COMMANDS, replies);
  endtask

  // A read of ID with RX_ER in one byte of its preamble or in its SFD, for
  // each of the eight, and then a clean one
  task automatic eth_preamble();
    string      replies [$];
    longint     packets [2], dropped [2];
    eth_reply_t parsed;
    eth_rx_counts_b(packets[0], dropped[0]);
    for (int position = 0; position < 8; position++) begin
      u_phy_b.preamble_error = position;
      host_send("b", host_payload(eth_next(), 1'b0, 1, 1, 'h000, '{default: 32'h0}));
      wait (u_phy_b.send_bytes.size() == 0);
      if (u_phy_b.preamble_error != -1) fail("host: the PHY did not assert RX_ER in the preamble");
      #50_000;
      if (u_phy_b.host_replies.size() > 0) begin
        fail($sformatf("host: read of ID with RX_ER in preamble byte %0d was answered", position));
        u_phy_b.host_replies.delete();
      end
    end
    host_send("b", host_payload(eth_next(), 1'b0, 1, 1, 'h000, '{default: 32'h0}));
    eth_collect_b(replies);
    if (replies.size() != 1) fail($sformatf("host: %0d replies to the clean read of ID", replies.size()));
    else begin
      parsed = eth_parse(replies[0]);
      if (parsed.number != eth_number || parsed.status != 0 || parsed.values[0] != 32'h5442_4401)
        fail($sformatf("host: clean read of ID answered with %s", replies[0]));
    end
    eth_rx_counts_b(packets[1], dropped[1]);
    eth_rx_account("RX_ER in the preamble", packets[1] - packets[0], dropped[1] - dropped[0], 9, 1);
  endtask

  // Addresses of the register map, and the data ports that a command whose
  // first address they are accesses n times
  function automatic bit listed(input int address);
    return address <= 'h003 || (address >= 'h010 && address <= 'h016) || (address >= 'h020 && address <= 'h03C)
        || (address >= 'h040 && address <= 'h04C) || (address >= 'h050 && address <= 'h054)
        || (address >= 'h060 && address <= 'h064);
  endfunction

  function automatic bit data_port(input int address);
    return address == 'h052 || address == MASK_DATA_ADDRESS;
  endfunction

  function automatic int range_status(input int start, input int count);
    if (data_port(start)) return 0;
    for (int a = start; a < start + count; a++) if (!listed(a)) return 3;
    return 0;
  endfunction

  // Counters only go up, and these four registers may change between reads
  function automatic bit counting(input int address);
    return (address >= 'h020 && address <= 'h02F && address != 'h02C && address != 'h02D)
        || (address >= 'h037 && address <= 'h03A) || (address >= 'h047 && address <= 'h04A);
  endfunction

  function automatic bit changing(input int address);
    return address == 'h002 || address == 'h02C || address == 'h02D || address == 'h061;
  endfunction

  // Reset values of the register table that no scene command changes here
  function automatic bit table_value(input int address, output logic [31:0] value);
    int port;
    value = 32'h0;
    case (address)
      'h000: value = 32'h5442_4401;
      'h003: value = 32'h1;
      'h010: value = 224;
      'h011: value = 384;
      'h012: value = 2048;
      'h013: value = 3;
      'h014: value = 4500;
      'h015: value = 6;
      'h016: value = config_link_watchdog;
      'h060, 'h063: value = 0;
      default: begin
        if (address < 'h030 || address > 'h04C || (address & 'hF) > 'hB) return 1'b0;
        port = (address - 'h030) / 16;
        case (address & 'hF)
          0: value = 32'h0200;
          1: value = port ? 32'h0B : 32'h0A;
          2: value = {8'd192, 8'd168, 8'(port + 1), 8'd10};
          3: value = 32'hFFFF;
          4, 5: value = 32'hFFFF_FFFF;
          6: value = 7001;
          11: value = 0;
          default: return 1'b0;
        endcase
      end
    endcase
    return 1'b1;
  endfunction

  // Sends commands on port B back to back and returns their replies by number
  task automatic eth_batch_b(input int starts [$], input int counts [$], output eth_reply_t by_number [int]);
    string      replies [$];
    string      reply;
    eth_reply_t parsed;
    by_number.delete();
    foreach (starts[i]) host_send("b", host_payload(eth_next(), 1'b0, 1, counts[i], starts[i], '{default: 32'h0}));
    wait (u_phy_b.send_bytes.size() == 0);
    while (replies.size() < starts.size()) begin
      host_reply("b", reply);
      if (reply.len() < 24) break;
      replies.push_back(reply);
    end
    foreach (replies[i])
      if (replies[i].len() >= 24) begin
        parsed = eth_parse(replies[i]);
        if (by_number.exists(parsed.number)) fail($sformatf("host: two replies to number %0d", parsed.number));
        by_number[parsed.number] = parsed;
      end
  endtask

  // Snapshot of the registers that change, each by address
  task automatic eth_snapshot(output logic [31:0] values [int]);
    int         starts [$] = '{'h020, 'h037, 'h047, 'h002, 'h061};
    int         counts [$] = '{16, 4, 4, 1, 1};
    eth_reply_t by_number [int];
    logic [15:0] number;
    eth_batch_b(starts, counts, by_number);
    number = eth_number - 16'(starts.size());
    values.delete();
    foreach (starts[i]) begin
      number++;
      if (!by_number.exists(number) || by_number[number].status != 0) begin
        fail($sformatf("host: snapshot read of %03h count %0d not answered with status 0", starts[i], counts[i]));
        continue;
      end
      for (int k = 0; k < counts[i]; k++) values[starts[i] + k] = by_number[number].values[k];
    end
  endtask

  // Every read range from 0x000 to 0x06F, with every count of 1 to 16. The
  // status must follow the register map, a data port as first address is
  // always listed, and each value must be that of its own register: the
  // steady registers as first read alone and as the table gives them, the
  // counters between the snapshots around each start address, and STATUS,
  // LANE_BUSY, ROW_PERIOD and MASK_STATUS one of those two snapshots. Values
  // of the two data ports are not compared.
  task automatic eth_ranges();
    logic [31:0] steady [int];
    logic [31:0] earlier [int], later [int];
    logic [31:0] value, wanted;
    eth_reply_t  by_number [int];
    eth_reply_t  parsed;
    int          starts [$], counts [$];
    int          wrong_status, wrong_values, ranges;
    logic [15:0] number;

    // All of STATUS bits 6:0 set first
    do begin
      eth_snapshot(earlier);
      if (earlier['h002][6:0] != 7'h7F) #20_000;
    end while (earlier['h002][6:0] != 7'h7F && $time < end_time - 7_000_000);
    if (earlier['h002][6:0] != 7'h7F) fail($sformatf("host: STATUS %08h before the ranges", earlier['h002]));

    // Steady registers, each read alone
    for (int a = 0; a < 'h070; a++)
      if (listed(a) && !counting(a) && !changing(a) && !data_port(a)) begin
        starts.push_back(a);
        counts.push_back(1);
      end
    eth_batch_b(starts, counts, by_number);
    number = eth_number - 16'(starts.size());
    foreach (starts[i]) begin
      number++;
      if (!by_number.exists(number) || by_number[number].status != 0)
        fail($sformatf("host: read of %03h alone not answered with status 0", starts[i]));
      else begin
        steady[starts[i]] = by_number[number].values[0];
        if (table_value(starts[i], wanted) && steady[starts[i]] != wanted)
          fail($sformatf("host: register %03h reads %08h, the table gives %08h", starts[i], steady[starts[i]], wanted));
      end
    end

    wrong_status = 0;
    wrong_values = 0;
    ranges = 0;
    for (int start = 0; start < 'h070; start++) begin
      starts.delete();
      counts.delete();
      for (int count = 1; count <= 16; count++) begin
        starts.push_back(start);
        counts.push_back(count);
      end
      eth_batch_b(starts, counts, by_number);
      number = eth_number - 16'd16;
      eth_snapshot(later);
      for (int count = 1; count <= 16; count++) begin
        number++;
        ranges++;
        if (!by_number.exists(number)) begin
          fail($sformatf("host: no reply to the read of %03h count %0d", start, count));
          continue;
        end
        parsed = by_number[number];
        if (parsed.status != range_status(start, count) || parsed.count != count) begin
          wrong_status++;
          if (wrong_status <= 10 || (start == 'h02F && count == 2))
            fail($sformatf("host: read of %03h count %0d gave status %0d count %0d, the map gives status %0d", start,
                           count, parsed.status, parsed.count, range_status(start, count)));
          continue;
        end
        if (parsed.status != 0 || data_port(start)) continue;
        for (int k = 0; k < count; k++) begin
          int address;
          bit good;
          address = start + k;
          value = parsed.values[k];
          if (data_port(address)) good = 1'b1;
          else if (counting(address)) good = value >= earlier[address] && value <= later[address];
          else if (changing(address)) good = value == earlier[address] || value == later[address];
          else good = steady.exists(address) && value == steady[address];
          if (!good) begin
            wrong_values++;
            if (wrong_values <= 10)
              fail($sformatf("host: read of %03h count %0d gave %08h for %03h", start, count, value, address));
          end
        end
      end
      earlier = later;
    end
    $display("%0d ns tb: host read %0d ranges, %0d with the wrong status, %0d with a wrong value", $time, ranges,
             wrong_status, wrong_values);
    if (wrong_status > 0) fail($sformatf("host: %0d of %0d read ranges with the wrong status", wrong_status, ranges));
    if (wrong_values > 0) fail($sformatf("host: %0d wrong values in the read ranges", wrong_values));
  endtask

  // Transmit counts of both ports against the packets seen at the pins,
  // read in a gap between packets. Port B's dropped copies must be exactly
  // the packets that port A sent and port B did not. STATUS bit 6 is read
  // while each of port B's downs lasts.
  localparam longint DROPS_GAP_NS = 30_000;

  task automatic eth_drops();
    logic [31:0] values [16];
    logic [31:0] status;
    int          sent [2], dropped [2], tried;
    real         last;
    bit          settled;

    foreach (timeline[i]) begin
      longint time_ns;
      string  event_name, port;
      if ($sscanf(timeline[i], "%d %s %s", time_ns, event_name, port) != 3 || event_name != "phy_down" || port != "b")
        continue;
      wait_until_ns(time_ns + longint'(PHY_DOWN_GRACE_NS) + 100_000);
      if (phy_is_down[1]) begin
        eth_read_a('h002, 1, values);
        $display("%0d ns tb: host STATUS %08h with port b's PHY link down", $time, values[0]);
        if (values[0][6]) fail("host: STATUS bit 6 set while port b's PHY link is down");
      end
    end

    wait_until_ns(end_time - 800_000);
    settled = 1'b0;
    for (tried = 0; tried < 10 && !settled; tried++) begin
      do begin
        #1000;
        last = 0.0;
        if (u_phy_a.packet_starts.size() > 0) last = u_phy_a.packet_starts[$];
        if (u_phy_b.packet_starts.size() > 0 && u_phy_b.packet_starts[$] > last) last = u_phy_b.packet_starts[$];
      end while ($realtime - last < DROPS_GAP_NS || u_phy_a.in_frame || u_phy_b.in_frame);
      sent[0] = u_phy_a.packet_starts.size();
      sent[1] = u_phy_b.packet_starts.size();
      eth_read_a('h037, 2, values);
      dropped[0] = values[1];
      eth_read_a('h047, 2, values);
      dropped[1] = values[1];
      settled = sent[0] == u_phy_a.packet_starts.size() && sent[1] == u_phy_b.packet_starts.size();
    end
    if (!settled) begin
      fail("host: no gap between packets for the transmit counts");
      return;
    end
    $display("%0d ns tb: host packets sent a %0d b %0d, TX_DROPPED a %0d b %0d", $time, sent[0], sent[1], dropped[0],
             dropped[1]);
    if (dropped[0] != 0) fail($sformatf("host: port a dropped %0d packets", dropped[0]));
    if (sent[0] - sent[1] == 0) fail("host: port b sent every packet that port a sent while its link was down");
    if (dropped[1] != sent[0] - sent[1])
      fail($sformatf("host: port b's TX_DROPPED is %0d for %0d packets that port a sent and port b did not", dropped[1],
                     sent[0] - sent[1]));
  endtask

  initial begin
    string text, item;
    int    start;
    if ($value$plusargs("eth_host=%s", text)) begin
      start = 0;
      for (int i = 0; i <= text.len(); i++)
        if (i == text.len() || text[i] == ",") begin
          item = text.substr(start, i - 1);
          start = i + 1;
          if (item != "ring" && item != "ring_mask" && item != "arp" && item != "preamble" && item != "ranges"
              && item != "drops")
            fail({"bad +eth_host item: ", item});
          else eth_cases.push_back(item);
        end
      if (eth_cases.size() > 0 && eth_cases[0] != "drops") u_phy_b.host_all = 1'b1;
      wait (end_time >= 0);
      wait_until_ns(ETH_START_NS);
      host_quiet = 1'b1;
      eth_number = scene_sequence;
      foreach (eth_cases[i]) begin
        $display("%0d ns tb: Ethernet host case %s", $time, eth_cases[i]);
        if (eth_cases[i] == "ring") eth_ring(1'b0);
        else if (eth_cases[i] == "ring_mask") eth_ring(1'b1);
        else if (eth_cases[i] == "arp") eth_arp();
        else if (eth_cases[i] == "preamble") eth_preamble();
        else if (eth_cases[i] == "ranges") eth_ranges();
        else eth_drops();
        eth_cases_run++;
      end
    end
  end
`endif

  // Reconfiguration. PROGRAMN low loads the image at the next boot address,
  // which the golden bitstream sets to the update, and the update's to the
  // golden image. The update is stood in for by one page whose last four
  // bytes hold the video link's CRC-32 of the rest, and a page that fails it
  // makes the device fall back to the golden image.
  localparam real RECONFIGURE_NS = 1000.0;
  longint programn_time = -1;
  bit     programn_released = 1'b0;
  string  flash_file;

  always @(programn_out)
    if (programn_out === 1'b1) programn_released = 1'b1;
    else if (programn_out === 1'b0 && programn_released && programn_time < 0) programn_time = $time;

  function automatic bit update_loads();
    logic [31:0] crc;
    logic [31:0] stored;
    logic [7:0]  value;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < 252; i++) begin
      value = u_flash.peek(24'h800000 + 24'(i));
      for (int b = 7; b >= 0; b--) crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ value[b]) ? 32'h04C1_1DB7 : 32'h0);
    end
    for (int i = 0; i < 4; i++) stored = {stored[23:0], u_flash.peek(24'h8000FC + 24'(i))};
    return crc == stored;
  endfunction

  task automatic finish_configuration();
    int    fd;
    string next;
    if ($value$plusargs("flash_out=%s", flash_file)) u_flash.dump(flash_file);
    next = (programn_time >= 0 && GOLDEN && update_loads()) ? "update" : "golden";
    fd = $fopen({case_dir, "/boot_result.txt"}, "w");
    if (programn_time >= 0) $fdisplay(fd, "programn %0d", programn_time);
    else $fdisplay(fd, "programn none");
    $fdisplay(fd, "next %s", next);
    $fclose(fd);
    if (programn_time >= 0) $display("tb: PROGRAMN pulled at %0d ns, the %s image loads next", programn_time, next);
  endtask

  // Row packets. With +row_packets every row that the binner closes must give
  // exactly one video packet on each port and be counted once, which the
  // model comparison cannot see where it takes the image's own rows around
  // an update reset or a loss of lock. Rows closed from 400 us before an
  // update reset to its end may be lost, as may rows closed in the last two
  // row periods and 400 us of the run. A scene's declared overrun rows must
  // be exactly those that the sequencer drops.
  bit row_packets_wanted = 1'b0;

  initial row_packets_wanted = $test$plusargs("row_packets");

`ifdef NETLIST
  initial if (row_packets_wanted) fail("the row packet check needs the RTL");

  task automatic check_row_packets();
    if (overrun_visits.size() > 0) fail("declared overrun rows need the RTL");
  endtask
`else
  longint closed_ns [longint];
  longint reset_begin_ns [$];
  longint reset_end_ns [$];
  bit     counted [longint];
  longint last_closed_visit = -1;
  int     overruns_seen = 0;

  function automatic bit declared_overrun(input longint visit);
    foreach (overrun_visits[i]) if (overrun_visits[i] == visit) return 1'b1;
    return 1'b0;
  endfunction

  function automatic longint visit_of(input logic [15:0] rotation, input logic [10:0] azimuth);
    return longint'(rotation) * (1 << AZ_BITS) + longint'(azimuth);
  endfunction

  always @(posedge dut.reset_update) reset_begin_ns.push_back($time);
  always @(negedge dut.reset_update) reset_end_ns.push_back($time);

  always @(negedge dut.clk_update) begin
    longint visit;
    if (dut.row_closed === 1'b1) begin
      last_closed_visit = visit_of(dut.row_rotation, dut.row_azimuth);
      if (row_packets_wanted && closed_ns.exists(last_closed_visit))
        fail($sformatf("rotation %0d row %0d closed a second time", dut.row_rotation, dut.row_azimuth));
      closed_ns[last_closed_visit] = $time;
    end

    // The counts of ROWS_VALID and ROWS_INVALID come with the row's announcement to the extractor
    if (row_packets_wanted && (dut.rows_valid_pulse === 1'b1 || dut.rows_invalid_pulse === 1'b1)) begin
      visit = visit_of(dut.u_sequencer.extract_row_rotation, 11'(dut.u_sequencer.extract_row_azimuth));
      if (counted.exists(visit))
        fail($sformatf("rotation %0d row %0d counted in ROWS_VALID or ROWS_INVALID a second time",
                       dut.u_sequencer.extract_row_rotation, dut.u_sequencer.extract_row_azimuth));
      counted[visit] = 1'b1;
    end

    if (dut.rows_overrun_pulse === 1'b1 && (row_packets_wanted || overrun_visits.size() > 0)) begin
      overruns_seen++;
      visit = last_closed_visit;
      if (!declared_overrun(visit))
        fail($sformatf("rotation %0d row %0d dropped as an overrun, which the scene does not declare",
                       visit >> AZ_BITS, visit % (1 << AZ_BITS)));
      else
        $display("%0d ns tb: rotation %0d row %0d dropped as an overrun", $time, visit >> AZ_BITS,
                 visit % (1 << AZ_BITS));
    end
  end

  task automatic check_row_packets();
    int     fd, udp;
    int     packets_a [longint];
    int     packets_b [longint];
    int     count;
    longint time_ns, visit, tail_ns;
    string  line, port, payload;
    bit     excused;
    if (overruns_seen != overrun_visits.size())
      fail($sformatf("ROWS_OVERRUN counted %0d rows, the scene declares %0d", overruns_seen, overrun_visits.size()));
    if (!row_packets_wanted) return;

    fd = $fopen({case_dir, "/received.txt"}, "r");
    if (fd == 0) begin
      fail("cannot read received.txt back");
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%d %s %d %s", time_ns, port, udp, payload) != 4 || (port != "a" && port != "b")) begin
        fail({"unparsed line in received.txt: ", line});
        continue;
      end
      if (udp != 7001 || payload.len() < 24 || payload.substr(4, 5) != "02") continue;
      visit = longint'(payload.substr(8, 11).atohex()) * (1 << AZ_BITS) + longint'(payload.substr(12, 15).atohex());
      if (port == "a") begin
        packets_a[visit] = packets_a.exists(visit) ? packets_a[visit] + 1 : 1;
        count = packets_a[visit];
      end else begin
        packets_b[visit] = packets_b.exists(visit) ? packets_b[visit] + 1 : 1;
        count = packets_b[visit];
      end
      if (count == 2)
        fail($sformatf("port %s sent a second video packet of rotation %0d row %0d", port, visit >> AZ_BITS,
                       visit % (1 << AZ_BITS)));
    end
    $fclose(fd);

    if (row_period_ns <= 0) fail("config.txt gives no row period");
    tail_ns = end_time - 2 * row_period_ns - 400000;
    foreach (closed_ns[v]) begin
      excused = closed_ns[v] > tail_ns;
      foreach (reset_begin_ns[k])
        if (closed_ns[v] >= reset_begin_ns[k] - 400000
            && (k >= reset_end_ns.size() || closed_ns[v] <= reset_end_ns[k])) excused = 1'b1;
      if (excused) continue;
      if (!packets_a.exists(v))
        fail($sformatf("rotation %0d row %0d closed at %0d ns and sent no video packet on port a",
                       v >> AZ_BITS, v % (1 << AZ_BITS), closed_ns[v]));
      if (!packets_b.exists(v))
        fail($sformatf("rotation %0d row %0d closed at %0d ns and sent no video packet on port b",
                       v >> AZ_BITS, v % (1 << AZ_BITS), closed_ns[v]));
    end
    $display("tb: row packets checked for %0d closed rows, %0d declared overruns seen", closed_ns.size(),
             overruns_seen);
  endtask
`endif

  // Main sequence
  int     result_fd;
  int     total_errors;
  longint stop_time;
  longint event_ns;
  string  text;
  bit     scene_loaded = 1'b0;
  bit     scene_played = 1'b0;

  // The scene plays in a process of its own, because Verilator splits a
  // long initial block with coverage on and can leave a fork's join in a
  // different function from its declaration. Its disable fork still ends
  // exactly the processes that the scene started.
  initial begin
    wait (scene_loaded);
    fork
      play_antenna();
    join_none

    if ($value$plusargs("flash_in=%s", flash_file)) u_flash.load(flash_file);

    // The SDRAM models clear their storage at time 0, so the load follows it
    foreach (timeline[i])
      if ($sscanf(timeline[i], "%d %s", event_ns, text) == 2 && text == "preload") preload_wanted = 1'b1;
    if (preload_wanted) begin
      #1;
      u_sdram_a.preload({case_dir, "/preload_a.hex"});
      u_sdram_b.preload({case_dir, "/preload_b.hex"});
      read_preload_tags();
    end

    // A stop time cuts the run short, for the four-state run. PROGRAMN ends
    // the configuration, and nothing more is played into it.
    if ($value$plusargs("stop_ns=%d", stop_time) && stop_time < end_time) end_time = stop_time;
    fork
      begin
        foreach (timeline[i]) begin
          longint time_ns;
          void'($sscanf(timeline[i], "%d", time_ns));
          if (time_ns > end_time) break;
          wait_until_ns(time_ns);
          if (!first_cycle_moved_at(i)) begin
            hold_reset_for_edge(i);
            play_event(timeline[i]);
            if (first_cycle_commands) move_first_cycle_command(i);
            if (host_cases_wanted > 0) mask_host_event(i);
          end
        end
        wait_until_ns(end_time);
      end
      begin
        wait (programn_time >= 0);
        #(RECONFIGURE_NS);
      end
    join_any
    disable fork;
    scene_played = 1'b1;
  end

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("tb: ERROR no +case=<directory>");
      $fatal(1);
    end
    received_fd = $fopen({case_dir, "/received.txt"}, "w");
    if (received_fd == 0) fail("cannot write received.txt");
    read_config();
    read_sweeps();
    read_timeline();
    $display("tb: %0d timeline events, %0d sweeps, end at %0d ns", timeline.size(), sweep_start.size(), end_time);
    if ($test$plusargs("trial_flag")) u_flash.set_trial_flag(1'b1);
    scene_loaded = 1'b1;
    wait (scene_played);
    finish_configuration();

    // Summary
    if (u_phy_a.probes_outstanding != 0) fail($sformatf("%0d probes unanswered on port a", u_phy_a.probes_outstanding));
    if (u_phy_b.probes_outstanding != 0) fail($sformatf("%0d probes unanswered on port b", u_phy_b.probes_outstanding));
    if (host_cases_run != host_cases_wanted)
      fail($sformatf("%0d of %0d testbench host cases finished", host_cases_run, host_cases_wanted));
    if (eth_cases_run != eth_cases.size())
      fail($sformatf("%0d of %0d Ethernet host cases finished", eth_cases_run, eth_cases.size()));
    if (!outputs_checked && !clock_stopped) fail("the image never left reset");
    if (!outputs_checked && clock_stopped) $display("tb: the board clock was stopped and the image never left reset");
    if (mask_preload_wanted) begin
      $display("tb: %0d rows of the run checked for the preloaded mask setting", mask_preload_rows);
      if (mask_preload_rows == 0) fail("no row of the run closed after the mask preload");
    end
    // Host commands can reset the link or the whole image, which relocks too.
    // Without sweeps the link never locks and keeps trying.
    if (sweep_start.size() > 0 && !link_disturbed && !commands_reset && relocks != 0)
      fail($sformatf("the link relocked %0d times with no link fault in the scene", relocks));
    if (!phy_is_down[0] && u_phy_a.send_bytes.size() != 0) fail("host frames never sent on port a, its PHY link stayed down");
    if (!phy_is_down[1] && u_phy_b.send_bytes.size() != 0) fail("host frames never sent on port b, its PHY link stayed down");
    $fflush(received_fd);
    check_row_packets();
    total_errors = errors + u_phy_a.errors + u_phy_b.errors + u_sdram_a.errors + u_sdram_b.errors + u_flash.errors;
    $display("tb: link sweeps %0d, acp %0d", u_link.sweeps_sent, u_antenna.pulses);
    $display("tb: port a sent %0d received %0d aborted %0d arp %0d probes %0d",
             u_phy_a.frames_sent, u_phy_a.frames_received, u_phy_a.frames_aborted, u_phy_a.arp_replies, u_phy_a.probe_replies);
    $display("tb: port b sent %0d received %0d aborted %0d arp %0d probes %0d",
             u_phy_b.frames_sent, u_phy_b.frames_received, u_phy_b.frames_aborted, u_phy_b.arp_replies, u_phy_b.probe_replies);
    $display("tb: sdram a reads %0d writes %0d refreshes %0d retention %0d",
             u_sdram_a.reads, u_sdram_a.writes, u_sdram_a.refreshes, u_sdram_a.retention_violations);
    $display("tb: sdram b reads %0d writes %0d refreshes %0d retention %0d",
             u_sdram_b.reads, u_sdram_b.writes, u_sdram_b.refreshes, u_sdram_b.retention_violations);
    $display("tb: %0d errors", total_errors);
    $fclose(received_fd);
    result_fd = $fopen({case_dir, "/tb_result.txt"}, "w");
    $fdisplay(result_fd, "errors %0d", total_errors);
    $fclose(result_fd);
    $finish;
  end

endmodule
