// Register slices between one crossing and its clients in the update clock.
// A read slice drops its words when the crossing closes, as the crossing's
// own read FIFO does. A write slice keeps them, because the crossing has
// already counted them as owed.
module sdram_client_slices #(
  parameter int CLIENTS = 2,
  parameter logic [CLIENTS-1:0] READS = '0,
  parameter logic [CLIENTS-1:0] WRITES = '0
) (
  input  logic                     clk,
  input  logic                     reset,
  // Unused where no client has a read slice
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     close,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [CLIENTS-1:0]       write_valid,
  output logic [CLIENTS-1:0]       write_ready,
  input  logic [CLIENTS-1:0][31:0] write_data,
  output logic [CLIENTS-1:0]       read_valid,
  input  logic [CLIENTS-1:0]       read_ready,
  output logic [CLIENTS-1:0][31:0] read_data,

  output logic [CLIENTS-1:0]       crossing_write_valid,
  input  logic [CLIENTS-1:0]       crossing_write_ready,
  output logic [CLIENTS-1:0][31:0] crossing_write_data,
  input  logic [CLIENTS-1:0]       crossing_read_valid,
  output logic [CLIENTS-1:0]       crossing_read_ready,
  input  logic [CLIENTS-1:0][31:0] crossing_read_data
);

  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar c = 0; c < CLIENTS; c++) begin : g_client
    if (READS[c]) begin : g_read
      tbd_register_slice #(.WIDTH(32)) u_read_slice (
        .clk, .reset, .clear(close),
        .in_valid(crossing_read_valid[c]), .in_ready(crossing_read_ready[c]), .in_ready_copy(), .in_data(crossing_read_data[c]),
        .out_valid(read_valid[c]), .out_ready(read_ready[c]), .out_data(read_data[c]));
    end else begin : g_read_direct
      assign read_valid[c] = crossing_read_valid[c];
      assign crossing_read_ready[c] = read_ready[c];
      assign read_data[c] = crossing_read_data[c];
    end

    if (WRITES[c]) begin : g_write
      tbd_register_slice #(.WIDTH(32)) u_write_slice (
        .clk, .reset, .clear(1'b0),
        .in_valid(write_valid[c]), .in_ready(write_ready[c]), .in_ready_copy(), .in_data(write_data[c]),
        .out_valid(crossing_write_valid[c]), .out_ready(crossing_write_ready[c]), .out_data(crossing_write_data[c]));
    end else begin : g_write_direct
      assign crossing_write_valid[c] = write_valid[c];
      assign write_ready[c] = crossing_write_ready[c];
      assign crossing_write_data[c] = write_data[c];
    end
  end
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
