FREQUENCY PORT "clk" 100.000000 MHZ;

LOCATE COMP "clk" SITE "N6";
IOBUF PORT "clk" IO_TYPE=LVCMOS25;
LOCATE COMP "d" SITE "N3";
IOBUF PORT "d" IO_TYPE=LVCMOS25;
LOCATE COMP "q" SITE "K6";
IOBUF PORT "q" IO_TYPE=LVCMOS25;
LOCATE COMP "parity" SITE "N30";
IOBUF PORT "parity" IO_TYPE=LVCMOS25;
