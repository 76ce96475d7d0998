# Link receiver placed alone on the product's link pins
LOCATE COMP "link_clk" SITE "P6";
LOCATE COMP "link_data[0]" SITE "N3";
LOCATE COMP "link_data[1]" SITE "K6";
IOBUF PORT "link_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "link_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
BANK 7 VCCIO 2.5 V;

# Edge clock from the forwarded clock, SCLK at the 160 MHz out-of-context target
FREQUENCY PORT "link_clk" 240 MHZ;
FREQUENCY NET "sclk" 160 MHZ;
