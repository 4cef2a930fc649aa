# expect: port host_miso is on pin R2 (HOLDN/DI/BUSY/CSSPIN/CEN), which the configuration flash uses
BANK 2 VCCIO 3.3 V;
BANK 6 VCCIO 2.5 V;
BANK 7 VCCIO 2.5 V;
BANK 8 VCCIO 3.3 V;

FREQUENCY PORT "ref_clk" 25 MHZ;
FREQUENCY PORT "ref_clk_a" 25 MHZ;
FREQUENCY PORT "eth0_rxc" 125 MHZ;
FREQUENCY PORT "mdm_rx_clk" 125 MHZ;

LOCATE COMP "ref_clk" SITE "G2"; IOBUF PORT "ref_clk" IO_TYPE=LVCMOS25;
LOCATE COMP "ref_clk_a" SITE "A4"; IOBUF PORT "ref_clk_a" IO_TYPE=LVCMOS25;
LOCATE COMP "eth0_rxc" SITE "H2"; IOBUF PORT "eth0_rxc" IO_TYPE=LVCMOS25;
LOCATE COMP "eth0_txd[0]" SITE "J1"; IOBUF PORT "eth0_txd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "eth0_txd[1]" SITE "H1"; IOBUF PORT "eth0_txd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "mdm_tx_clk" SITE "N3"; IOBUF PORT "mdm_tx_clk" IO_TYPE=LVDS;
LOCATE COMP "mdm_rx_clk" SITE "F2"; IOBUF PORT "mdm_rx_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "sdram_dq[0]" SITE "C18"; IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[1]" SITE "D17"; IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "board_reset_n" SITE "T3"; IOBUF PORT "board_reset_n" IO_TYPE=LVCMOS33;
LOCATE COMP "host_miso" SITE "R2"; IOBUF PORT "host_miso" IO_TYPE=LVCMOS33;
