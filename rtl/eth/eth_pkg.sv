// Ethernet constants and the frame check sequence
package eth_pkg;

  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_ARP = 16'h0806;
  localparam logic [7:0]  PREAMBLE_BYTE = 8'h55;
  localparam logic [7:0]  SFD_BYTE = 8'hD5;

  // Register value left by a frame whose FCS is correct
  localparam logic [31:0] FCS_RESIDUE = 32'hDEBB_20E3;

  // CRC-32 of IEEE 802.3, reflected, one byte at a time
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] result;
    result = crc;
    for (int i = 0; i < 8; i++)
      result = (result >> 1) ^ ((result[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
    return result;
  endfunction

endpackage
