// Behavioural model of the 16 Kbit dual-port block RAM
//
// The array is 1,024 words of 18 bits. Ports of width 18 and 9 address
// words and half words, with ADx1 and ADx0 as the byte write enables at
// width 18. Ports of width 4, 2 and 1 address the 16 data bits of a word,
// leaving bits 8 and 17 out. Each port has its own write mode, output
// register and reset, and the chip selects must match CSDECODE. A signal
// mux other than the clock inversion stops the simulation.
//
// DATA_WIDTH_A of 36 is the 512 x 36 pseudo-dual-port mode of the sysMEM
// block (ECP5 family data sheet, sysMEM memory section), in which port A only
// writes and port B only reads. The pin roles follow the installed Yosys map
// for $__PDPW16KD_: DIA carries bits 17:0 and DIB bits 35:18, the word
// address is on AD[13:5], ADA0 to ADA3 enable the four 9-bit groups from the
// lowest up, and a 36-bit read returns bits 17:0 on DOA and bits 35:18 on
// DOB, while a narrower port B reads on DOB. Word a holds the 18-bit words
// 2a and 2a + 1, which is how that map lays out INITVAL. The memory usage
// guide was not at hand, so this order of the halves is the one the map
// assumes and has not been confirmed on a device. The read side uses RSTB,
// CEB, OCEB and REGMODE_B for both halves. WEA low or WEB high on an enabled
// edge in this mode is not described and stops the simulation.
//
// A read and a write of the same word on one edge are undefined in the
// device. This model returns old or new data depending on event order, so
// a design must not rely on it. Yosys adds bypass logic where the RTL needs
// a defined result.
`timescale 1ps/1ps
// Initial values, unused device parameters and string widths are intended
// in a simulation model
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter DIA17MUX = "DIA17",
  parameter DIA16MUX = "DIA16",
  parameter DIA15MUX = "DIA15",
  parameter DIA14MUX = "DIA14",
  parameter DIA13MUX = "DIA13",
  parameter DIA12MUX = "DIA12",
  parameter DIA11MUX = "DIA11",
  parameter DIA10MUX = "DIA10",
  parameter DIA9MUX = "DIA9",
  parameter DIA8MUX = "DIA8",
  parameter DIA7MUX = "DIA7",
  parameter DIA6MUX = "DIA6",
  parameter DIA5MUX = "DIA5",
  parameter DIA4MUX = "DIA4",
  parameter DIA3MUX = "DIA3",
  parameter DIA2MUX = "DIA2",
  parameter DIA1MUX = "DIA1",
  parameter DIA0MUX = "DIA0",
  parameter ADA13MUX = "ADA13",
  parameter ADA12MUX = "ADA12",
  parameter ADA11MUX = "ADA11",
  parameter ADA10MUX = "ADA10",
  parameter ADA9MUX = "ADA9",
  parameter ADA8MUX = "ADA8",
  parameter ADA7MUX = "ADA7",
  parameter ADA6MUX = "ADA6",
  parameter ADA5MUX = "ADA5",
  parameter ADA4MUX = "ADA4",
  parameter ADA3MUX = "ADA3",
  parameter ADA2MUX = "ADA2",
  parameter ADA1MUX = "ADA1",
  parameter ADA0MUX = "ADA0",
  parameter CEAMUX = "CEA",
  parameter OCEAMUX = "OCEA",
  parameter CLKAMUX = "CLKA",
  parameter WEAMUX = "WEA",
  parameter RSTAMUX = "RSTA",
  parameter CSA2MUX = "CSA2",
  parameter CSA1MUX = "CSA1",
  parameter CSA0MUX = "CSA0",
  parameter DOA17MUX = "DOA17",
  parameter DOA16MUX = "DOA16",
  parameter DOA15MUX = "DOA15",
  parameter DOA14MUX = "DOA14",
  parameter DOA13MUX = "DOA13",
  parameter DOA12MUX = "DOA12",
  parameter DOA11MUX = "DOA11",
  parameter DOA10MUX = "DOA10",
  parameter DOA9MUX = "DOA9",
  parameter DOA8MUX = "DOA8",
  parameter DOA7MUX = "DOA7",
  parameter DOA6MUX = "DOA6",
  parameter DOA5MUX = "DOA5",
  parameter DOA4MUX = "DOA4",
  parameter DOA3MUX = "DOA3",
  parameter DOA2MUX = "DOA2",
  parameter DOA1MUX = "DOA1",
  parameter DOA0MUX = "DOA0",
  parameter DIB17MUX = "DIB17",
  parameter DIB16MUX = "DIB16",
  parameter DIB15MUX = "DIB15",
  parameter DIB14MUX = "DIB14",
  parameter DIB13MUX = "DIB13",
  parameter DIB12MUX = "DIB12",
  parameter DIB11MUX = "DIB11",
  parameter DIB10MUX = "DIB10",
  parameter DIB9MUX = "DIB9",
  parameter DIB8MUX = "DIB8",
  parameter DIB7MUX = "DIB7",
  parameter DIB6MUX = "DIB6",
  parameter DIB5MUX = "DIB5",
  parameter DIB4MUX = "DIB4",
  parameter DIB3MUX = "DIB3",
  parameter DIB2MUX = "DIB2",
  parameter DIB1MUX = "DIB1",
  parameter DIB0MUX = "DIB0",
  parameter ADB13MUX = "ADB13",
  parameter ADB12MUX = "ADB12",
  parameter ADB11MUX = "ADB11",
  parameter ADB10MUX = "ADB10",
  parameter ADB9MUX = "ADB9",
  parameter ADB8MUX = "ADB8",
  parameter ADB7MUX = "ADB7",
  parameter ADB6MUX = "ADB6",
  parameter ADB5MUX = "ADB5",
  parameter ADB4MUX = "ADB4",
  parameter ADB3MUX = "ADB3",
  parameter ADB2MUX = "ADB2",
  parameter ADB1MUX = "ADB1",
  parameter ADB0MUX = "ADB0",
  parameter CEBMUX = "CEB",
  parameter OCEBMUX = "OCEB",
  parameter CLKBMUX = "CLKB",
  parameter WEBMUX = "WEB",
  parameter RSTBMUX = "RSTB",
  parameter CSB2MUX = "CSB2",
  parameter CSB1MUX = "CSB1",
  parameter CSB0MUX = "CSB0",
  parameter DOB17MUX = "DOB17",
  parameter DOB16MUX = "DOB16",
  parameter DOB15MUX = "DOB15",
  parameter DOB14MUX = "DOB14",
  parameter DOB13MUX = "DOB13",
  parameter DOB12MUX = "DOB12",
  parameter DOB11MUX = "DOB11",
  parameter DOB10MUX = "DOB10",
  parameter DOB9MUX = "DOB9",
  parameter DOB8MUX = "DOB8",
  parameter DOB7MUX = "DOB7",
  parameter DOB6MUX = "DOB6",
  parameter DOB5MUX = "DOB5",
  parameter DOB4MUX = "DOB4",
  parameter DOB3MUX = "DOB3",
  parameter DOB2MUX = "DOB2",
  parameter DOB1MUX = "DOB1",
  parameter DOB0MUX = "DOB0",
  parameter WID = 0,
  parameter GSR = "ENABLED",
  parameter INITVAL_00 = 320'h0,
  parameter INITVAL_01 = 320'h0,
  parameter INITVAL_02 = 320'h0,
  parameter INITVAL_03 = 320'h0,
  parameter INITVAL_04 = 320'h0,
  parameter INITVAL_05 = 320'h0,
  parameter INITVAL_06 = 320'h0,
  parameter INITVAL_07 = 320'h0,
  parameter INITVAL_08 = 320'h0,
  parameter INITVAL_09 = 320'h0,
  parameter INITVAL_0A = 320'h0,
  parameter INITVAL_0B = 320'h0,
  parameter INITVAL_0C = 320'h0,
  parameter INITVAL_0D = 320'h0,
  parameter INITVAL_0E = 320'h0,
  parameter INITVAL_0F = 320'h0,
  parameter INITVAL_10 = 320'h0,
  parameter INITVAL_11 = 320'h0,
  parameter INITVAL_12 = 320'h0,
  parameter INITVAL_13 = 320'h0,
  parameter INITVAL_14 = 320'h0,
  parameter INITVAL_15 = 320'h0,
  parameter INITVAL_16 = 320'h0,
  parameter INITVAL_17 = 320'h0,
  parameter INITVAL_18 = 320'h0,
  parameter INITVAL_19 = 320'h0,
  parameter INITVAL_1A = 320'h0,
  parameter INITVAL_1B = 320'h0,
  parameter INITVAL_1C = 320'h0,
  parameter INITVAL_1D = 320'h0,
  parameter INITVAL_1E = 320'h0,
  parameter INITVAL_1F = 320'h0,
  parameter INITVAL_20 = 320'h0,
  parameter INITVAL_21 = 320'h0,
  parameter INITVAL_22 = 320'h0,
  parameter INITVAL_23 = 320'h0,
  parameter INITVAL_24 = 320'h0,
  parameter INITVAL_25 = 320'h0,
  parameter INITVAL_26 = 320'h0,
  parameter INITVAL_27 = 320'h0,
  parameter INITVAL_28 = 320'h0,
  parameter INITVAL_29 = 320'h0,
  parameter INITVAL_2A = 320'h0,
  parameter INITVAL_2B = 320'h0,
  parameter INITVAL_2C = 320'h0,
  parameter INITVAL_2D = 320'h0,
  parameter INITVAL_2E = 320'h0,
  parameter INITVAL_2F = 320'h0,
  parameter INITVAL_30 = 320'h0,
  parameter INITVAL_31 = 320'h0,
  parameter INITVAL_32 = 320'h0,
  parameter INITVAL_33 = 320'h0,
  parameter INITVAL_34 = 320'h0,
  parameter INITVAL_35 = 320'h0,
  parameter INITVAL_36 = 320'h0,
  parameter INITVAL_37 = 320'h0,
  parameter INITVAL_38 = 320'h0,
  parameter INITVAL_39 = 320'h0,
  parameter INITVAL_3A = 320'h0,
  parameter INITVAL_3B = 320'h0,
  parameter INITVAL_3C = 320'h0,
  parameter INITVAL_3D = 320'h0,
  parameter INITVAL_3E = 320'h0,
  parameter INITVAL_3F = 320'h0,
  parameter INIT_DATA = "STATIC"
) (
  input  DIA17,
  input  DIA16,
  input  DIA15,
  input  DIA14,
  input  DIA13,
  input  DIA12,
  input  DIA11,
  input  DIA10,
  input  DIA9,
  input  DIA8,
  input  DIA7,
  input  DIA6,
  input  DIA5,
  input  DIA4,
  input  DIA3,
  input  DIA2,
  input  DIA1,
  input  DIA0,
  input  ADA13,
  input  ADA12,
  input  ADA11,
  input  ADA10,
  input  ADA9,
  input  ADA8,
  input  ADA7,
  input  ADA6,
  input  ADA5,
  input  ADA4,
  input  ADA3,
  input  ADA2,
  input  ADA1,
  input  ADA0,
  input  CEA,
  input  OCEA,
  input  CLKA,
  input  WEA,
  input  RSTA,
  input  CSA2,
  input  CSA1,
  input  CSA0,
  input  DIB17,
  input  DIB16,
  input  DIB15,
  input  DIB14,
  input  DIB13,
  input  DIB12,
  input  DIB11,
  input  DIB10,
  input  DIB9,
  input  DIB8,
  input  DIB7,
  input  DIB6,
  input  DIB5,
  input  DIB4,
  input  DIB3,
  input  DIB2,
  input  DIB1,
  input  DIB0,
  input  ADB13,
  input  ADB12,
  input  ADB11,
  input  ADB10,
  input  ADB9,
  input  ADB8,
  input  ADB7,
  input  ADB6,
  input  ADB5,
  input  ADB4,
  input  ADB3,
  input  ADB2,
  input  ADB1,
  input  ADB0,
  input  CEB,
  input  OCEB,
  input  CLKB,
  input  WEB,
  input  RSTB,
  input  CSB2,
  input  CSB1,
  input  CSB0,
  output DOA17,
  output DOA16,
  output DOA15,
  output DOA14,
  output DOA13,
  output DOA12,
  output DOA11,
  output DOA10,
  output DOA9,
  output DOA8,
  output DOA7,
  output DOA6,
  output DOA5,
  output DOA4,
  output DOA3,
  output DOA2,
  output DOA1,
  output DOA0,
  output DOB17,
  output DOB16,
  output DOB15,
  output DOB14,
  output DOB13,
  output DOB12,
  output DOB11,
  output DOB10,
  output DOB9,
  output DOB8,
  output DOB7,
  output DOB6,
  output DOB5,
  output DOB4,
  output DOB3,
  output DOB2,
  output DOB1,
  output DOB0
);

  initial begin
    if ((DATA_WIDTH_A != 1 && DATA_WIDTH_A != 2 && DATA_WIDTH_A != 4 && DATA_WIDTH_A != 9 && DATA_WIDTH_A != 18
         && DATA_WIDTH_A != 36) ||
        (DATA_WIDTH_B != 1 && DATA_WIDTH_B != 2 && DATA_WIDTH_B != 4 && DATA_WIDTH_B != 9 && DATA_WIDTH_B != 18
         && DATA_WIDTH_B != 36))
      $fatal(1, "DP16KD %m: data width must be 1, 2, 4, 9, 18 or 36");
    if (DATA_WIDTH_B == 36 && DATA_WIDTH_A != 36)
      $fatal(1, "DP16KD %m: a 36-bit read needs the 36-bit write of the pseudo-dual-port mode on port A");
    if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
      $fatal(1, "DP16KD %m: REGMODE must be NOREG or OUTREG");
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "DP16KD %m: RESETMODE must be SYNC or ASYNC");
    if ((WRITEMODE_A != "NORMAL" && WRITEMODE_A != "WRITETHROUGH" && WRITEMODE_A != "READBEFOREWRITE") ||
        (WRITEMODE_B != "NORMAL" && WRITEMODE_B != "WRITETHROUGH" && WRITEMODE_B != "READBEFOREWRITE"))
      $fatal(1, "DP16KD %m: WRITEMODE not recognised");
    if ((CLKAMUX != "CLKA" && CLKAMUX != "INV") || (CLKBMUX != "CLKB" && CLKBMUX != "INV"))
      $fatal(1, "DP16KD %m: clock mux must be the clock or INV");
    if (DIA17MUX != "DIA17") $fatal(1, "DP16KD %m: DIA17MUX \"%0s\" is not modelled", DIA17MUX);
    if (DIA16MUX != "DIA16") $fatal(1, "DP16KD %m: DIA16MUX \"%0s\" is not modelled", DIA16MUX);
    if (DIA15MUX != "DIA15") $fatal(1, "DP16KD %m: DIA15MUX \"%0s\" is not modelled", DIA15MUX);
    if (DIA14MUX != "DIA14") $fatal(1, "DP16KD %m: DIA14MUX \"%0s\" is not modelled", DIA14MUX);
    if (DIA13MUX != "DIA13") $fatal(1, "DP16KD %m: DIA13MUX \"%0s\" is not modelled", DIA13MUX);
    if (DIA12MUX != "DIA12") $fatal(1, "DP16KD %m: DIA12MUX \"%0s\" is not modelled", DIA12MUX);
    if (DIA11MUX != "DIA11") $fatal(1, "DP16KD %m: DIA11MUX \"%0s\" is not modelled", DIA11MUX);
    if (DIA10MUX != "DIA10") $fatal(1, "DP16KD %m: DIA10MUX \"%0s\" is not modelled", DIA10MUX);
    if (DIA9MUX != "DIA9") $fatal(1, "DP16KD %m: DIA9MUX \"%0s\" is not modelled", DIA9MUX);
    if (DIA8MUX != "DIA8") $fatal(1, "DP16KD %m: DIA8MUX \"%0s\" is not modelled", DIA8MUX);
    if (DIA7MUX != "DIA7") $fatal(1, "DP16KD %m: DIA7MUX \"%0s\" is not modelled", DIA7MUX);
    if (DIA6MUX != "DIA6") $fatal(1, "DP16KD %m: DIA6MUX \"%0s\" is not modelled", DIA6MUX);
    if (DIA5MUX != "DIA5") $fatal(1, "DP16KD %m: DIA5MUX \"%0s\" is not modelled", DIA5MUX);
    if (DIA4MUX != "DIA4") $fatal(1, "DP16KD %m: DIA4MUX \"%0s\" is not modelled", DIA4MUX);
    if (DIA3MUX != "DIA3") $fatal(1, "DP16KD %m: DIA3MUX \"%0s\" is not modelled", DIA3MUX);
    if (DIA2MUX != "DIA2") $fatal(1, "DP16KD %m: DIA2MUX \"%0s\" is not modelled", DIA2MUX);
    if (DIA1MUX != "DIA1") $fatal(1, "DP16KD %m: DIA1MUX \"%0s\" is not modelled", DIA1MUX);
    if (DIA0MUX != "DIA0") $fatal(1, "DP16KD %m: DIA0MUX \"%0s\" is not modelled", DIA0MUX);
    if (ADA13MUX != "ADA13") $fatal(1, "DP16KD %m: ADA13MUX \"%0s\" is not modelled", ADA13MUX);
    if (ADA12MUX != "ADA12") $fatal(1, "DP16KD %m: ADA12MUX \"%0s\" is not modelled", ADA12MUX);
    if (ADA11MUX != "ADA11") $fatal(1, "DP16KD %m: ADA11MUX \"%0s\" is not modelled", ADA11MUX);
    if (ADA10MUX != "ADA10") $fatal(1, "DP16KD %m: ADA10MUX \"%0s\" is not modelled", ADA10MUX);
    if (ADA9MUX != "ADA9") $fatal(1, "DP16KD %m: ADA9MUX \"%0s\" is not modelled", ADA9MUX);
    if (ADA8MUX != "ADA8") $fatal(1, "DP16KD %m: ADA8MUX \"%0s\" is not modelled", ADA8MUX);
    if (ADA7MUX != "ADA7") $fatal(1, "DP16KD %m: ADA7MUX \"%0s\" is not modelled", ADA7MUX);
    if (ADA6MUX != "ADA6") $fatal(1, "DP16KD %m: ADA6MUX \"%0s\" is not modelled", ADA6MUX);
    if (ADA5MUX != "ADA5") $fatal(1, "DP16KD %m: ADA5MUX \"%0s\" is not modelled", ADA5MUX);
    if (ADA4MUX != "ADA4") $fatal(1, "DP16KD %m: ADA4MUX \"%0s\" is not modelled", ADA4MUX);
    if (ADA3MUX != "ADA3") $fatal(1, "DP16KD %m: ADA3MUX \"%0s\" is not modelled", ADA3MUX);
    if (ADA2MUX != "ADA2") $fatal(1, "DP16KD %m: ADA2MUX \"%0s\" is not modelled", ADA2MUX);
    if (ADA1MUX != "ADA1") $fatal(1, "DP16KD %m: ADA1MUX \"%0s\" is not modelled", ADA1MUX);
    if (ADA0MUX != "ADA0") $fatal(1, "DP16KD %m: ADA0MUX \"%0s\" is not modelled", ADA0MUX);
    if (CEAMUX != "CEA") $fatal(1, "DP16KD %m: CEAMUX \"%0s\" is not modelled", CEAMUX);
    if (OCEAMUX != "OCEA") $fatal(1, "DP16KD %m: OCEAMUX \"%0s\" is not modelled", OCEAMUX);
    if (WEAMUX != "WEA") $fatal(1, "DP16KD %m: WEAMUX \"%0s\" is not modelled", WEAMUX);
    if (RSTAMUX != "RSTA") $fatal(1, "DP16KD %m: RSTAMUX \"%0s\" is not modelled", RSTAMUX);
    if (CSA2MUX != "CSA2") $fatal(1, "DP16KD %m: CSA2MUX \"%0s\" is not modelled", CSA2MUX);
    if (CSA1MUX != "CSA1") $fatal(1, "DP16KD %m: CSA1MUX \"%0s\" is not modelled", CSA1MUX);
    if (CSA0MUX != "CSA0") $fatal(1, "DP16KD %m: CSA0MUX \"%0s\" is not modelled", CSA0MUX);
    if (DOA17MUX != "DOA17") $fatal(1, "DP16KD %m: DOA17MUX \"%0s\" is not modelled", DOA17MUX);
    if (DOA16MUX != "DOA16") $fatal(1, "DP16KD %m: DOA16MUX \"%0s\" is not modelled", DOA16MUX);
    if (DOA15MUX != "DOA15") $fatal(1, "DP16KD %m: DOA15MUX \"%0s\" is not modelled", DOA15MUX);
    if (DOA14MUX != "DOA14") $fatal(1, "DP16KD %m: DOA14MUX \"%0s\" is not modelled", DOA14MUX);
    if (DOA13MUX != "DOA13") $fatal(1, "DP16KD %m: DOA13MUX \"%0s\" is not modelled", DOA13MUX);
    if (DOA12MUX != "DOA12") $fatal(1, "DP16KD %m: DOA12MUX \"%0s\" is not modelled", DOA12MUX);
    if (DOA11MUX != "DOA11") $fatal(1, "DP16KD %m: DOA11MUX \"%0s\" is not modelled", DOA11MUX);
    if (DOA10MUX != "DOA10") $fatal(1, "DP16KD %m: DOA10MUX \"%0s\" is not modelled", DOA10MUX);
    if (DOA9MUX != "DOA9") $fatal(1, "DP16KD %m: DOA9MUX \"%0s\" is not modelled", DOA9MUX);
    if (DOA8MUX != "DOA8") $fatal(1, "DP16KD %m: DOA8MUX \"%0s\" is not modelled", DOA8MUX);
    if (DOA7MUX != "DOA7") $fatal(1, "DP16KD %m: DOA7MUX \"%0s\" is not modelled", DOA7MUX);
    if (DOA6MUX != "DOA6") $fatal(1, "DP16KD %m: DOA6MUX \"%0s\" is not modelled", DOA6MUX);
    if (DOA5MUX != "DOA5") $fatal(1, "DP16KD %m: DOA5MUX \"%0s\" is not modelled", DOA5MUX);
    if (DOA4MUX != "DOA4") $fatal(1, "DP16KD %m: DOA4MUX \"%0s\" is not modelled", DOA4MUX);
    if (DOA3MUX != "DOA3") $fatal(1, "DP16KD %m: DOA3MUX \"%0s\" is not modelled", DOA3MUX);
    if (DOA2MUX != "DOA2") $fatal(1, "DP16KD %m: DOA2MUX \"%0s\" is not modelled", DOA2MUX);
    if (DOA1MUX != "DOA1") $fatal(1, "DP16KD %m: DOA1MUX \"%0s\" is not modelled", DOA1MUX);
    if (DOA0MUX != "DOA0") $fatal(1, "DP16KD %m: DOA0MUX \"%0s\" is not modelled", DOA0MUX);
    if (DIB17MUX != "DIB17") $fatal(1, "DP16KD %m: DIB17MUX \"%0s\" is not modelled", DIB17MUX);
    if (DIB16MUX != "DIB16") $fatal(1, "DP16KD %m: DIB16MUX \"%0s\" is not modelled", DIB16MUX);
    if (DIB15MUX != "DIB15") $fatal(1, "DP16KD %m: DIB15MUX \"%0s\" is not modelled", DIB15MUX);
    if (DIB14MUX != "DIB14") $fatal(1, "DP16KD %m: DIB14MUX \"%0s\" is not modelled", DIB14MUX);
    if (DIB13MUX != "DIB13") $fatal(1, "DP16KD %m: DIB13MUX \"%0s\" is not modelled", DIB13MUX);
    if (DIB12MUX != "DIB12") $fatal(1, "DP16KD %m: DIB12MUX \"%0s\" is not modelled", DIB12MUX);
    if (DIB11MUX != "DIB11") $fatal(1, "DP16KD %m: DIB11MUX \"%0s\" is not modelled", DIB11MUX);
    if (DIB10MUX != "DIB10") $fatal(1, "DP16KD %m: DIB10MUX \"%0s\" is not modelled", DIB10MUX);
    if (DIB9MUX != "DIB9") $fatal(1, "DP16KD %m: DIB9MUX \"%0s\" is not modelled", DIB9MUX);
    if (DIB8MUX != "DIB8") $fatal(1, "DP16KD %m: DIB8MUX \"%0s\" is not modelled", DIB8MUX);
    if (DIB7MUX != "DIB7") $fatal(1, "DP16KD %m: DIB7MUX \"%0s\" is not modelled", DIB7MUX);
    if (DIB6MUX != "DIB6") $fatal(1, "DP16KD %m: DIB6MUX \"%0s\" is not modelled", DIB6MUX);
    if (DIB5MUX != "DIB5") $fatal(1, "DP16KD %m: DIB5MUX \"%0s\" is not modelled", DIB5MUX);
    if (DIB4MUX != "DIB4") $fatal(1, "DP16KD %m: DIB4MUX \"%0s\" is not modelled", DIB4MUX);
    if (DIB3MUX != "DIB3") $fatal(1, "DP16KD %m: DIB3MUX \"%0s\" is not modelled", DIB3MUX);
    if (DIB2MUX != "DIB2") $fatal(1, "DP16KD %m: DIB2MUX \"%0s\" is not modelled", DIB2MUX);
    if (DIB1MUX != "DIB1") $fatal(1, "DP16KD %m: DIB1MUX \"%0s\" is not modelled", DIB1MUX);
    if (DIB0MUX != "DIB0") $fatal(1, "DP16KD %m: DIB0MUX \"%0s\" is not modelled", DIB0MUX);
    if (ADB13MUX != "ADB13") $fatal(1, "DP16KD %m: ADB13MUX \"%0s\" is not modelled", ADB13MUX);
    if (ADB12MUX != "ADB12") $fatal(1, "DP16KD %m: ADB12MUX \"%0s\" is not modelled", ADB12MUX);
    if (ADB11MUX != "ADB11") $fatal(1, "DP16KD %m: ADB11MUX \"%0s\" is not modelled", ADB11MUX);
    if (ADB10MUX != "ADB10") $fatal(1, "DP16KD %m: ADB10MUX \"%0s\" is not modelled", ADB10MUX);
    if (ADB9MUX != "ADB9") $fatal(1, "DP16KD %m: ADB9MUX \"%0s\" is not modelled", ADB9MUX);
    if (ADB8MUX != "ADB8") $fatal(1, "DP16KD %m: ADB8MUX \"%0s\" is not modelled", ADB8MUX);
    if (ADB7MUX != "ADB7") $fatal(1, "DP16KD %m: ADB7MUX \"%0s\" is not modelled", ADB7MUX);
    if (ADB6MUX != "ADB6") $fatal(1, "DP16KD %m: ADB6MUX \"%0s\" is not modelled", ADB6MUX);
    if (ADB5MUX != "ADB5") $fatal(1, "DP16KD %m: ADB5MUX \"%0s\" is not modelled", ADB5MUX);
    if (ADB4MUX != "ADB4") $fatal(1, "DP16KD %m: ADB4MUX \"%0s\" is not modelled", ADB4MUX);
    if (ADB3MUX != "ADB3") $fatal(1, "DP16KD %m: ADB3MUX \"%0s\" is not modelled", ADB3MUX);
    if (ADB2MUX != "ADB2") $fatal(1, "DP16KD %m: ADB2MUX \"%0s\" is not modelled", ADB2MUX);
    if (ADB1MUX != "ADB1") $fatal(1, "DP16KD %m: ADB1MUX \"%0s\" is not modelled", ADB1MUX);
    if (ADB0MUX != "ADB0") $fatal(1, "DP16KD %m: ADB0MUX \"%0s\" is not modelled", ADB0MUX);
    if (CEBMUX != "CEB") $fatal(1, "DP16KD %m: CEBMUX \"%0s\" is not modelled", CEBMUX);
    if (OCEBMUX != "OCEB") $fatal(1, "DP16KD %m: OCEBMUX \"%0s\" is not modelled", OCEBMUX);
    if (WEBMUX != "WEB") $fatal(1, "DP16KD %m: WEBMUX \"%0s\" is not modelled", WEBMUX);
    if (RSTBMUX != "RSTB") $fatal(1, "DP16KD %m: RSTBMUX \"%0s\" is not modelled", RSTBMUX);
    if (CSB2MUX != "CSB2") $fatal(1, "DP16KD %m: CSB2MUX \"%0s\" is not modelled", CSB2MUX);
    if (CSB1MUX != "CSB1") $fatal(1, "DP16KD %m: CSB1MUX \"%0s\" is not modelled", CSB1MUX);
    if (CSB0MUX != "CSB0") $fatal(1, "DP16KD %m: CSB0MUX \"%0s\" is not modelled", CSB0MUX);
    if (DOB17MUX != "DOB17") $fatal(1, "DP16KD %m: DOB17MUX \"%0s\" is not modelled", DOB17MUX);
    if (DOB16MUX != "DOB16") $fatal(1, "DP16KD %m: DOB16MUX \"%0s\" is not modelled", DOB16MUX);
    if (DOB15MUX != "DOB15") $fatal(1, "DP16KD %m: DOB15MUX \"%0s\" is not modelled", DOB15MUX);
    if (DOB14MUX != "DOB14") $fatal(1, "DP16KD %m: DOB14MUX \"%0s\" is not modelled", DOB14MUX);
    if (DOB13MUX != "DOB13") $fatal(1, "DP16KD %m: DOB13MUX \"%0s\" is not modelled", DOB13MUX);
    if (DOB12MUX != "DOB12") $fatal(1, "DP16KD %m: DOB12MUX \"%0s\" is not modelled", DOB12MUX);
    if (DOB11MUX != "DOB11") $fatal(1, "DP16KD %m: DOB11MUX \"%0s\" is not modelled", DOB11MUX);
    if (DOB10MUX != "DOB10") $fatal(1, "DP16KD %m: DOB10MUX \"%0s\" is not modelled", DOB10MUX);
    if (DOB9MUX != "DOB9") $fatal(1, "DP16KD %m: DOB9MUX \"%0s\" is not modelled", DOB9MUX);
    if (DOB8MUX != "DOB8") $fatal(1, "DP16KD %m: DOB8MUX \"%0s\" is not modelled", DOB8MUX);
    if (DOB7MUX != "DOB7") $fatal(1, "DP16KD %m: DOB7MUX \"%0s\" is not modelled", DOB7MUX);
    if (DOB6MUX != "DOB6") $fatal(1, "DP16KD %m: DOB6MUX \"%0s\" is not modelled", DOB6MUX);
    if (DOB5MUX != "DOB5") $fatal(1, "DP16KD %m: DOB5MUX \"%0s\" is not modelled", DOB5MUX);
    if (DOB4MUX != "DOB4") $fatal(1, "DP16KD %m: DOB4MUX \"%0s\" is not modelled", DOB4MUX);
    if (DOB3MUX != "DOB3") $fatal(1, "DP16KD %m: DOB3MUX \"%0s\" is not modelled", DOB3MUX);
    if (DOB2MUX != "DOB2") $fatal(1, "DP16KD %m: DOB2MUX \"%0s\" is not modelled", DOB2MUX);
    if (DOB1MUX != "DOB1") $fatal(1, "DP16KD %m: DOB1MUX \"%0s\" is not modelled", DOB1MUX);
    if (DOB0MUX != "DOB0") $fatal(1, "DP16KD %m: DOB0MUX \"%0s\" is not modelled", DOB0MUX);
  end

  // Array and its initial contents, 16 words of 18 bits in every 20 bits of INITVAL
  reg [17:0] memory [0:1023];

  task automatic load_init(input integer block, input [319:0] value);
    integer word;
    for (word = 0; word < 16; word = word + 1) memory[block * 16 + word] = value[word * 20 +: 18];
  endtask

  initial begin
    load_init(0, INITVAL_00);
    load_init(1, INITVAL_01);
    load_init(2, INITVAL_02);
    load_init(3, INITVAL_03);
    load_init(4, INITVAL_04);
    load_init(5, INITVAL_05);
    load_init(6, INITVAL_06);
    load_init(7, INITVAL_07);
    load_init(8, INITVAL_08);
    load_init(9, INITVAL_09);
    load_init(10, INITVAL_0A);
    load_init(11, INITVAL_0B);
    load_init(12, INITVAL_0C);
    load_init(13, INITVAL_0D);
    load_init(14, INITVAL_0E);
    load_init(15, INITVAL_0F);
    load_init(16, INITVAL_10);
    load_init(17, INITVAL_11);
    load_init(18, INITVAL_12);
    load_init(19, INITVAL_13);
    load_init(20, INITVAL_14);
    load_init(21, INITVAL_15);
    load_init(22, INITVAL_16);
    load_init(23, INITVAL_17);
    load_init(24, INITVAL_18);
    load_init(25, INITVAL_19);
    load_init(26, INITVAL_1A);
    load_init(27, INITVAL_1B);
    load_init(28, INITVAL_1C);
    load_init(29, INITVAL_1D);
    load_init(30, INITVAL_1E);
    load_init(31, INITVAL_1F);
    load_init(32, INITVAL_20);
    load_init(33, INITVAL_21);
    load_init(34, INITVAL_22);
    load_init(35, INITVAL_23);
    load_init(36, INITVAL_24);
    load_init(37, INITVAL_25);
    load_init(38, INITVAL_26);
    load_init(39, INITVAL_27);
    load_init(40, INITVAL_28);
    load_init(41, INITVAL_29);
    load_init(42, INITVAL_2A);
    load_init(43, INITVAL_2B);
    load_init(44, INITVAL_2C);
    load_init(45, INITVAL_2D);
    load_init(46, INITVAL_2E);
    load_init(47, INITVAL_2F);
    load_init(48, INITVAL_30);
    load_init(49, INITVAL_31);
    load_init(50, INITVAL_32);
    load_init(51, INITVAL_33);
    load_init(52, INITVAL_34);
    load_init(53, INITVAL_35);
    load_init(54, INITVAL_36);
    load_init(55, INITVAL_37);
    load_init(56, INITVAL_38);
    load_init(57, INITVAL_39);
    load_init(58, INITVAL_3A);
    load_init(59, INITVAL_3B);
    load_init(60, INITVAL_3C);
    load_init(61, INITVAL_3D);
    load_init(62, INITVAL_3E);
    load_init(63, INITVAL_3F);
  end

  // Chip select codes, written as "0bxxx"
  function [2:0] decode(input [8*5-1:0] text);
    decode = {text[16], text[8], text[0]};
  endfunction

  // Bits of the array seen by a port of a given width at a given address
  function [35:0] read_port(input integer width, input [13:0] address);
    reg [17:0] word;
    reg [15:0] data;
    begin
      word = memory[address[13:4]];
      data = {word[16:9], word[7:0]};
      case (width)
        36: read_port = {memory[{address[13:5], 1'b1}], memory[{address[13:5], 1'b0}]};
        18: read_port = {18'b0, word};
        9: read_port = {27'b0, address[3] ? word[17:9] : word[8:0]};
        4: read_port = {32'b0, data[address[3:2] * 4 +: 4]};
        2: read_port = {34'b0, data[address[3:1] * 2 +: 2]};
        default: read_port = {35'b0, data[address[3:0]]};
      endcase
    end
  endfunction

  task automatic write_port(input integer width, input [13:0] address, input [35:0] value);
    reg [17:0] word;
    reg [15:0] data;
    begin
      if (width == 36) begin
        word = memory[{address[13:5], 1'b0}];
        if (address[0]) word[8:0] = value[8:0];
        if (address[1]) word[17:9] = value[17:9];
        memory[{address[13:5], 1'b0}] = word;
        word = memory[{address[13:5], 1'b1}];
        if (address[2]) word[8:0] = value[26:18];
        if (address[3]) word[17:9] = value[35:27];
        memory[{address[13:5], 1'b1}] = word;
      end else begin
        word = memory[address[13:4]];
        data = {word[16:9], word[7:0]};
        case (width)
          18: begin
            if (address[0]) word[8:0] = value[8:0];
            if (address[1]) word[17:9] = value[17:9];
          end
          9: if (address[3]) word[17:9] = value[8:0]; else word[8:0] = value[8:0];
          4: data[address[3:2] * 4 +: 4] = value[3:0];
          2: data[address[3:1] * 2 +: 2] = value[1:0];
          default: data[address[3:0]] = value[0];
        endcase
        if (width < 9) begin
          word[16:9] = data[15:8];
          word[7:0] = data[7:0];
        end
        memory[address[13:4]] = word;
      end
    end
  endtask

  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        clock_a = (CLKAMUX == "INV") ? !CLKA : CLKA;
  wire        clock_b = (CLKBMUX == "INV") ? !CLKB : CLKB;
  wire        select_a = ({CSA2, CSA1, CSA0} === decode(CSDECODE_A));
  wire        select_b = ({CSB2, CSB1, CSB0} === decode(CSDECODE_B));
  wire        async_reset_a = (RESETMODE == "ASYNC") && (RSTA === 1'b1);
  wire        async_reset_b = (RESETMODE == "ASYNC") && (RSTB === 1'b1);

  // Port A, write only in the pseudo-dual-port mode
  localparam bit PSEUDO_DUAL = (DATA_WIDTH_A == 36);
  localparam bit WIDE_READ = (DATA_WIDTH_B == 36);

  reg [17:0] latch_a = 18'b0;
  reg [17:0] output_a = 18'b0;

  always @(posedge clock_a or posedge async_reset_a)
    if (PSEUDO_DUAL) begin
      if (!async_reset_a && CEA === 1'b1 && select_a) begin
        if (WEA !== 1'b1) $fatal(1, "DP16KD %m: WEA low in the pseudo-dual-port mode is not modelled");
        write_port(36, address_a, {data_b, data_a});
      end
    end else if (async_reset_a) begin
      latch_a <= 18'b0;
    end else if (RESETMODE == "SYNC" && RSTA === 1'b1) begin
      latch_a <= 18'b0;
    end else if (CEA === 1'b1 && select_a) begin
      if (WEA === 1'b1) begin
        if (WRITEMODE_A == "READBEFOREWRITE") latch_a <= read_port(DATA_WIDTH_A, address_a);
        write_port(DATA_WIDTH_A, address_a, data_a);
        if (WRITEMODE_A == "WRITETHROUGH") latch_a <= read_port(DATA_WIDTH_A, address_a);
      end else begin
        latch_a <= read_port(DATA_WIDTH_A, address_a);
      end
    end

  always @(posedge clock_a or posedge async_reset_a)
    if (async_reset_a) output_a <= 18'b0;
    else if (RESETMODE == "SYNC" && RSTA === 1'b1) output_a <= 18'b0;
    else if (OCEA !== 1'b0) output_a <= latch_a;

  // Port B, which also drives DOA on a 36-bit read
  reg [35:0] latch_b = 36'b0;
  reg [35:0] output_b = 36'b0;

  always @(posedge clock_b or posedge async_reset_b)
    if (async_reset_b) begin
      latch_b <= 36'b0;
    end else if (RESETMODE == "SYNC" && RSTB === 1'b1) begin
      latch_b <= 36'b0;
    end else if (CEB === 1'b1 && select_b) begin
      if (WEB === 1'b1) begin
        if (PSEUDO_DUAL) $fatal(1, "DP16KD %m: WEB high in the pseudo-dual-port mode is not modelled");
        if (WRITEMODE_B == "READBEFOREWRITE") latch_b <= read_port(DATA_WIDTH_B, address_b);
        write_port(DATA_WIDTH_B, address_b, {18'b0, data_b});
        if (WRITEMODE_B == "WRITETHROUGH") latch_b <= read_port(DATA_WIDTH_B, address_b);
      end else begin
        latch_b <= read_port(DATA_WIDTH_B, address_b);
      end
    end

  always @(posedge clock_b or posedge async_reset_b)
    if (async_reset_b) output_b <= 36'b0;
    else if (RESETMODE == "SYNC" && RSTB === 1'b1) output_b <= 36'b0;
    else if (OCEB !== 1'b0) output_b <= latch_b;

  wire [35:0] read_b = (REGMODE_B == "OUTREG") ? output_b : latch_b;
  wire [17:0] read_a = WIDE_READ ? read_b[17:0] : (REGMODE_A == "OUTREG") ? output_a : latch_a;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = read_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = WIDE_READ ? read_b[35:18] : read_b[17:0];

endmodule
