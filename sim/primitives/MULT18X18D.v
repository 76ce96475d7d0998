// Behavioural model of the 18x18 multiplier
//
// A and B are signed or unsigned by SIGNEDA and SIGNEDB. The input, pipeline
// and output registers follow the REG_* parameters, each on CLK0 to CLK3
// with its own CE and RST, synchronous or asynchronous by RESETMODE. Shift
// inputs, cascading, the C input register, bypass and the high-speed clock
// are not modelled and stop the simulation, so nothing is silently wrong.
`timescale 1ps/1ps
// Initial values, unused device parameters and string widths are intended
// in a simulation model
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off PROCASSINIT */
module MULT18X18D #(
  parameter REG_INPUTA_CLK = "NONE",
  parameter REG_INPUTA_CE = "CE0",
  parameter REG_INPUTA_RST = "RST0",
  parameter REG_INPUTB_CLK = "NONE",
  parameter REG_INPUTB_CE = "CE0",
  parameter REG_INPUTB_RST = "RST0",
  parameter REG_INPUTC_CLK = "NONE",
  parameter REG_INPUTC_CE = "CE0",
  parameter REG_INPUTC_RST = "RST0",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_PIPELINE_CE = "CE0",
  parameter REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CLK = "NONE",
  parameter REG_OUTPUT_CE = "CE0",
  parameter REG_OUTPUT_RST = "RST0",
  parameter CLK0_DIV = "ENABLED",
  parameter CLK1_DIV = "ENABLED",
  parameter CLK2_DIV = "ENABLED",
  parameter CLK3_DIV = "ENABLED",
  parameter HIGHSPEED_CLK = "NONE",
  parameter GSR = "ENABLED",
  parameter CAS_MATCH_REG = "FALSE",
  parameter SOURCEB_MODE = "B_SHIFT",
  parameter MULT_BYPASS = "DISABLED",
  parameter RESETMODE = "SYNC"
) (
  input  A17,
  input  A16,
  input  A15,
  input  A14,
  input  A13,
  input  A12,
  input  A11,
  input  A10,
  input  A9,
  input  A8,
  input  A7,
  input  A6,
  input  A5,
  input  A4,
  input  A3,
  input  A2,
  input  A1,
  input  A0,
  input  B17,
  input  B16,
  input  B15,
  input  B14,
  input  B13,
  input  B12,
  input  B11,
  input  B10,
  input  B9,
  input  B8,
  input  B7,
  input  B6,
  input  B5,
  input  B4,
  input  B3,
  input  B2,
  input  B1,
  input  B0,
  input  C17,
  input  C16,
  input  C15,
  input  C14,
  input  C13,
  input  C12,
  input  C11,
  input  C10,
  input  C9,
  input  C8,
  input  C7,
  input  C6,
  input  C5,
  input  C4,
  input  C3,
  input  C2,
  input  C1,
  input  C0,
  input  SIGNEDA,
  input  SIGNEDB,
  input  SOURCEA,
  input  SOURCEB,
  input  CLK3,
  input  CLK2,
  input  CLK1,
  input  CLK0,
  input  CE3,
  input  CE2,
  input  CE1,
  input  CE0,
  input  RST3,
  input  RST2,
  input  RST1,
  input  RST0,
  input  SRIA17,
  input  SRIA16,
  input  SRIA15,
  input  SRIA14,
  input  SRIA13,
  input  SRIA12,
  input  SRIA11,
  input  SRIA10,
  input  SRIA9,
  input  SRIA8,
  input  SRIA7,
  input  SRIA6,
  input  SRIA5,
  input  SRIA4,
  input  SRIA3,
  input  SRIA2,
  input  SRIA1,
  input  SRIA0,
  input  SRIB17,
  input  SRIB16,
  input  SRIB15,
  input  SRIB14,
  input  SRIB13,
  input  SRIB12,
  input  SRIB11,
  input  SRIB10,
  input  SRIB9,
  input  SRIB8,
  input  SRIB7,
  input  SRIB6,
  input  SRIB5,
  input  SRIB4,
  input  SRIB3,
  input  SRIB2,
  input  SRIB1,
  input  SRIB0,
  output SROA17,
  output SROA16,
  output SROA15,
  output SROA14,
  output SROA13,
  output SROA12,
  output SROA11,
  output SROA10,
  output SROA9,
  output SROA8,
  output SROA7,
  output SROA6,
  output SROA5,
  output SROA4,
  output SROA3,
  output SROA2,
  output SROA1,
  output SROA0,
  output SROB17,
  output SROB16,
  output SROB15,
  output SROB14,
  output SROB13,
  output SROB12,
  output SROB11,
  output SROB10,
  output SROB9,
  output SROB8,
  output SROB7,
  output SROB6,
  output SROB5,
  output SROB4,
  output SROB3,
  output SROB2,
  output SROB1,
  output SROB0,
  output ROA17,
  output ROA16,
  output ROA15,
  output ROA14,
  output ROA13,
  output ROA12,
  output ROA11,
  output ROA10,
  output ROA9,
  output ROA8,
  output ROA7,
  output ROA6,
  output ROA5,
  output ROA4,
  output ROA3,
  output ROA2,
  output ROA1,
  output ROA0,
  output ROB17,
  output ROB16,
  output ROB15,
  output ROB14,
  output ROB13,
  output ROB12,
  output ROB11,
  output ROB10,
  output ROB9,
  output ROB8,
  output ROB7,
  output ROB6,
  output ROB5,
  output ROB4,
  output ROB3,
  output ROB2,
  output ROB1,
  output ROB0,
  output ROC17,
  output ROC16,
  output ROC15,
  output ROC14,
  output ROC13,
  output ROC12,
  output ROC11,
  output ROC10,
  output ROC9,
  output ROC8,
  output ROC7,
  output ROC6,
  output ROC5,
  output ROC4,
  output ROC3,
  output ROC2,
  output ROC1,
  output ROC0,
  output P35,
  output P34,
  output P33,
  output P32,
  output P31,
  output P30,
  output P29,
  output P28,
  output P27,
  output P26,
  output P25,
  output P24,
  output P23,
  output P22,
  output P21,
  output P20,
  output P19,
  output P18,
  output P17,
  output P16,
  output P15,
  output P14,
  output P13,
  output P12,
  output P11,
  output P10,
  output P9,
  output P8,
  output P7,
  output P6,
  output P5,
  output P4,
  output P3,
  output P2,
  output P1,
  output P0,
  output SIGNEDP
);

  // Parameter checks
  function integer clock_index(input [8*8-1:0] name);
    begin
      if (name == "NONE") clock_index = -1;
      else if (name == "CLK0") clock_index = 0;
      else if (name == "CLK1") clock_index = 1;
      else if (name == "CLK2") clock_index = 2;
      else if (name == "CLK3") clock_index = 3;
      else clock_index = -2;
    end
  endfunction

  function integer control_index(input [8*8-1:0] name);
    begin
      if (name == "CE0" || name == "RST0") control_index = 0;
      else if (name == "CE1" || name == "RST1") control_index = 1;
      else if (name == "CE2" || name == "RST2") control_index = 2;
      else if (name == "CE3" || name == "RST3") control_index = 3;
      else control_index = -1;
    end
  endfunction

  localparam integer A_CLK = clock_index(REG_INPUTA_CLK);
  localparam integer B_CLK = clock_index(REG_INPUTB_CLK);
  localparam integer PIPE_CLK = clock_index(REG_PIPELINE_CLK);
  localparam integer OUT_CLK = clock_index(REG_OUTPUT_CLK);
  localparam integer A_CE = control_index(REG_INPUTA_CE);
  localparam integer B_CE = control_index(REG_INPUTB_CE);
  localparam integer PIPE_CE = control_index(REG_PIPELINE_CE);
  localparam integer OUT_CE = control_index(REG_OUTPUT_CE);
  localparam integer A_RST = control_index(REG_INPUTA_RST);
  localparam integer B_RST = control_index(REG_INPUTB_RST);
  localparam integer PIPE_RST = control_index(REG_PIPELINE_RST);
  localparam integer OUT_RST = control_index(REG_OUTPUT_RST);
  localparam ASYNC = (RESETMODE == "ASYNC");

  initial begin
    if (A_CLK < -1 || B_CLK < -1 || PIPE_CLK < -1 || OUT_CLK < -1)
      $fatal(1, "MULT18X18D %m: register clock must be NONE or CLK0 to CLK3");
    if (A_CE < 0 || B_CE < 0 || PIPE_CE < 0 || OUT_CE < 0 || A_RST < 0 || B_RST < 0 || PIPE_RST < 0 || OUT_RST < 0)
      $fatal(1, "MULT18X18D %m: register CE or RST selection not recognised");
    if (REG_INPUTC_CLK != "NONE")
      $fatal(1, "MULT18X18D %m: the C input register is not modelled");
    if (HIGHSPEED_CLK != "NONE" || CAS_MATCH_REG != "FALSE" || MULT_BYPASS != "DISABLED")
      $fatal(1, "MULT18X18D %m: HIGHSPEED_CLK, CAS_MATCH_REG and MULT_BYPASS are not modelled");
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "MULT18X18D %m: RESETMODE \"%0s\" not recognised", RESETMODE);
  end

  always @(SOURCEA or SOURCEB)
    if (SOURCEA === 1'b1 || SOURCEB === 1'b1)
      $fatal(1, "MULT18X18D %m: shift-register inputs (SOURCEA, SOURCEB) are not modelled");

  wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire [17:0] c = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};
  wire [3:0] clock = {CLK3, CLK2, CLK1, CLK0};
  wire [3:0] enable = {CE3 !== 1'b0, CE2 !== 1'b0, CE1 !== 1'b0, CE0 !== 1'b0};
  wire [3:0] clear = {RST3 === 1'b1, RST2 === 1'b1, RST1 === 1'b1, RST0 === 1'b1};

  // Input registers, sign bits travel with their operand
  reg [18:0] a_reg = 19'b0;
  reg [18:0] b_reg = 19'b0;
  wire [18:0] a_stage;
  wire [18:0] b_stage;

  generate
    if (A_CLK >= 0) begin : g_a_reg
      if (ASYNC) begin : g_async
        always @(posedge clock[A_CLK] or posedge clear[A_RST])
          if (clear[A_RST]) a_reg <= 19'b0;
          else if (enable[A_CE]) a_reg <= {SIGNEDA === 1'b1, a};
      end else begin : g_sync
        always @(posedge clock[A_CLK])
          if (clear[A_RST]) a_reg <= 19'b0;
          else if (enable[A_CE]) a_reg <= {SIGNEDA === 1'b1, a};
      end
      assign a_stage = a_reg;
    end else begin : g_a_direct
      assign a_stage = {SIGNEDA === 1'b1, a};
    end

    if (B_CLK >= 0) begin : g_b_reg
      if (ASYNC) begin : g_async
        always @(posedge clock[B_CLK] or posedge clear[B_RST])
          if (clear[B_RST]) b_reg <= 19'b0;
          else if (enable[B_CE]) b_reg <= {SIGNEDB === 1'b1, b};
      end else begin : g_sync
        always @(posedge clock[B_CLK])
          if (clear[B_RST]) b_reg <= 19'b0;
          else if (enable[B_CE]) b_reg <= {SIGNEDB === 1'b1, b};
      end
      assign b_stage = b_reg;
    end else begin : g_b_direct
      assign b_stage = {SIGNEDB === 1'b1, b};
    end
  endgenerate

  // Product, one sign bit for the pair
  wire signed [18:0] a_extended = {a_stage[18] & a_stage[17], a_stage[17:0]};
  wire signed [18:0] b_extended = {b_stage[18] & b_stage[17], b_stage[17:0]};
  wire signed [37:0] full_product = a_extended * b_extended;
  wire [36:0] product = {a_stage[18] | b_stage[18], full_product[35:0]};

  reg [36:0] pipe_reg = 37'b0;
  reg [36:0] out_reg = 37'b0;
  wire [36:0] pipe_stage;
  wire [36:0] out_stage;

  generate
    if (PIPE_CLK >= 0) begin : g_pipe_reg
      if (ASYNC) begin : g_async
        always @(posedge clock[PIPE_CLK] or posedge clear[PIPE_RST])
          if (clear[PIPE_RST]) pipe_reg <= 37'b0;
          else if (enable[PIPE_CE]) pipe_reg <= product;
      end else begin : g_sync
        always @(posedge clock[PIPE_CLK])
          if (clear[PIPE_RST]) pipe_reg <= 37'b0;
          else if (enable[PIPE_CE]) pipe_reg <= product;
      end
      assign pipe_stage = pipe_reg;
    end else begin : g_pipe_direct
      assign pipe_stage = product;
    end

    if (OUT_CLK >= 0) begin : g_out_reg
      if (ASYNC) begin : g_async
        always @(posedge clock[OUT_CLK] or posedge clear[OUT_RST])
          if (clear[OUT_RST]) out_reg <= 37'b0;
          else if (enable[OUT_CE]) out_reg <= pipe_stage;
      end else begin : g_sync
        always @(posedge clock[OUT_CLK])
          if (clear[OUT_RST]) out_reg <= 37'b0;
          else if (enable[OUT_CE]) out_reg <= pipe_stage;
      end
      assign out_stage = out_reg;
    end else begin : g_out_direct
      assign out_stage = pipe_stage;
    end
  endgenerate

  // Outputs
  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = out_stage[35:0];
  assign SIGNEDP = out_stage[36];
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = a_stage[17:0];
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = b_stage[17:0];
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = c;
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a_stage[17:0];
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b_stage[17:0];

endmodule
