// Host behind one RGMII port for the developer testbenches: sends register
// commands as UDP frames and collects the replies that come back
`timescale 1ns/1ps
module host_phy #(
  parameter logic [47:0] IMAGE_MAC = 48'h02_00_00_00_00_0A,
  parameter logic [31:0] IMAGE_IP = 32'hC0A8_010A,
  parameter logic [47:0] HOST_MAC = 48'h02_00_00_00_01_0A,
  parameter logic [31:0] HOST_IP = 32'hC0A8_0164,
  parameter real         PPM = 0.0
) (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd
);

  int errors = 0;

  function automatic logic [31:0] fcs(input logic [7:0] bytes [$]);
    logic [31:0] value = 32'hFFFF_FFFF;
    foreach (bytes[i]) begin
      value = value ^ {24'd0, bytes[i]};
      repeat (8) value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
    end
    return ~value;
  endfunction

  // Receive side of the image
  logic [8:0] wire_bytes [$];
  real        half = 4.0 * (1.0 - PPM * 1.0e-6);

  initial begin
    rxc = 1'b0;
    rx_ctl = 1'b0;
    rxd = 4'hD;
    forever begin
      logic [8:0] next;
      next = (wire_bytes.size() > 0) ? wire_bytes.pop_front() : {1'b0, 8'hDD};
      rx_ctl = next[8];
      rxd = next[3:0];
      #2 rxc = 1'b1;
      #(half - 2.0);
      rxd = next[7:4];
      #2 rxc = 1'b0;
      #(half - 2.0);
    end
  end

  // Frames are queued whole, with preamble, FCS and gap
  task automatic send_command(input logic [7:0] payload [$]);
    logic [7:0]  frame [$];
    logic [31:0] sum;
    logic [31:0] check_value;
    int          total;
    total = 28 + payload.size();
    frame = {IMAGE_MAC[47:40], IMAGE_MAC[39:32], IMAGE_MAC[31:24], IMAGE_MAC[23:16], IMAGE_MAC[15:8], IMAGE_MAC[7:0],
             HOST_MAC[47:40], HOST_MAC[39:32], HOST_MAC[31:24], HOST_MAC[23:16], HOST_MAC[15:8], HOST_MAC[7:0],
             8'h08, 8'h00, 8'h45, 8'h00, 8'(total >> 8), 8'(total), 8'h00, 8'h00, 8'h40, 8'h00, 8'h40, 8'h11,
             8'h00, 8'h00, HOST_IP[31:24], HOST_IP[23:16], HOST_IP[15:8], HOST_IP[7:0],
             IMAGE_IP[31:24], IMAGE_IP[23:16], IMAGE_IP[15:8], IMAGE_IP[7:0],
             8'h1B, 8'h58, 8'h1B, 8'h58, 8'((total - 20) >> 8), 8'(total - 20), 8'h00, 8'h00};
    sum = 0;
    for (int i = 14; i < 34; i += 2) sum += {frame[i], frame[i + 1]};
    sum = sum[15:0] + sum[31:16];
    sum = sum[15:0] + sum[31:16];
    frame[24] = ~sum[15:8];
    frame[25] = ~sum[7:0];
    foreach (payload[i]) frame.push_back(payload[i]);
    while (frame.size() < 60) frame.push_back(8'h00);
    check_value = fcs(frame);
    for (int i = 0; i < 4; i++) frame.push_back(check_value[8*i +: 8]);
    for (int i = 0; i < 7; i++) wire_bytes.push_back({1'b1, 8'h55});
    wire_bytes.push_back({1'b1, 8'hD5});
    foreach (frame[i]) wire_bytes.push_back({1'b1, frame[i]});
    for (int i = 0; i < 12; i++) wire_bytes.push_back({1'b0, 8'hDD});
  endtask

  // Transmit side of the image: UDP payloads from port 7000, other frames counted
  logic [7:0] replies [$][$];
  int         other_frames = 0;
  int         bad_frames = 0;
  logic [7:0] bytes [$];
  logic [3:0] low_nibble;
  logic       low_control, in_frame = 1'b0;

  always @(posedge txc) begin
    #2;
    low_nibble = txd;
    low_control = tx_ctl;
  end

  always @(negedge txc) begin
    #2;
    if (low_control === 1'b1) begin
      in_frame = 1'b1;
      bytes.push_back({txd, low_nibble});
    end else if (in_frame) begin
      in_frame = 1'b0;
      take_frame();
      bytes.delete();
    end
  end

  task automatic take_frame();
    logic [7:0]  body [$];
    logic [7:0]  payload [$];
    logic [31:0] value;
    int          length;
    if (bytes.size() < 72) begin
      bad_frames++;
      return;
    end
    for (int i = 8; i < bytes.size() - 4; i++) body.push_back(bytes[i]);
    value = fcs(body);
    if ({bytes[bytes.size() - 1], bytes[bytes.size() - 2], bytes[bytes.size() - 3], bytes[bytes.size() - 4]} != value) begin
      bad_frames++;
      return;
    end
    if ({body[12], body[13]} != 16'h0800 || {body[34], body[35]} != 16'd7000) begin
      other_frames++;
      return;
    end
    length = {body[38], body[39]} - 8;
    for (int i = 0; i < length; i++) payload.push_back(body[42 + i]);
    replies.push_back(payload);
  endtask

endmodule
