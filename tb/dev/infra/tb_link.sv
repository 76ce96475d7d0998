// Developer testbench of link_receiver, driven at the pins
`timescale 1ps/1ps
module tb_link;

  localparam logic [15:0] IDLE = 16'h00FF;
  localparam logic [15:0] START = 16'hA55A;

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // CRC-32 of the link, bit by bit
  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [15:0] word);
    for (int i = 15; i >= 0; i--)
      crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ word[i]) ? 32'h04C1_1DB7 : 32'h0);
    return crc;
  endfunction

  // Transmitter: word pairs, MSB first, clock edges centred on the bits. A
  // nonzero blur drives each lane unknown for that long around every data
  // edge, which narrows the eye the receiver sees.
  logic        link_clk = 1'b0;
  realtime     blur = 0;
  logic [1:0]  link_data = 2'b00;
  bit          clock_run = 1'b1;
  int          skew_bits = 0;
  realtime     half_period = 2083.333;
  logic [31:0] pairs [$];
  logic [63:0] lane1_history = '0;
  logic [15:0] fill_word = IDLE;

  // Pair word 0 in bits 31:16 goes on lane 0. The time the last CRC pair of a
  // sweep leaves is kept to measure the receiver's latency.
  int      pairs_queued = 0, pairs_sent = 0;
  int      crc_pair [$];
  realtime crc_sent [$];

  initial begin
    logic [31:0] pair;
    logic [1:0]  next_data;
    forever begin
      if (pairs.size() != 0) begin
        pair = pairs.pop_front();
        pairs_sent++;
      end else begin
        pair = {fill_word, fill_word};
      end
      for (int i = 15; i >= 0; i--) begin
        lane1_history = {lane1_history[62:0], pair[i]};
        next_data = {lane1_history[skew_bits], pair[16 + i]};
        #(half_period / 2 - blur / 2);
        for (int lane = 0; lane < 2; lane++)
          if (blur > 0 && next_data[lane] !== link_data[lane]) link_data[lane] = 1'bx;
        #(blur);
        link_data = next_data;
        #(half_period / 2 - blur / 2);
        if (clock_run) link_clk = ~link_clk;
      end
      if (crc_pair.size() != 0 && pairs_sent == crc_pair[0]) begin
        void'(crc_pair.pop_front());
        crc_sent.push_back($realtime);
      end
    end
  end

  task automatic send_idle(input int words);
    repeat (words) pairs.push_back({IDLE, IDLE});
    pairs_queued += words;
  endtask

  // Sweep packet, with optional faults. Kept sweeps go to the expected queue.
  logic [15:0] expected_words [$];
  int          expected_lengths [$];
  int          sequence_number = 0;

  logic [15:0] packet [$];
  int          gap_pairs = 8;
  logic [31:0] crc_flip = 32'h0000_0100;

  task automatic send_sweep(input int count, input bit keep, input bit corrupt_crc, input int count_word);
    logic [31:0] crc;
    packet.delete();
    packet.push_back(START);
    packet.push_back(START);
    packet.push_back(16'(sequence_number));
    sequence_number = sequence_number + 1;
    packet.push_back(count_word < 0 ? 16'(count) : 16'(count_word));
    for (int i = 0; i < count; i++) packet.push_back(16'($urandom));
    crc = 32'hFFFF_FFFF;
    for (int i = 2; i < packet.size(); i++) crc = crc_word(crc, packet[i]);
    if (corrupt_crc) crc = crc ^ crc_flip;
    packet.push_back(crc[31:16]);
    packet.push_back(crc[15:0]);
    if (packet.size() % 2) packet.push_back(IDLE);
    for (int i = 0; i < packet.size(); i += 2) pairs.push_back({packet[i], packet[i + 1]});
    pairs_queued += packet.size() / 2;
    if (keep) crc_pair.push_back(pairs_queued);
    send_idle(gap_pairs);
    if (keep) begin
      for (int i = 0; i < count; i++) expected_words.push_back(packet[4 + i]);
      expected_lengths.push_back(count);
    end
  endtask

  task automatic send_good(input int count);
    send_sweep(count, 1'b1, 1'b0, -1);
  endtask

  task automatic wait_sent;
    while (pairs.size() != 0) #10_000;
    #(32 * 2083.333 * 2);
  endtask

  // Receiver and its reset sequence
  logic eclk_stop = 1'b1, divider_reset = 1'b1, reset_request = 1'b1;
  logic sclk, reset;
  logic sample_valid, sample_ready, sample_first, sample_last, locked, crc_error_pulse;
  logic [15:0] sample_data;
  logic eye_trained, eye_narrow;
  logic [1:0][6:0] eye_tap;
  logic [1:0][7:0] eye_width;

  // The netlist keeps the full dwell. Between sweeps this testbench sends
  // only idle words, so a dwell of 100 words still holds a run of 64.
`ifdef NETLIST
  localparam int DWELL_WORDS = tbd_pkg::LINK_EYE_DWELL_WORDS;
  link_receiver dut (.*);
`else
  localparam int DWELL_WORDS = 100;
  link_receiver #(.EYE_DWELL_WORDS(DWELL_WORDS)) dut (.*);
`endif
  tbd_reset_sync u_reset (.clk(sclk), .reset_in(reset_request), .reset_out(reset));

  task automatic restart_link;
    reset_request = 1'b1;
    #200_000;
    divider_reset = 1'b1;
    #160_000;
    eclk_stop = 1'b1;
    #160_000;
    divider_reset = 1'b0;
    #160_000;
    eclk_stop = 1'b0;
    #160_000;
    reset_request = 1'b0;
  endtask

  // Training ends with both lanes centred or with one of them too narrow
  task automatic wait_trained;
    realtime start;
    start = $realtime;
    while (!eye_trained && !eye_narrow && $realtime - start < 6_000_000_000) #100_000;
    check(eye_trained || eye_narrow, "eye training did not finish");
  endtask

  // Training takes the same number of SCLK cycles after every release of
  // the reset, whatever the eye and the traffic
  localparam int TRAINING_CYCLES = tbd_pkg::link_eye_training_cycles(DWELL_WORDS, tbd_pkg::LINK_EYE_RUN_WORDS);
  int training_cycles = 0, trainings = 0;

  always @(posedge sclk)
    if (reset) training_cycles = 0;
    else if (!eye_trained && !eye_narrow) training_cycles++;

  always @(posedge eye_trained or posedge eye_narrow) begin
    trainings++;
    check(training_cycles == TRAINING_CYCLES,
          $sformatf("training %0d ended %0d SCLK cycles after the reset release, expected %0d", trainings,
                    training_cycles, TRAINING_CYCLES));
  end

  task automatic expect_eye(input string what, input int tap, input int width);
    for (int lane = 0; lane < 2; lane++)
      check(eye_tap[lane] == tap && eye_width[lane] == width,
            $sformatf("%s: lane %0d set to tap %0d in %0d passing taps, expected %0d in %0d",
                      what, lane, eye_tap[lane], eye_width[lane], tap, width));
  endtask

  // Sink with random stalls, checks every sample against the expected queue
  int   stall_percent = 30;
  bit   hold_off = 1'b0;
  int   received_sweeps = 0, crc_errors = 0, sample_index = 0, current_length = 0;
  bit   latency_done = 1'b0;

  always @(posedge sclk) sample_ready <= !hold_off && ($urandom_range(99) >= stall_percent);

  always @(posedge sclk) begin
    if (crc_error_pulse) crc_errors++;
    if (sample_valid && sample_first && sample_index == 0 && !latency_done && crc_sent.size() != 0) begin
      latency_done = 1'b1;
      $display("link latency: first sample %0.1f ns after the last CRC bit left the transmitter",
               ($realtime - crc_sent[0]) / 1000.0);
    end
    if (sample_valid && sample_ready) begin
      if (sample_first && crc_sent.size() != 0) void'(crc_sent.pop_front());
      if (sample_first) begin
        check(sample_index == 0, "sample_first inside a sweep");
        if (expected_lengths.size() == 0) begin
          check(0, "sweep forwarded that should have been dropped");
          current_length = 0;
        end else begin
          current_length = expected_lengths.pop_front();
        end
        sample_index = 0;
      end
      if (sample_index < current_length) begin
        check(sample_data == expected_words[0],
              $sformatf("sweep %0d sample %0d is %h, expected %h", received_sweeps, sample_index,
                        sample_data, expected_words[0]));
        void'(expected_words.pop_front());
      end
      check(sample_last == (sample_index == current_length - 1),
            $sformatf("sample_last wrong at sample %0d of %0d", sample_index, current_length));
      sample_index++;
      if (sample_last) begin
        received_sweeps++;
        sample_index = 0;
      end
    end
  end

  // Candidate positions given up before alignment. The netlist has no
  // hierarchy, so internal checks are left out there.
  int false_candidates = 0;
`ifndef NETLIST
  always @(negedge dut.u_core.g_align[0].u_align.candidate)
    if (!dut.u_core.g_align[0].u_align.aligned) false_candidates++;
`endif

  logic [31:0] high_low_flips [4] = '{32'h8000_0000, 32'h0001_0000, 32'h0000_8000, 32'h0000_0001};

  // A lock that drops and comes back with the next good sweep is still a drop
  int lock_drops = 0;
  always @(negedge locked) lock_drops++;

  // Lock never rises before a good CRC
  int good_sent = 0;
  always @(posedge locked) check(good_sent > 0, "locked before any good sweep was sent");

  task automatic expect_counts(input string what, input int sweeps, input int bad);
    check(received_sweeps == sweeps, $sformatf("%s: %0d sweeps received, expected %0d", what, received_sweeps, sweeps));
    check(crc_errors == bad, $sformatf("%s: %0d CRC errors, expected %0d", what, crc_errors, bad));
    check(expected_lengths.size() == 0,
          $sformatf("%s: %0d expected sweeps never arrived", what, expected_lengths.size()));
  endtask

  task automatic drain;
    realtime start;
    start = $realtime;
    while ((expected_lengths.size() != 0 || sample_index != 0 || sample_valid) &&
           $realtime - start < 400_000_000) @(posedge sclk);
    repeat (20) @(posedge sclk);
  endtask

  int drops_before;

  initial begin
    // "12345678" as four words, value from an independent CRC-32/MPEG-2 model
    check(crc_word(crc_word(crc_word(crc_word(32'hFFFF_FFFF, 16'h3132), 16'h3334), 16'h3536), 16'h3738)
          == 32'h49E3_C2FB, "testbench CRC differs from the CRC-32/MPEG-2 reference");

    // Bring-up: lock needs alignment, a start pair and one good sweep. Before
    // the idles, a word pair with the idle pattern across its boundary makes
    // the aligner take a false position and drop it again.
    // The clean eye passes at every tap, so each lane goes to the middle.
    restart_link();
    wait_trained();
    expect_eye("clean eye", 64, 128);
    fill_word = 16'h5555;
    #1_000_000;
    pairs.push_back({16'h000F, 16'h000F});
    pairs.push_back({16'hF000, 16'hF000});
    pairs_queued += 2;
    wait_sent();
`ifndef NETLIST
    check(false_candidates > 0, "the idle pattern across a word boundary was not taken as a candidate");
    check(!dut.u_core.lane_aligned[0], "lane 0 aligned without idle words");
`endif
    fill_word = IDLE;
    send_idle(40);
    repeat (2) @(posedge sclk);
    // Data and its first and last marks are only defined while sample_valid is high
    // The XOR reduction is x when any bit is unknown. Icarus 13 returns 1 from
    // $isunknown on a concatenation of known bits, so it is not used here.
    check(!((^{sample_valid, locked, crc_error_pulse}) === 1'bx), "unknown control output after reset");
    wait_sent();
    check(!locked, "locked on idle alone");
    good_sent++;
    send_good(512);
    wait_sent();
    check(locked, "not locked after a good sweep");
    drain();
    expect_counts("bring-up", 1, 0);

    // Normal traffic with stalls, odd and full-size counts
    for (int i = 0; i < 4; i++) send_good(512);
    send_good(511);
    send_good(2048);
    wait_sent();
    drain();
    expect_counts("traffic", 7, 0);

    // Bad CRC and bad counts are dropped and counted, lock is kept
    send_sweep(512, 1'b0, 1'b1, -1);
    send_good(512);
    send_sweep(4, 1'b0, 1'b0, 0);
    send_good(512);
    send_sweep(4, 1'b0, 1'b0, 3000);
    send_idle(8);
    send_good(512);
    wait_sent();
    drain();
    check(locked, "lock lost on isolated bad sweeps");
    expect_counts("bad sweeps", 10, 3);

    drops_before = lock_drops;

    // Back to back at the link's minimum gap of 8 idle words. A run of 64
    // idle words still starts in every 1,100 word times, as the format asks.
    // Note that a sweep is kept only if the sweep two ahead of it has been
    // read out when its count word comes, so no packet here is much shorter
    // than the one before it, except the last.
    gap_pairs = 4;
    send_good(512);
    send_good(511);
    send_good(512);
    send_idle(64);
    send_good(400);
    send_good(512);
    send_idle(64);
    send_good(2048);
    send_good(30);
    send_idle(64);
    wait_sent();
    drain();
    check(locked && lock_drops == drops_before, "lock lost on packets at the minimum gap");
    expect_counts("minimum gap", 17, 3);

    // Count words of 0 and MAX_SAMPLES + 1 end their packets as CRC errors
    send_good(1);
    send_sweep(4, 1'b0, 1'b0, 0);
    send_good(512);
    send_sweep(4, 1'b0, 1'b0, 2049);
    send_good(2047);
    send_idle(64);
    send_good(2048);
    send_idle(64);
    wait_sent();
    drain();
    check(locked && lock_drops == drops_before, "lock lost on count words of 0 and 2,049");
    expect_counts("count words", 21, 5);

    // A single bit wrong in the high and in the low word of the CRC
    foreach (high_low_flips[i]) begin
      crc_flip = high_low_flips[i];
      send_sweep(256, 1'b0, 1'b1, -1);
      send_good(30);
    end
    send_idle(64);
    wait_sent();
    drain();
    check(locked && lock_drops == drops_before, "lock lost on single CRC errors");
    expect_counts("CRC halves", 25, 9);

    // Three bad sweeps in a row, CRC and count errors mixed, keep the lock
    crc_flip = 32'h0001_0000;
    repeat (3) send_sweep(256, 1'b0, 1'b1, -1);
    send_good(256);
    send_sweep(4, 1'b0, 1'b0, 0);
    send_sweep(256, 1'b0, 1'b1, -1);
    send_sweep(4, 1'b0, 1'b0, 2049);
    send_good(256);
    send_idle(64);
    wait_sent();
    drain();
    check(locked && lock_drops == drops_before, "lock lost after three bad sweeps in a row");
    expect_counts("three bad sweeps", 27, 15);
    gap_pairs = 8;
    crc_flip = 32'h0000_0100;

    // Four bad sweeps in a row drop the lock
    repeat (4) send_sweep(256, 1'b0, 1'b1, -1);
    wait_sent();
    check(!locked, "lock kept after four bad sweeps");

    // Four bad sweeps of both kinds at the minimum gap drop it too
    send_idle(40);
    restart_link();
    wait_trained();
    send_idle(40);
    wait_sent();
    good_sent++;
    send_good(512);
    wait_sent();
    drain();
    check(locked, "no lock before the mixed bad sweeps");
    gap_pairs = 4;
    crc_flip = 32'h8000_0000;
    send_sweep(256, 1'b0, 1'b1, -1);
    send_sweep(4, 1'b0, 1'b0, 2049);
    send_sweep(4, 1'b0, 1'b0, 0);
    send_sweep(256, 1'b0, 1'b1, -1);
    send_idle(64);
    wait_sent();
    check(!locked, "lock kept after four bad sweeps of both kinds");
    gap_pairs = 8;
    crc_flip = 32'h0000_0100;
    crc_errors = 0;
    received_sweeps = 0;

    // Lane skew of 5 bits and of 2.5 words, each after a restart
    for (int n = 0; n < 2; n++) begin
      skew_bits = (n == 0) ? 5 : 40;
      send_idle(40);
      restart_link();
      wait_trained();
      send_idle(40);
      wait_sent();
      send_good(512);
      send_good(512);
      wait_sent();
      drain();
      check(locked, $sformatf("no lock with %0d bits of lane skew", skew_bits));
      expect_counts("skew", 2, 0);
      received_sweeps = 0;
    end
    skew_bits = 0;

    // Unexpected words between packets drop the alignment and the lock
    send_idle(8);
    fill_word = 16'h5555;
    #2_000_000;
    check(!locked, "unexpected words between packets kept the lock");
`ifndef NETLIST
    check(!dut.u_core.lane_aligned[0] && !dut.u_core.lane_aligned[1],
          "unexpected words between packets kept the alignment");
`endif
    fill_word = IDLE;

    // Both halves full: the third sweep is checked but not kept
    send_idle(40);
    restart_link();
    wait_trained();
    send_idle(40);
    wait_sent();
    send_good(512);
    wait_sent();
    drain();
    received_sweeps = 0;
    hold_off = 1'b1;
    send_good(256);
    send_good(256);
    send_sweep(256, 1'b0, 1'b0, -1);
    wait_sent();
    hold_off = 1'b0;
    drain();
    send_good(256);
    wait_sent();
    drain();
    expect_counts("full buffer", 3, 0);

    // Both halves full at the minimum gap, a bad sweep among those dropped
    gap_pairs = 4;
    crc_flip = 32'h0000_0001;
    hold_off = 1'b1;
    send_good(256);
    send_good(256);
    send_sweep(256, 1'b0, 1'b0, -1);
    send_sweep(256, 1'b0, 1'b1, -1);
    send_sweep(256, 1'b0, 1'b0, -1);
    send_idle(64);
    wait_sent();
    hold_off = 1'b0;
    drain();
    send_good(256);
    send_good(256);
    send_idle(64);
    wait_sent();
    drain();
    check(locked, "lock lost with both halves full");
    expect_counts("full buffer at the minimum gap", 7, 1);
    gap_pairs = 8;
    crc_flip = 32'h0000_0100;
    received_sweeps = 0;
    crc_errors = 0;

    // Clock stopped in the middle of a sweep, then restarted with a phase step
    send_sweep(2048, 1'b0, 1'b0, -1);
    #10_000_000;
    clock_run = 1'b0;
    #5_000_000;
    reset_request = 1'b1;
    pairs.delete();
    pairs_queued = pairs_sent;
    crc_pair.delete();
    crc_sent.delete();
    expected_words.delete();
    expected_lengths.delete();
    #1_000_000;
    #(1234);
    clock_run = 1'b1;
    send_idle(40);
    restart_link();
    wait_trained();
    send_idle(40);
    wait_sent();
    check(!locked, "locked after restart before any sweep");
    send_good(512);
    wait_sent();
    drain();
    check(locked, "no lock after the clock restart");
    expect_counts("clock restart", 1, 0);

    // Training under traffic and narrowed eyes. These need the short dwell,
    // and the netlist would carry the unknown bits of a blurred edge into
    // its counters, so the netlist run skips them.
`ifndef NETLIST
    // Packets of 33 words a lane with 72 idle words between them keep the
    // start of a 64-word idle run in every 100-word dwell, but not always
    // the whole run. Their CRCs are bad, so none is kept once the lanes
    // align.
    restart_link();
    repeat (150) begin
      send_sweep(60, 1'b0, 1'b1, -1);
      send_idle(64);
    end
    wait_trained();
    expect_eye("training under traffic", 64, 128);
    wait_sent();
    crc_errors = 0;

    // An edge blurred over 1,610 ps leaves the sample point in the clear
    // from 1,846.7 to 2,320 ps of delay, taps 74 to 92, and 1,790 ps leaves
    // taps 78 to 89, below the 16 the receiver needs.
    received_sweeps = 0;
    blur = 1610;
    send_idle(40);
    restart_link();
    wait_trained();
    send_idle(40);
    expect_eye("blurred eye", 83, 19);
    send_good(512);
    wait_sent();
    drain();
    check(locked, "no lock in an eye of 19 taps");
    expect_counts("blurred eye", 1, 0);

    blur = 1790;
    restart_link();
    wait_trained();
    send_idle(40);
    check(eye_narrow && !eye_trained, "an eye of 12 taps was accepted");
    for (int lane = 0; lane < 2; lane++)
      check(eye_width[lane] == 12, $sformatf("lane %0d found %0d passing taps, expected 12", lane, eye_width[lane]));
    send_sweep(512, 1'b0, 1'b0, -1);
    wait_sent();
    check(!locked, "locked in an eye of 12 taps");
    blur = 0;
`endif

    $display("eye training: %0d trainings of %0d SCLK cycles each", trainings, TRAINING_CYCLES);
    if (errors == 0) $display("PASS tb_link");
    else $fatal(1, "tb_link: %0d checks failed", errors);
    $finish;
  end

  // Five trainings of about 5 ms each at the full dwell of the netlist
  initial begin
`ifdef NETLIST
    #40_000_000_000;
`else
    #20_000_000_000;
`endif
    $fatal(1, "tb_link: time-out");
  end

endmodule
