# BANKS
BANK 0 VCCIO 3.3 V;
BANK 1 VCCIO 3.3 V;
BANK 2 VCCIO 3.3 V;
BANK 3 VCCIO 3.3 V;
BANK 6 VCCIO 2.5 V;
BANK 7 VCCIO 2.5 V;
BANK 8 VCCIO 3.3 V;

SYSCONFIG CONFIG_IOVOLTAGE=3.3;

# CLOCK INPUTS
FREQUENCY PORT "ref_clk" 25 MHZ;
FREQUENCY PORT "ref_clk_a" 25 MHZ;
FREQUENCY PORT "eth0_rxc" 125 MHZ;
FREQUENCY PORT "eth1_rxc" 125 MHZ;
FREQUENCY PORT "mdm_rx_clk" 125 MHZ;

# REFERENCE (one 25 MHz oscillator on two pins)
# G2 (PCLKT6_1) reaches the lower-left PLL and A4 (ULC_GPLL0T_IN) the upper-left PLL on their own input wires.
LOCATE COMP "ref_clk" SITE "G2"; IOBUF PORT "ref_clk" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "ref_clk_a" SITE "A4"; IOBUF PORT "ref_clk_a" IO_TYPE=LVCMOS25 PULLMODE=NONE;

# BOARD RESET AND HOST SPI (bank 8, clear of the configuration flash pins)
LOCATE COMP "board_reset_n" SITE "T3"; IOBUF PORT "board_reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "host_sck" SITE "R1"; IOBUF PORT "host_sck" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "host_mosi" SITE "T1"; IOBUF PORT "host_mosi" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "host_cs_n" SITE "T2"; IOBUF PORT "host_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "host_miso" SITE "U2"; IOBUF PORT "host_miso" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "host_irq_n" SITE "R3"; IOBUF PORT "host_irq_n" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;

# LINE PORTS 0 TO 5 (bank 0)
LOCATE COMP "line_rclk[0]" SITE "E6"; IOBUF PORT "line_rclk[0]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "line_rdata[0]" SITE "D6"; IOBUF PORT "line_rdata[0]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "line_tclk[0]" SITE "E7"; IOBUF PORT "line_tclk[0]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "line_tdata[0]" SITE "D7"; IOBUF PORT "line_tdata[0]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;

LOCATE COMP "line_rclk[1]" SITE "C6"; IOBUF PORT "line_rclk[1]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "line_rdata[1]" SITE "C7"; IOBUF PORT "line_rdata[1]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "line_tclk[1]" SITE "E8"; IOBUF PORT "line_tclk[1]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "line_tdata[1]" SITE "D8"; IOBUF PORT "line_tdata[1]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;

LOCATE COMP "line_rclk[2]" SITE "C8"; IOBUF PORT "line_rclk[2]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "line_rdata[2]" SITE "B8"; IOBUF PORT "line_rdata[2]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "line_tclk[2]" SITE "A7"; IOBUF PORT "line_tclk[2]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "line_tdata[2]" SITE "A8"; IOBUF PORT "line_tdata[2]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;

LOCATE COMP "line_rclk[3]" SITE "D9"; IOBUF PORT "line_rclk[3]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "line_rdata[3]" SITE "E9"; IOBUF PORT "line_rdata[3]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "line_tclk[3]" SITE "D10"; IOBUF PORT "line_tclk[3]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "line_tdata[3]" SITE "E10"; IOBUF PORT "line_tdata[3]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;

LOCATE COMP "line_rclk[4]" SITE "B9"; IOBUF PORT "line_rclk[4]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "line_rdata[4]" SITE "C10"; IOBUF PORT "line_rdata[4]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "line_tclk[4]" SITE "A9"; IOBUF PORT "line_tclk[4]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "line_tdata[4]" SITE "B10"; IOBUF PORT "line_tdata[4]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;

LOCATE COMP "line_rclk[5]" SITE "A10"; IOBUF PORT "line_rclk[5]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "line_rdata[5]" SITE "A11"; IOBUF PORT "line_rdata[5]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "line_tclk[5]" SITE "B11"; IOBUF PORT "line_tclk[5]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "line_tdata[5]" SITE "C11"; IOBUF PORT "line_tdata[5]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;

# LINE PORTS 6 AND 7 (bank 1)
LOCATE COMP "line_rclk[6]" SITE "D11"; IOBUF PORT "line_rclk[6]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "line_rdata[6]" SITE "E11"; IOBUF PORT "line_rdata[6]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "line_tclk[6]" SITE "B12"; IOBUF PORT "line_tclk[6]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "line_tdata[6]" SITE "C12"; IOBUF PORT "line_tdata[6]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;

LOCATE COMP "line_rclk[7]" SITE "D12"; IOBUF PORT "line_rclk[7]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "line_rdata[7]" SITE "E12"; IOBUF PORT "line_rdata[7]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "line_tclk[7]" SITE "A12"; IOBUF PORT "line_tclk[7]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "line_tdata[7]" SITE "A13"; IOBUF PORT "line_tdata[7]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;

# LINE PORTS 8 TO 15 (bank 3)
LOCATE COMP "line_rclk[8]" SITE "L20"; IOBUF PORT "line_rclk[8]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "line_rdata[8]" SITE "M20"; IOBUF PORT "line_rdata[8]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "line_tclk[8]" SITE "L19"; IOBUF PORT "line_tclk[8]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "line_tdata[8]" SITE "M19"; IOBUF PORT "line_tdata[8]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;

LOCATE COMP "line_rclk[9]" SITE "L16"; IOBUF PORT "line_rclk[9]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "line_rdata[9]" SITE "L17"; IOBUF PORT "line_rdata[9]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "line_tclk[9]" SITE "L18"; IOBUF PORT "line_tclk[9]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "line_tdata[9]" SITE "M18"; IOBUF PORT "line_tdata[9]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;

LOCATE COMP "line_rclk[10]" SITE "N16"; IOBUF PORT "line_rclk[10]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "line_rdata[10]" SITE "M17"; IOBUF PORT "line_rdata[10]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "line_tclk[10]" SITE "N18"; IOBUF PORT "line_tclk[10]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "line_tdata[10]" SITE "P17"; IOBUF PORT "line_tdata[10]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;

LOCATE COMP "line_rclk[11]" SITE "N17"; IOBUF PORT "line_rclk[11]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "line_rdata[11]" SITE "P16"; IOBUF PORT "line_rdata[11]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "line_tclk[11]" SITE "R16"; IOBUF PORT "line_tclk[11]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "line_tdata[11]" SITE "R17"; IOBUF PORT "line_tdata[11]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;

LOCATE COMP "line_rclk[12]" SITE "N19"; IOBUF PORT "line_rclk[12]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "line_rdata[12]" SITE "N20"; IOBUF PORT "line_rdata[12]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "line_tclk[12]" SITE "P19"; IOBUF PORT "line_tclk[12]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "line_tdata[12]" SITE "P18"; IOBUF PORT "line_tdata[12]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;

LOCATE COMP "line_rclk[13]" SITE "P20"; IOBUF PORT "line_rclk[13]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "line_rdata[13]" SITE "R20"; IOBUF PORT "line_rdata[13]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "line_tclk[13]" SITE "T20"; IOBUF PORT "line_tclk[13]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "line_tdata[13]" SITE "U20"; IOBUF PORT "line_tdata[13]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;

LOCATE COMP "line_rclk[14]" SITE "T19"; IOBUF PORT "line_rclk[14]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "line_rdata[14]" SITE "R18"; IOBUF PORT "line_rdata[14]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "line_tclk[14]" SITE "U19"; IOBUF PORT "line_tclk[14]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "line_tdata[14]" SITE "T18"; IOBUF PORT "line_tdata[14]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;

LOCATE COMP "line_rclk[15]" SITE "U18"; IOBUF PORT "line_rclk[15]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "line_rdata[15]" SITE "U17"; IOBUF PORT "line_rdata[15]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "line_tclk[15]" SITE "U16"; IOBUF PORT "line_tclk[15]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;
LOCATE COMP "line_tdata[15]" SITE "T17"; IOBUF PORT "line_tdata[15]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=SLOW;

# SDRAM ADDRESS AND COMMAND (bank 1, toward the upper-right corner)
LOCATE COMP "sdram_a[0]" SITE "B13"; IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[1]" SITE "C13"; IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[2]" SITE "D13"; IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[3]" SITE "E13"; IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[4]" SITE "A14"; IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[5]" SITE "C14"; IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[6]" SITE "D14"; IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[7]" SITE "E14"; IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[8]" SITE "A15"; IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[9]" SITE "B15"; IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[10]" SITE "C15"; IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[11]" SITE "D15"; IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_a[12]" SITE "E15"; IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[0]" SITE "A16"; IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[1]" SITE "B16"; IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cs_n" SITE "C16"; IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_ras_n" SITE "D16"; IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cas_n" SITE "B17"; IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_we_n" SITE "C17"; IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_cke" SITE "A17"; IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 PULLMODE=DOWN DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_clk" SITE "B18"; IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[0]" SITE "A18"; IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[1]" SITE "B19"; IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[2]" SITE "A19"; IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[3]" SITE "B20"; IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33 PULLMODE=UP DRIVE=8 SLEWRATE=FAST;

# SDRAM DATA (bank 2)
LOCATE COMP "sdram_dq[0]" SITE "C18"; IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[1]" SITE "D17"; IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[2]" SITE "E16"; IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[3]" SITE "F16"; IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[4]" SITE "D18"; IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[5]" SITE "E17"; IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[6]" SITE "E18"; IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[7]" SITE "F18"; IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[8]" SITE "F17"; IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[9]" SITE "G18"; IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[10]" SITE "G16"; IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[11]" SITE "H16"; IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[12]" SITE "H18"; IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[13]" SITE "H17"; IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[14]" SITE "J17"; IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[15]" SITE "J16"; IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[16]" SITE "K16"; IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[17]" SITE "K17"; IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[18]" SITE "C20"; IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[19]" SITE "D19"; IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[20]" SITE "D20"; IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[21]" SITE "E19"; IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[22]" SITE "E20"; IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[23]" SITE "F19"; IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[24]" SITE "F20"; IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[25]" SITE "G20"; IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[26]" SITE "G19"; IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[27]" SITE "H20"; IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[28]" SITE "J18"; IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[29]" SITE "K18"; IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[30]" SITE "J19"; IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[31]" SITE "K19"; IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33 PULLMODE=NONE DRIVE=8 SLEWRATE=FAST;

# MODEM TRANSMIT (bank 6, true LVDS A/B pairs, complements K5 N5 M3 M1 P2)
LOCATE COMP "mdm_tx_lane[0]" SITE "K4"; IOBUF PORT "mdm_tx_lane[0]" IO_TYPE=LVDS;
LOCATE COMP "mdm_tx_lane[1]" SITE "M4"; IOBUF PORT "mdm_tx_lane[1]" IO_TYPE=LVDS;
LOCATE COMP "mdm_tx_clk" SITE "N3"; IOBUF PORT "mdm_tx_clk" IO_TYPE=LVDS;
LOCATE COMP "mdm_tx_lane[2]" SITE "N2"; IOBUF PORT "mdm_tx_lane[2]" IO_TYPE=LVDS;
LOCATE COMP "mdm_tx_lane[3]" SITE "P1"; IOBUF PORT "mdm_tx_lane[3]" IO_TYPE=LVDS;

# MODEM RECEIVE (bank 7, clock on PCLKT7_0, complements E2 G5 H3 D1 E1)
LOCATE COMP "mdm_rx_clk" SITE "F2"; IOBUF PORT "mdm_rx_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "mdm_rx_lane[0]" SITE "H4"; IOBUF PORT "mdm_rx_lane[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "mdm_rx_lane[1]" SITE "H5"; IOBUF PORT "mdm_rx_lane[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "mdm_rx_lane[2]" SITE "C1"; IOBUF PORT "mdm_rx_lane[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "mdm_rx_lane[3]" SITE "D2"; IOBUF PORT "mdm_rx_lane[3]" IO_TYPE=LVDS DIFFRESISTOR=100;

# RGMII PHY 0 AND MANAGEMENT (bank 6, RXC on PCLKT6_0)
LOCATE COMP "eth0_rxc" SITE "H2"; IOBUF PORT "eth0_rxc" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "eth0_rx_ctl" SITE "G1"; IOBUF PORT "eth0_rx_ctl" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "eth0_rxd[0]" SITE "F1"; IOBUF PORT "eth0_rxd[0]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "eth0_rxd[1]" SITE "J4"; IOBUF PORT "eth0_rxd[1]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "eth0_rxd[2]" SITE "J5"; IOBUF PORT "eth0_rxd[2]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "eth0_rxd[3]" SITE "J3"; IOBUF PORT "eth0_rxd[3]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "eth0_txc" SITE "K3"; IOBUF PORT "eth0_txc" IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
LOCATE COMP "eth0_tx_ctl" SITE "K2"; IOBUF PORT "eth0_tx_ctl" IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
LOCATE COMP "eth0_txd[0]" SITE "J1"; IOBUF PORT "eth0_txd[0]" IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
LOCATE COMP "eth0_txd[1]" SITE "H1"; IOBUF PORT "eth0_txd[1]" IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
LOCATE COMP "eth0_txd[2]" SITE "K1"; IOBUF PORT "eth0_txd[2]" IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
LOCATE COMP "eth0_txd[3]" SITE "L4"; IOBUF PORT "eth0_txd[3]" IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
LOCATE COMP "eth0_reset_n" SITE "L5"; IOBUF PORT "eth0_reset_n" IO_TYPE=LVCMOS25 PULLMODE=DOWN SLEWRATE=SLOW;
LOCATE COMP "eth_mdc" SITE "M5"; IOBUF PORT "eth_mdc" IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=SLOW;
LOCATE COMP "eth_mdio" SITE "N4"; IOBUF PORT "eth_mdio" IO_TYPE=LVCMOS25 PULLMODE=UP SLEWRATE=SLOW;

# RGMII PHY 1 (bank 7, RXC on PCLKT7_1)
LOCATE COMP "eth1_rxc" SITE "G3"; IOBUF PORT "eth1_rxc" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "eth1_rx_ctl" SITE "F3"; IOBUF PORT "eth1_rx_ctl" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "eth1_rxd[0]" SITE "A2"; IOBUF PORT "eth1_rxd[0]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "eth1_rxd[1]" SITE "B1"; IOBUF PORT "eth1_rxd[1]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "eth1_rxd[2]" SITE "B2"; IOBUF PORT "eth1_rxd[2]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "eth1_rxd[3]" SITE "C2"; IOBUF PORT "eth1_rxd[3]" IO_TYPE=LVCMOS25 PULLMODE=DOWN;
LOCATE COMP "eth1_txc" SITE "F4"; IOBUF PORT "eth1_txc" IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
LOCATE COMP "eth1_tx_ctl" SITE "E3"; IOBUF PORT "eth1_tx_ctl" IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
LOCATE COMP "eth1_txd[0]" SITE "E5"; IOBUF PORT "eth1_txd[0]" IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
LOCATE COMP "eth1_txd[1]" SITE "F5"; IOBUF PORT "eth1_txd[1]" IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
LOCATE COMP "eth1_txd[2]" SITE "E4"; IOBUF PORT "eth1_txd[2]" IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
LOCATE COMP "eth1_txd[3]" SITE "D5"; IOBUF PORT "eth1_txd[3]" IO_TYPE=LVCMOS25 PULLMODE=NONE SLEWRATE=FAST;
LOCATE COMP "eth1_reset_n" SITE "C3"; IOBUF PORT "eth1_reset_n" IO_TYPE=LVCMOS25 PULLMODE=DOWN SLEWRATE=SLOW;
