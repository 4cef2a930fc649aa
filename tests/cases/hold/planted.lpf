# CLOCK
FREQUENCY PORT "clock_pin" 125 MHZ;
LOCATE COMP "clock_pin" SITE "H2";
IOBUF PORT "clock_pin" IO_TYPE=LVCMOS25;

# DATA
LOCATE COMP "data_pin" SITE "J1";
IOBUF PORT "data_pin" IO_TYPE=LVCMOS25;
LOCATE COMP "launch_pin" SITE "J3";
IOBUF PORT "launch_pin" IO_TYPE=LVCMOS25;
LOCATE COMP "capture_pin" SITE "J4";
IOBUF PORT "capture_pin" IO_TYPE=LVCMOS25;
