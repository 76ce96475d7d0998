# Track-before-detect integrator pinout, LFE5U-85F in CABGA756

BANK 0 VCCIO 3.3 V;
BANK 1 VCCIO 3.3 V;
BANK 2 VCCIO 2.5 V;
BANK 3 VCCIO 2.5 V;
BANK 4 VCCIO 3.3 V;
BANK 6 VCCIO 2.5 V;
BANK 7 VCCIO 2.5 V;
BANK 8 VCCIO 3.3 V;

# Board oscillator
LOCATE COMP "clk25" SITE "B29";
IOBUF PORT "clk25" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk25" 25 MHZ;

# Video link
# Each port is the true pin of its pair, and the complement pin next to it is
# taken by the receiver, so it never carries another signal. The board has no
# termination resistor at the receiver, so the on-chip 100 ohm one is enabled.
LOCATE COMP "link_clk" SITE "P6";
IOBUF PORT "link_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link_clk" 240 MHZ;
LOCATE COMP "link_data[0]" SITE "N3";
LOCATE COMP "link_data[1]" SITE "K6";
IOBUF PORT "link_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;

# Antenna
# Pulled down, so an open slip ring reads as missing pulses and drops lock
LOCATE COMP "acp" SITE "L2";
LOCATE COMP "arp" SITE "L3";
IOBUF PORT "acp" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
IOBUF PORT "arp" IO_TYPE=LVCMOS25 PULLMODE=DOWN;

# Ethernet A receive
LOCATE COMP "eth_a_rxc" SITE "P27";
IOBUF PORT "eth_a_rxc" IO_TYPE=LVCMOS25;
FREQUENCY PORT "eth_a_rxc" 125 MHZ;
LOCATE COMP "eth_a_rx_ctl" SITE "N27";
LOCATE COMP "eth_a_rxd[0]" SITE "N26";
LOCATE COMP "eth_a_rxd[1]" SITE "N30";
LOCATE COMP "eth_a_rxd[2]" SITE "N29";
LOCATE COMP "eth_a_rxd[3]" SITE "L26";
IOBUF PORT "eth_a_rx_ctl" IO_TYPE=LVCMOS25;
IOBUF PORT "eth_a_rxd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "eth_a_rxd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "eth_a_rxd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "eth_a_rxd[3]" IO_TYPE=LVCMOS25;

# Ethernet A transmit
LOCATE COMP "eth_a_txc" SITE "K27";
LOCATE COMP "eth_a_tx_ctl" SITE "K26";
LOCATE COMP "eth_a_txd[0]" SITE "K28";
LOCATE COMP "eth_a_txd[1]" SITE "L29";
LOCATE COMP "eth_a_txd[2]" SITE "H27";
LOCATE COMP "eth_a_txd[3]" SITE "H28";
IOBUF PORT "eth_a_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "eth_a_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "eth_a_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "eth_a_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "eth_a_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "eth_a_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# Ethernet A management
LOCATE COMP "eth_a_mdc" SITE "L31";
LOCATE COMP "eth_a_mdio" SITE "L30";
LOCATE COMP "eth_a_phy_reset_n" SITE "J29";
LOCATE COMP "eth_a_phy_int_n" SITE "K29";
IOBUF PORT "eth_a_mdc" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "eth_a_mdio" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
IOBUF PORT "eth_a_phy_reset_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "eth_a_phy_int_n" IO_TYPE=LVCMOS25 PULLMODE=UP;

# Ethernet B receive
LOCATE COMP "eth_b_rxc" SITE "R26";
IOBUF PORT "eth_b_rxc" IO_TYPE=LVCMOS25;
FREQUENCY PORT "eth_b_rxc" 125 MHZ;
LOCATE COMP "eth_b_rx_ctl" SITE "P28";
LOCATE COMP "eth_b_rxd[0]" SITE "P29";
LOCATE COMP "eth_b_rxd[1]" SITE "R27";
LOCATE COMP "eth_b_rxd[2]" SITE "T27";
LOCATE COMP "eth_b_rxd[3]" SITE "U27";
IOBUF PORT "eth_b_rx_ctl" IO_TYPE=LVCMOS25;
IOBUF PORT "eth_b_rxd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "eth_b_rxd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "eth_b_rxd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "eth_b_rxd[3]" IO_TYPE=LVCMOS25;

# Ethernet B transmit
LOCATE COMP "eth_b_txc" SITE "R29";
LOCATE COMP "eth_b_tx_ctl" SITE "T28";
LOCATE COMP "eth_b_txd[0]" SITE "T29";
LOCATE COMP "eth_b_txd[1]" SITE "U28";
LOCATE COMP "eth_b_txd[2]" SITE "P31";
LOCATE COMP "eth_b_txd[3]" SITE "P30";
IOBUF PORT "eth_b_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "eth_b_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "eth_b_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "eth_b_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "eth_b_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "eth_b_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# Ethernet B management
LOCATE COMP "eth_b_mdc" SITE "R30";
LOCATE COMP "eth_b_mdio" SITE "T30";
LOCATE COMP "eth_b_phy_reset_n" SITE "N32";
LOCATE COMP "eth_b_phy_int_n" SITE "P32";
IOBUF PORT "eth_b_mdc" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "eth_b_mdio" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
IOBUF PORT "eth_b_phy_reset_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
IOBUF PORT "eth_b_phy_int_n" IO_TYPE=LVCMOS25 PULLMODE=UP;

# SDRAM A clock, on the bank 1 pin next to bank 0
LOCATE COMP "sdram_a_clk" SITE "E17";
IOBUF PORT "sdram_a_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM A data and masks
LOCATE COMP "sdram_a_dq[0]" SITE "B3";
LOCATE COMP "sdram_a_dq[1]" SITE "B4";
LOCATE COMP "sdram_a_dq[2]" SITE "A2";
LOCATE COMP "sdram_a_dq[3]" SITE "A3";
LOCATE COMP "sdram_a_dq[4]" SITE "A4";
LOCATE COMP "sdram_a_dq[5]" SITE "A5";
LOCATE COMP "sdram_a_dq[6]" SITE "D7";
LOCATE COMP "sdram_a_dq[7]" SITE "C7";
LOCATE COMP "sdram_a_dq[8]" SITE "B7";
LOCATE COMP "sdram_a_dq[9]" SITE "A7";
LOCATE COMP "sdram_a_dq[10]" SITE "F8";
LOCATE COMP "sdram_a_dq[11]" SITE "E8";
LOCATE COMP "sdram_a_dq[12]" SITE "D8";
LOCATE COMP "sdram_a_dq[13]" SITE "C8";
LOCATE COMP "sdram_a_dq[14]" SITE "B8";
LOCATE COMP "sdram_a_dq[15]" SITE "A8";
LOCATE COMP "sdram_a_dqm[0]" SITE "F9";
LOCATE COMP "sdram_a_dqm[1]" SITE "D9";
LOCATE COMP "sdram_a_dq[16]" SITE "C9";
LOCATE COMP "sdram_a_dq[17]" SITE "A9";
LOCATE COMP "sdram_a_dq[18]" SITE "F10";
LOCATE COMP "sdram_a_dq[19]" SITE "E10";
LOCATE COMP "sdram_a_dq[20]" SITE "D10";
LOCATE COMP "sdram_a_dq[21]" SITE "C10";
LOCATE COMP "sdram_a_dq[22]" SITE "B10";
LOCATE COMP "sdram_a_dq[23]" SITE "A10";
LOCATE COMP "sdram_a_dq[24]" SITE "F11";
LOCATE COMP "sdram_a_dq[25]" SITE "E11";
LOCATE COMP "sdram_a_dq[26]" SITE "D11";
LOCATE COMP "sdram_a_dq[27]" SITE "C11";
LOCATE COMP "sdram_a_dq[28]" SITE "B11";
LOCATE COMP "sdram_a_dq[29]" SITE "A11";
LOCATE COMP "sdram_a_dq[30]" SITE "F13";
LOCATE COMP "sdram_a_dq[31]" SITE "D13";
LOCATE COMP "sdram_a_dqm[2]" SITE "C13";
LOCATE COMP "sdram_a_dqm[3]" SITE "A13";
IOBUF PORT "sdram_a_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM A address and command
LOCATE COMP "sdram_a_addr[0]" SITE "F14";
LOCATE COMP "sdram_a_addr[1]" SITE "E14";
LOCATE COMP "sdram_a_addr[2]" SITE "D14";
LOCATE COMP "sdram_a_addr[3]" SITE "C14";
LOCATE COMP "sdram_a_addr[4]" SITE "B14";
LOCATE COMP "sdram_a_addr[5]" SITE "A14";
LOCATE COMP "sdram_a_addr[6]" SITE "F15";
LOCATE COMP "sdram_a_addr[7]" SITE "D15";
LOCATE COMP "sdram_a_addr[8]" SITE "C15";
LOCATE COMP "sdram_a_addr[9]" SITE "A15";
LOCATE COMP "sdram_a_addr[10]" SITE "F16";
LOCATE COMP "sdram_a_addr[11]" SITE "E16";
LOCATE COMP "sdram_a_addr[12]" SITE "D16";
LOCATE COMP "sdram_a_ba[0]" SITE "C16";
LOCATE COMP "sdram_a_ba[1]" SITE "B16";
LOCATE COMP "sdram_a_cke" SITE "A16";
LOCATE COMP "sdram_a_cs_n" SITE "A17";
LOCATE COMP "sdram_a_ras_n" SITE "B17";
LOCATE COMP "sdram_a_cas_n" SITE "C17";
LOCATE COMP "sdram_a_we_n" SITE "D17";
IOBUF PORT "sdram_a_addr[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_addr[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_addr[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_addr[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_addr[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_addr[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_addr[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_addr[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_addr[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_addr[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_addr[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_addr[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_addr[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM B clock, address and command
LOCATE COMP "sdram_b_addr[0]" SITE "AM28";
LOCATE COMP "sdram_b_addr[1]" SITE "AM29";
LOCATE COMP "sdram_b_addr[2]" SITE "AL28";
LOCATE COMP "sdram_b_addr[3]" SITE "AK28";
LOCATE COMP "sdram_b_addr[4]" SITE "AK32";
LOCATE COMP "sdram_b_addr[5]" SITE "AJ32";
LOCATE COMP "sdram_b_addr[6]" SITE "AM30";
LOCATE COMP "sdram_b_addr[7]" SITE "AL30";
LOCATE COMP "sdram_b_addr[8]" SITE "AK31";
LOCATE COMP "sdram_b_addr[9]" SITE "AJ31";
LOCATE COMP "sdram_b_addr[10]" SITE "AM31";
LOCATE COMP "sdram_b_addr[11]" SITE "AL32";
LOCATE COMP "sdram_b_addr[12]" SITE "AG28";
LOCATE COMP "sdram_b_ba[0]" SITE "AG29";
LOCATE COMP "sdram_b_ba[1]" SITE "AJ28";
LOCATE COMP "sdram_b_cke" SITE "AH28";
LOCATE COMP "sdram_b_cs_n" SITE "AH30";
LOCATE COMP "sdram_b_ras_n" SITE "AG30";
LOCATE COMP "sdram_b_cas_n" SITE "AK29";
LOCATE COMP "sdram_b_we_n" SITE "AK30";
LOCATE COMP "sdram_b_clk" SITE "AH32";
IOBUF PORT "sdram_b_addr[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_addr[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_addr[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_addr[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_addr[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_addr[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_addr[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_addr[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_addr[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_addr[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_addr[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_addr[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_addr[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SDRAM B data and masks
LOCATE COMP "sdram_b_dq[0]" SITE "A19";
LOCATE COMP "sdram_b_dq[1]" SITE "B19";
LOCATE COMP "sdram_b_dq[2]" SITE "C19";
LOCATE COMP "sdram_b_dq[3]" SITE "D19";
LOCATE COMP "sdram_b_dq[4]" SITE "E19";
LOCATE COMP "sdram_b_dq[5]" SITE "F19";
LOCATE COMP "sdram_b_dq[6]" SITE "A20";
LOCATE COMP "sdram_b_dq[7]" SITE "C20";
LOCATE COMP "sdram_b_dq[8]" SITE "D20";
LOCATE COMP "sdram_b_dq[9]" SITE "F20";
LOCATE COMP "sdram_b_dq[10]" SITE "A22";
LOCATE COMP "sdram_b_dq[11]" SITE "B22";
LOCATE COMP "sdram_b_dq[12]" SITE "C22";
LOCATE COMP "sdram_b_dq[13]" SITE "D22";
LOCATE COMP "sdram_b_dq[14]" SITE "E22";
LOCATE COMP "sdram_b_dq[15]" SITE "F22";
LOCATE COMP "sdram_b_dqm[0]" SITE "A23";
LOCATE COMP "sdram_b_dqm[1]" SITE "B23";
LOCATE COMP "sdram_b_dq[16]" SITE "C23";
LOCATE COMP "sdram_b_dq[17]" SITE "D23";
LOCATE COMP "sdram_b_dq[18]" SITE "E23";
LOCATE COMP "sdram_b_dq[19]" SITE "F23";
LOCATE COMP "sdram_b_dq[20]" SITE "A24";
LOCATE COMP "sdram_b_dq[21]" SITE "C24";
LOCATE COMP "sdram_b_dq[22]" SITE "D24";
LOCATE COMP "sdram_b_dq[23]" SITE "F24";
LOCATE COMP "sdram_b_dq[24]" SITE "A25";
LOCATE COMP "sdram_b_dq[25]" SITE "B25";
LOCATE COMP "sdram_b_dq[26]" SITE "C25";
LOCATE COMP "sdram_b_dq[27]" SITE "D25";
LOCATE COMP "sdram_b_dq[28]" SITE "E25";
LOCATE COMP "sdram_b_dq[29]" SITE "F25";
LOCATE COMP "sdram_b_dq[30]" SITE "A26";
LOCATE COMP "sdram_b_dq[31]" SITE "B26";
LOCATE COMP "sdram_b_dqm[2]" SITE "C26";
LOCATE COMP "sdram_b_dqm[3]" SITE "D26";
IOBUF PORT "sdram_b_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_b_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# Boot flash, on the configuration pins of bank 8
LOCATE COMP "flash_cs_n" SITE "AG3";
LOCATE COMP "flash_dq[0]" SITE "AK2";
LOCATE COMP "flash_dq[1]" SITE "AJ2";
LOCATE COMP "flash_dq[2]" SITE "AM2";
LOCATE COMP "flash_dq[3]" SITE "AL1";
IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "flash_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "flash_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "flash_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "flash_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;

# Reconfiguration
LOCATE COMP "programn_out" SITE "A30";
IOBUF PORT "programn_out" IO_TYPE=LVCMOS33 OPENDRAIN=ON;
