// Plot extractor against a reference of the detection, backtrack and packet rules
`timescale 1ns/1ps
module tb_plot_extractor;

`ifdef SCAN_LIMIT_CASE
  localparam int AZ_BITS = 11;
  localparam int RANGE_BITS = 6;
`else
  localparam int AZ_BITS = 5;
  localparam int RANGE_BITS = 8;
`endif
  localparam int NR = 1 << RANGE_BITS;
  localparam int NAZ = 1 << AZ_BITS;
  localparam int VISIT_BITS = 16 + AZ_BITS;
  localparam longint VISIT_MASK = (longint'(1) << VISIT_BITS) - 1;

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #4.5 clk = !clk;

  logic [15:0]           threshold = 16'd12000;
  logic [3:0]            video_shift = 4'd6;
  logic                  azimuth_unlock = 1'b0;
  logic                  row_start = 1'b0, row_valid = 1'b0;
  logic [15:0]           row_rotation = '0;
  logic [AZ_BITS-1:0]    row_azimuth = '0;
  logic [1:0]            row_pointer_slot = '0;
  logic [4:0]            row_window = '0;
  logic                  best_valid = 1'b0;
  logic [RANGE_BITS-1:0] best_range = '0;
  logic [15:0]           best_score = '0;
  logic [3:0]            best_hypothesis = '0;
  logic [7:0]            best_pointer = '0;
  logic                  read_command_valid, read_command_ready, read_valid, read_ready;
  logic [26:0]           read_command_address;
  logic [14:0]           read_command_words;
  logic [31:0]           read_data;
  logic                  tag_query_valid, tag_answer_valid, tag_answer_match;
  logic [AZ_BITS-1:0]    tag_query_azimuth;
  logic [1:0]            tag_query_slot;
  logic [7:0]            tag_query_rotation;
  logic                  packet_valid, packet_ready, packet_last;
  logic [7:0]            packet_data;
  logic [10:0]           packet_length;
  logic                  detections_pulse, dropped_row_pulse, dropped_queue_pulse, dropped_scan_pulse;

  plot_extractor #(.AZ_BITS(AZ_BITS), .RANGE_BITS(RANGE_BITS)) dut (.*);

  int errors = 0;

  // SDRAM and tag contents, pseudo-random functions of the address
  function automatic logic [31:0] mix(input longint value, input int salt);
    logic [63:0] h;
    h = 64'(value) * 64'h9E3779B97F4A7C15 + 64'(salt) * 64'hBF58476D1CE4E5B9;
    h = h ^ (h >> 29);
    h = h * 64'h94D049BB133111EB;
    return h[63:32] ^ h[31:0];
  endfunction

  function automatic logic [7:0] pointer_byte(input longint word_address, input int lane);
    logic [31:0] h;
    h = mix(word_address, lane);
    if (h[7:0] < 8'd225) return 8'h80 | 8'(h[15:8] % 81);
    else if (h[7:0] < 8'd240) return 8'h80 | 8'(81 + h[15:8] % 47);
    else return {1'b0, h[22:16]};
  endfunction

  function automatic logic [31:0] memory_word(input longint word_address);
    return {pointer_byte(word_address, 3), pointer_byte(word_address, 2),
            pointer_byte(word_address, 1), pointer_byte(word_address, 0)};
  endfunction

  int tag_salt = 7;
  function automatic bit tag_matches(input int azimuth, input int slot, input int rotation8);
    return (mix(longint'(azimuth) * 1024 + slot * 256 + rotation8, tag_salt) % 6) != 0;
  endfunction

  // Read client
  int         read_delay [$];
  longint     read_address [$];
  int         reads = 0;
  bit         slow_reads = 0;
  always @(negedge clk) read_command_ready <= $urandom_range(0, 2) == 0;

  always @(posedge clk) begin
    if (read_command_valid && read_command_ready) begin
      reads++;
      if (read_command_words != 15'd1 || read_command_address[1:0] != 2'b00) begin
        errors++;
        $display("FAIL %0t read of %0d words at %h", $time, read_command_words, read_command_address);
      end
      read_address.push_back(longint'(read_command_address));
      read_delay.push_back(slow_reads ? $urandom_range(20, 60) : $urandom_range(1, 12));
    end
    if (read_delay.size() != 0 && read_delay[0] > 0) read_delay[0]--;
  end

  always @(negedge clk) begin
    read_valid <= 1'b0;
    if (read_delay.size() != 0 && read_delay[0] == 0) begin
      read_valid <= 1'b1;
      read_data <= memory_word(read_address[0]);
      void'(read_delay.pop_front());
      void'(read_address.pop_front());
    end
  end

  // Tag answers, held back on request so the queue can be filled. The model
  // samples on the rising edge and drives on the falling one.
  bit  tag_hold = 0;
  int  tag_wait = 0;
  bit  tag_pending = 0;
  bit  tag_result = 0;
  bit  query_seen = 0;
  bit  answer_given = 0;

  always @(posedge clk) begin
    query_seen = tag_query_valid;
    answer_given = tag_answer_valid;
    if (tag_query_valid) begin
      if (tag_pending) begin
        errors++;
        $display("FAIL %0t second tag query before the answer", $time);
      end
      tag_result = tag_matches(int'(tag_query_azimuth), int'(tag_query_slot), int'(tag_query_rotation));
    end
  end

  always @(negedge clk) begin
    if (answer_given) begin
      tag_pending = 0;
      answer_given = 0;
    end
    if (query_seen) begin
      tag_pending = 1;
      tag_wait = $urandom_range(0, 8);
      query_seen = 0;
    end else if (tag_pending && tag_wait > 0) begin
      tag_wait--;
    end
    tag_answer_valid <= tag_pending && tag_wait == 0 && !tag_hold;
    tag_answer_match <= tag_result;
  end

  // Reference rows
  typedef struct {
    longint visit;
    longint visit_count;  // without the 16-bit rotation wrap, for the backpointer slot
    bit     valid;
    bit     evaluated;
    bit     dropped;
    int     window;
    int     score [NR];
    int     hypothesis [NR];
    int     pointer [NR];
  } row_t;

  row_t   rows [$];
  byte    video_expected [$][$];
  byte    plot_expected [$][$];
  int     detections_expected = 0, dropped_row_expected = 0, dropped_queue_expected = 0, dropped_scan_expected = 0;
  // While tag answers are held, the engine finishes entries that need no
  // tag until it meets one that does, and the queue behind it holds 64
  bit     hold = 0;
  bit     blocked = 0;
  int     queue_room = 64;
  int     scan_count = 0;
  longint scan_rotation = -1;

  function automatic int rotation_of(input longint visit);
    return int'((visit >> AZ_BITS) & 16'hFFFF);
  endfunction

  function automatic int azimuth_of(input longint visit);
    return int'(visit % NAZ);
  endfunction

  function automatic int range_step(input int hypothesis);
    int table_i [4] = '{-3, -1, 1, 3};
    return table_i[hypothesis / 4];
  endfunction

  function automatic int azimuth_step(input int hypothesis, input int pair);
    int limits [4] = '{261, 87, 87, 261};
    int signs [4] = '{-1, -1, 1, 1};
    return (pair < limits[hypothesis % 4]) ? signs[hypothesis % 4] : 0;
  endfunction

  function automatic void push16(ref byte packet [$], input int value);
    packet.push_back(byte'(value >> 8));
    packet.push_back(byte'(value));
  endfunction

  function automatic int find_row(input longint visit);
    for (int i = rows.size() - 1; i >= 0 && i >= rows.size() - 8; i--)
      if (rows[i].visit == (visit & VISIT_MASK)) return rows[i].valid ? i : -1;
    return -1;
  endfunction

  function automatic int score_at(input int row, input int range_cell);
    if (row < 0 || range_cell < 0 || range_cell >= NR) return 0;
    return rows[row].score[range_cell];
  endfunction

  // Backtrack of one detection, 20-byte plot record. Visits are counted past
  // the 16-bit rotation wrap here, and the slot is that count's rotation
  // modulo 3.
  function automatic void trace(ref byte packet [$], input longint visit, input int range_cell, input int hypothesis,
                                input int pointer, input int score);
    int positions [3][2];
    int steps = 0;
    bit stop = 0;
    longint t = visit;
    int r = range_cell, h = hypothesis, b = pointer;
    for (int n = 0; n < 3 && !stop; n++) begin
      int k, di, dj, e, f, i2, j2, r2;
      longint t2;
      if (n > 0) begin
        int slot;
        longint byte_address;
        slot = int'((t >> AZ_BITS) % 3);
        if (!tag_matches(azimuth_of(t), slot, rotation_of(t) % 256)) begin
          stop = 1;
          break;
        end
        byte_address = longint'(slot) * NAZ * NR * 16 + longint'(azimuth_of(t)) * NR * 16
                       + longint'((r / 2) * 16 + h) * 2 + (r % 2);
        b = pointer_byte(byte_address & ~longint'(3), int'(byte_address % 4));
      end
      if (b < 128 || (b & 127) > 80) begin
        stop = 1;
        break;
      end
      k = b & 127;
      di = k / 27 - 1;
      dj = (k / 9) % 3 - 1;
      e = (k / 3) % 3 - 1;
      f = k % 3 - 1;
      i2 = h / 4 + di;
      j2 = h % 4 + dj;
      r2 = r - range_step(h) + f;
      t2 = t - NAZ + e - azimuth_step(h, r / 2);
      if (i2 < 0 || i2 > 3 || j2 < 0 || j2 > 3 || r2 < 0 || r2 >= NR) begin
        stop = 1;
        break;
      end
      positions[n][0] = azimuth_of(t2);
      positions[n][1] = r2;
      steps++;
      t = t2;
      r = r2;
      h = 4 * i2 + j2;
    end
    push16(packet, range_cell);
    packet.push_back(byte'(hypothesis));
    packet.push_back(byte'(steps != 3));
    push16(packet, score);
    push16(packet, 0);
    for (int n = 0; n < 3; n++) begin
      push16(packet, (n < steps) ? positions[n][0] : 16'hFFFF);
      push16(packet, (n < steps) ? positions[n][1] : 16'hFFFF);
    end
  endfunction

  function automatic bit first_step_ok(input longint visit, input int range_cell, input int hypothesis,
                                       input int pointer);
    int k, i2, j2, r2;
    if (pointer < 128 || (pointer & 127) > 80) return 0;
    k = pointer & 127;
    i2 = hypothesis / 4 + k / 27 - 1;
    j2 = hypothesis % 4 + (k / 9) % 3 - 1;
    r2 = range_cell - range_step(hypothesis) + k % 3 - 1;
    return i2 >= 0 && i2 <= 3 && j2 >= 0 && j2 <= 3 && r2 >= 0 && r2 < NR;
  endfunction

  // Local maximum test of one row and its plot packet
  function automatic void evaluate(input int index);
    byte packet [$];
    byte records [$];
    int  count = 0;
    int  neighbour [5];
    rows[index].evaluated = 1;
    if (!rows[index].valid || rows[index].dropped) return;
    for (int d = -2; d <= 2; d++) neighbour[d + 2] = (d == 0) ? index : find_row(rows[index].visit + d);
    if (rotation_of(rows[index].visit) != scan_rotation) begin
      scan_rotation = rotation_of(rows[index].visit);
      scan_count = 0;
    end
    for (int r = 0; r < NR; r++) begin
      int centre;
      bit peak;
      centre = rows[index].score[r];
      peak = centre >= int'(threshold);
      for (int d = -2; d <= 2 && peak; d++)
        for (int c = r - 4; c <= r + 4; c++) begin
          int value;
          if (d == 0 && c == r) continue;
          value = score_at(neighbour[d + 2], c);
          if (d < 0 || (d == 0 && c < r)) begin
            if (!(centre > value)) peak = 0;
          end else begin
            if (!(centre >= value)) peak = 0;
          end
        end
      if (peak) begin
        detections_expected++;
        if (count == 32) dropped_row_expected++;
        else if (scan_count == 8192) dropped_scan_expected++;
        else if (hold && blocked && queue_room == 0) dropped_queue_expected++;
        else begin
          count++;
          scan_count++;
          if (hold && blocked) queue_room--;
          else if (hold && first_step_ok(rows[index].visit, r, rows[index].hypothesis[r], rows[index].pointer[r]))
            blocked = 1;
          trace(records, rows[index].visit_count, r, rows[index].hypothesis[r], rows[index].pointer[r], centre);
        end
      end
    end
    if (count == 0) return;
    push16(packet, 16'h5442);
    packet.push_back(8'd1);
    packet.push_back(8'd1);
    push16(packet, rotation_of(rows[index].visit));
    push16(packet, azimuth_of(rows[index].visit));
    push16(packet, count);
    push16(packet, 1);
    foreach (records[i]) packet.push_back(records[i]);
    plot_expected.push_back(packet);
  endfunction

  // Row completion: video, then every row two or more visits older
  function automatic void complete(input int index);
    byte packet [$];
    push16(packet, 16'h5442);
    packet.push_back(8'd2);
    packet.push_back(8'd1);
    push16(packet, rotation_of(rows[index].visit));
    push16(packet, azimuth_of(rows[index].visit));
    push16(packet, NR);
    push16(packet, (rows[index].window << 8) | int'(rows[index].valid));
    for (int r = 0; r < NR; r++) begin
      int value;
      value = rows[index].valid ? (rows[index].score[r] >> video_shift) : 0;
      packet.push_back(byte'((value > 255) ? 255 : value));
    end
    video_expected.push_back(packet);
    for (int i = 0; i < index; i++)
      if (!rows[i].evaluated && ((rows[index].visit - rows[i].visit) & VISIT_MASK) >= 2
          && ((rows[index].visit - rows[i].visit) & VISIT_MASK) < (VISIT_MASK >> 1))
        evaluate(i);
  endfunction

  // Row driver
  typedef enum {SCENE_BACKGROUND, SCENE_PEAKS, SCENE_PLATEAU, SCENE_EDGES, SCENE_DENSE, SCENE_FLAT, SCENE_FULL} scene_t;

  task automatic send_row(input longint visit, input bit valid, input int cells, input scene_t scene,
                          input bit send_zeros, input int reset_at = -1, input bit at_once = 0);
    row_t row;
    row.visit = visit & VISIT_MASK;
    row.visit_count = visit;
    row.valid = valid && cells == NR;
    row.evaluated = 0;
    row.dropped = 0;
    row.window = $urandom_range(0, 31);
    for (int r = 0; r < NR; r++) begin
      int b;
      case (scene)
        SCENE_FLAT: row.score[r] = 13000;
        SCENE_FULL: row.score[r] = (r % 5 == 0) ? 30000 : 2000;
        SCENE_DENSE: row.score[r] = ((r + 5 * int'(visit % 3)) % 15 == 0) ? 20000 + $urandom_range(0, 100) : 1000;
        default: row.score[r] = $urandom_range(0, 9000);
      endcase
      row.hypothesis[r] = $urandom_range(0, 15);
      b = $urandom_range(0, 99);
      row.pointer[r] = (b < 85) ? (128 | $urandom_range(0, 80)) : (b < 92) ? $urandom_range(0, 127) : (128 | $urandom_range(81, 127));
    end
    case (scene)
      SCENE_PEAKS: begin
        for (int n = 0; n < 6; n++) row.score[$urandom_range(0, NR - 1)] = $urandom_range(12000, 65535);
        // Video bytes on both sides of the clamp at 255
        row.score[$urandom_range(0, NR - 1)] = (256 << video_shift) + $urandom_range(0, 1) - 1;
      end
      SCENE_PLATEAU: begin
        int at;
        at = $urandom_range(2, NR - 8);
        for (int c = at; c < at + 4; c++) row.score[c] = 15000;
        row.score[$urandom_range(0, NR - 1)] = 12000;
      end
      SCENE_EDGES: begin
        row.score[0] = $urandom_range(12000, 40000);
        row.score[NR - 1] = $urandom_range(12000, 40000);
        row.score[1] = row.score[0];
        row.score[NR - 2] = row.score[NR - 1];
      end
      default: ;
    endcase

    if (!at_once) @(negedge clk);
    row_start = 1'b1;
    row_valid = valid;
    row_rotation = 16'(rotation_of(row.visit));
    row_azimuth = AZ_BITS'(azimuth_of(row.visit));
    row_pointer_slot = 2'((visit >> AZ_BITS) % 3);
    row_window = 5'(row.window);
    rows.push_back(row);
    @(negedge clk);
    row_start = 1'b0;
    if (!valid) complete(rows.size() - 1);
    if (valid || send_zeros)
      for (int r = 0; r < cells; r++) begin
        if (r == reset_at) begin
          apply_reset();
          return;
        end
        if ($urandom_range(0, 3) == 0) repeat ($urandom_range(1, 3)) @(negedge clk);
        best_valid = 1'b1;
        best_range = RANGE_BITS'(r);
        best_score = valid ? 16'(row.score[r]) : 16'd0;
        best_hypothesis = valid ? 4'(row.hypothesis[r]) : 4'd0;
        best_pointer = valid ? 8'(row.pointer[r]) : 8'd0;
        @(negedge clk);
        best_valid = 1'b0;
      end
    if (valid && cells == NR) complete(rows.size() - 1);
    repeat ($urandom_range(NR + 100, 2 * NR)) @(negedge clk);
  endtask

  // The row cut short is completed by the next row_start
  task automatic finish_short_row();
    complete(rows.size() - 1);
  endtask

  task automatic unlock();
    @(negedge clk);
    azimuth_unlock = 1'b1;
    foreach (rows[i]) if (!rows[i].evaluated) begin
      rows[i].evaluated = 1;
      rows[i].dropped = 1;
    end
    @(negedge clk);
    azimuth_unlock = 1'b0;
  endtask

  // Packet capture. A write of THRESHOLD and VIDEO_SHIFT can be made a
  // quarter of the way through the cells of the next video packet.
  byte packet_bytes [$];
  int  packet_declared = 0;
  bit  write_in_packet = 0;
  logic [15:0] written_threshold;
  logic [3:0]  written_video_shift;
  int  videos = 0, plots = 0, plot_records = 0;
  int  seen_detections = 0, seen_dropped_row = 0, seen_dropped_queue = 0, seen_dropped_scan = 0;
  assign packet_ready = 1'b1;

  function automatic void compare(input string name, ref byte expected [$][$], ref byte got [$]);
    if (expected.size() == 0) begin
      errors++;
      $display("FAIL %0t unexpected %s packet of %0d bytes", $time, name, got.size());
      return;
    end
    if (expected[0].size() != got.size()) begin
      errors++;
      $display("FAIL %0t %s packet of %0d bytes, expected %0d", $time, name, got.size(), expected[0].size());
    end else
      for (int i = 0; i < got.size(); i++)
        if (got[i] != expected[0][i]) begin
          errors++;
          if (errors < 30) $display("FAIL %0t %s packet byte %0d = %h expected %h", $time, name, i, got[i], expected[0][i]);
        end
    void'(expected.pop_front());
  endfunction

  always @(posedge clk)
    if (!reset) begin
      if (detections_pulse) seen_detections++;
      if (dropped_row_pulse) seen_dropped_row++;
      if (dropped_queue_pulse) seen_dropped_queue++;
      if (dropped_scan_pulse) seen_dropped_scan++;
      if (packet_valid && packet_ready) begin
        if (packet_bytes.size() == 0) packet_declared = int'(packet_length);
        packet_bytes.push_back(byte'(packet_data));
        if (write_in_packet && packet_bytes.size() == 12 + NR / 4 && packet_bytes[2] == 8'd2) begin
          threshold <= written_threshold;
          video_shift <= written_video_shift;
          write_in_packet = 0;
        end
        if (packet_last) begin
          if (packet_declared != packet_bytes.size()) begin
            errors++;
            $display("FAIL %0t packet_length %0d for %0d bytes", $time, packet_declared, packet_bytes.size());
          end
          if (packet_bytes[2] == 8'd2) begin
            compare("video", video_expected, packet_bytes);
            videos++;
          end else begin
            compare("plot", plot_expected, packet_bytes);
            plots++;
            plot_records += (packet_bytes.size() - 12) / 20;
          end
          packet_bytes.delete();
        end
      end
    end

  // Reset in mid-row. Every row and packet the extractor held is gone, and
  // the reference forgets them too.
  task automatic apply_reset();
    reset = 1'b1;
    repeat (3) @(negedge clk);
    rows.delete();
    video_expected.delete();
    plot_expected.delete();
    packet_bytes.delete();
    scan_rotation = -1;
    scan_count = 0;
    reset = 1'b0;
  endtask

  // Scenes
  longint visit;

  task automatic next_rows(input int count, input scene_t scene);
    for (int n = 0; n < count; n++) begin
      send_row(visit, $urandom_range(0, 11) != 0, NR, scene, 1'($urandom));
      visit++;
    end
  endtask

  task automatic drain(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  initial begin
    int seed_value;
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    void'($urandom(seed_value));
    tag_salt = seed_value;
    repeat (3) @(posedge clk);
    reset = 1'b0;
    repeat (3) @(posedge clk);

`ifdef SCAN_LIMIT_CASE
    // Dense detections over more than one rotation of 2,048 rows
    threshold = 16'd12000;
    visit = longint'(5) * NAZ;
    for (int n = 0; n < NAZ + 64; n++) begin
      send_row(visit, 1, NR, SCENE_DENSE, 0);
      visit++;
    end
    drain(20000);
`else
    // Start just before north of rotation 65535, so the rotation wraps
    visit = longint'(65534) * NAZ + NAZ - 6;
    for (int n = 0; n < 3 * NAZ; n++) begin
      scene_t scene;
      case ($urandom_range(0, 5))
        0: scene = SCENE_PLATEAU;
        1: scene = SCENE_EDGES;
        2: scene = SCENE_BACKGROUND;
        default: scene = SCENE_PEAKS;
      endcase
      next_rows(1, scene);
    end

    // A missing visit, a jump that leaves two rows to test at once, a row
    // cut short and a lock loss with rows waiting
    visit++;
    next_rows(3, SCENE_PEAKS);
    visit += 5;
    next_rows(3, SCENE_PEAKS);
    send_row(visit, 1, NR / 2, SCENE_PEAKS, 0);
    visit++;
    finish_short_row();
    next_rows(4, SCENE_PEAKS);
    unlock();
    // Relock in a rotation whose high byte is not a multiple of 3, so every
    // nibble of the backpointer slot arithmetic matters
    visit = longint'(16'h0155) * NAZ + 5;
    next_rows(6, SCENE_PEAKS);

    // Reset in the middle of a row, then a row_start in the first cycle after
    drain(3000);
    send_row(visit, 1, NR, SCENE_PEAKS, 0, NR / 2);
    visit++;
    send_row(visit, 1, NR, SCENE_PEAKS, 0, -1, 1);
    visit++;
    next_rows(4, SCENE_PEAKS);

    // THRESHOLD and VIDEO_SHIFT written while a video packet goes out. That
    // packet and the detections of its scan keep the old values, and the
    // rows after it take the new ones.
    drain(3000);
    written_threshold = 16'd30000;
    written_video_shift = 4'd2;
    write_in_packet = 1;
    for (int n = 0; n < 3; n++) begin
      send_row(visit, 1, NR, SCENE_PEAKS, 0);
      visit++;
    end
    if (write_in_packet) begin
      errors++;
      $display("FAIL no video packet took the register write");
    end
    drain(3000);
    threshold = 16'd12000;
    video_shift = 4'd6;
    next_rows(3, SCENE_PEAKS);

    // Flat plateau over the threshold, one detection per 5 by 9 block at most
    next_rows(4, SCENE_FLAT);
    next_rows(3, SCENE_BACKGROUND);

    // More than 32 detections in a row, and the queue filled while tags wait
    next_rows(2, SCENE_BACKGROUND);
    send_row(visit, 1, NR, SCENE_FULL, 0);
    visit++;
    next_rows(2, SCENE_BACKGROUND);
    next_rows(3, SCENE_DENSE);
    drain(4000);
    tag_hold = 1;
    hold = 1;
    blocked = 0;
    queue_room = 64;
    next_rows(1, SCENE_BACKGROUND);
    for (int n = 0; n < 5; n++) begin
      send_row(visit, 1, NR, SCENE_DENSE, 0);
      visit++;
    end
    drain(2000);
    hold = 0;
    tag_hold = 0;
    drain(20000);
    slow_reads = 1;
    next_rows(4, SCENE_BACKGROUND);
    slow_reads = 0;
    next_rows(6, SCENE_PEAKS);
    drain(20000);
`endif

    if (video_expected.size() != 0 || plot_expected.size() != 0) begin
      errors++;
      $display("FAIL %0d video and %0d plot packets missing", video_expected.size(), plot_expected.size());
    end
    if (seen_detections != detections_expected || seen_dropped_row != dropped_row_expected
        || seen_dropped_queue != dropped_queue_expected || seen_dropped_scan != dropped_scan_expected) begin
      errors++;
      $display("FAIL counts %0d/%0d/%0d/%0d expected %0d/%0d/%0d/%0d", seen_detections, seen_dropped_row,
               seen_dropped_queue, seen_dropped_scan, detections_expected, dropped_row_expected,
               dropped_queue_expected, dropped_scan_expected);
    end
    $display("tb_plot_extractor: %0d video, %0d plot packets, %0d plots, %0d reads, detections %0d, dropped row %0d queue %0d scan %0d",
             videos, plots, plot_records, reads, seen_detections, seen_dropped_row, seen_dropped_queue, seen_dropped_scan);
    if (errors == 0) $display("PASS tb_plot_extractor");
    else $display("FAIL tb_plot_extractor %0d errors", errors);
    $finish;
  end

endmodule
