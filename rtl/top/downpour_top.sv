// Downpour TDM top level: pins, I/O cells, clocking and the units behind them.
module downpour_top (
    // reference and board reset
    input  logic        ref_clk,
    input  logic        ref_clk_a,
    input  logic        board_reset_n,

    // line ports
    input  logic [15:0] line_rclk,
    input  logic [15:0] line_rdata,
    output logic [15:0] line_tclk,
    output logic [15:0] line_tdata,

    // SDRAM
    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [12:0] sdram_a,
    output logic [1:0]  sdram_ba,
    output logic [3:0]  sdram_dqm,
    inout  wire  [31:0] sdram_dq,

    // RGMII PHY 0
    output logic        eth0_txc,
    output logic        eth0_tx_ctl,
    output logic [3:0]  eth0_txd,
    input  logic        eth0_rxc,
    input  logic        eth0_rx_ctl,
    input  logic [3:0]  eth0_rxd,
    output logic        eth0_reset_n,

    // RGMII PHY 1
    output logic        eth1_txc,
    output logic        eth1_tx_ctl,
    output logic [3:0]  eth1_txd,
    input  logic        eth1_rxc,
    input  logic        eth1_rx_ctl,
    input  logic [3:0]  eth1_rxd,
    output logic        eth1_reset_n,

    // PHY management
    output logic        eth_mdc,
    inout  wire         eth_mdio,

    // modem link, true side of each LVDS pair
    output logic        mdm_tx_clk,
    output logic [3:0]  mdm_tx_lane,
    input  logic        mdm_rx_clk,
    input  logic [3:0]  mdm_rx_lane,

    // host
    input  logic        host_sck,
    input  logic        host_cs_n,
    input  logic        host_mosi,
    output wire         host_miso,
    output logic        host_irq_n
);

    // CLOCKS AND RESETS
    logic core_clk, mem_clk, sdram_clk_shifted, eth_tx_clk, eth0_rx_clk, eth1_rx_clk;
    logic mdm_tx_bit_clk, mdm_tx_forward_clk, mdm_tx_word_clk, mdm_rx_bit_clk, mdm_rx_word_clk;
    logic core_reset, mem_reset, eth_tx_reset, eth0_rx_reset, eth1_rx_reset, mdm_tx_reset, mdm_rx_reset;
    logic mdm_tx_phy_reset, mdm_rx_phy_reset;
    logic pll_a_locked, pll_b_locked;
    logic [6:0] soft_reset;

    clock_reset clocks (
        .ref_clk, .ref_clk_a, .board_reset_n, .mdm_rx_clk, .eth0_rxc, .eth1_rxc, .soft_reset,
        .core_clk, .mem_clk, .sdram_clk_shifted, .eth_tx_clk, .eth0_rx_clk, .eth1_rx_clk,
        .mdm_tx_bit_clk, .mdm_tx_forward_clk, .mdm_tx_word_clk, .mdm_rx_bit_clk, .mdm_rx_word_clk,
        .core_reset, .mem_reset, .eth_tx_reset, .eth0_rx_reset, .eth1_rx_reset, .mdm_tx_reset, .mdm_rx_reset,
        .mdm_tx_phy_reset, .mdm_rx_phy_reset,
        .pll_a_locked, .pll_b_locked, .mdm_rx_clock_lost()
    );

    // SDRAM
    logic sdram_cke_next, sdram_cs_n_next, sdram_ras_n_next, sdram_cas_n_next, sdram_we_n_next;
    logic [12:0] sdram_address_next;
    logic [1:0] sdram_bank_next;
    logic [3:0] sdram_dqm_next;
    logic [31:0] sdram_dq_out, sdram_dq_in;
    logic sdram_dq_enable;

    sdram_pads sdram (
        .mem_clk, .sdram_clk_shifted,
        .cke(sdram_cke_next), .cs_n(sdram_cs_n_next), .ras_n(sdram_ras_n_next), .cas_n(sdram_cas_n_next),
        .we_n(sdram_we_n_next), .address(sdram_address_next), .bank(sdram_bank_next), .dqm(sdram_dqm_next),
        .dq_out(sdram_dq_out), .dq_enable(sdram_dq_enable), .dq_in(sdram_dq_in),
        .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
        .sdram_a, .sdram_ba, .sdram_dqm, .sdram_dq
    );

    // RGMII
    logic [7:0] eth0_tx_data, eth1_tx_data, eth0_rx_data, eth1_rx_data;
    logic [1:0] eth0_tx_control, eth1_tx_control, eth0_rx_control, eth1_rx_control;

    rgmii_pads eth0_pads (
        .tx_clock(eth_tx_clk), .tx_data(eth0_tx_data), .tx_control(eth0_tx_control),
        .rx_clock(eth0_rx_clk), .rx_data(eth0_rx_data), .rx_control(eth0_rx_control),
        .txc(eth0_txc), .tx_ctl(eth0_tx_ctl), .txd(eth0_txd), .rx_ctl(eth0_rx_ctl), .rxd(eth0_rxd)
    );

    rgmii_pads eth1_pads (
        .tx_clock(eth_tx_clk), .tx_data(eth1_tx_data), .tx_control(eth1_tx_control),
        .rx_clock(eth1_rx_clk), .rx_data(eth1_rx_data), .rx_control(eth1_rx_control),
        .txc(eth1_txc), .tx_ctl(eth1_tx_ctl), .txd(eth1_txd), .rx_ctl(eth1_rx_ctl), .rxd(eth1_rxd)
    );

    // ETHERNET PATH
    logic mdio_out, mdio_enable;
    logic [1:0] phy_reset_n;
    logic eth_valid, eth_ready, eth_in_valid;
    logic [31:0] eth_data, eth_in_data;
    logic [2:0] eth_in_count;
    logic [1:0][2:0] default_class;
    logic [23:0] pcp_map;
    logic [191:0] dscp_map;
    logic [7:0][5:0] class_threshold;
    logic mdio_command_valid, mdio_command_write, mdio_busy;
    logic [4:0] mdio_command_phy, mdio_command_register;
    logic [15:0] mdio_command_data, mdio_read_data;
    logic [14:0] total_slots;
    logic rings_ready, queue_drop_event;
    logic [7:0][11:0] ring_used;
    logic [3:0] eth_count_valid, eth_count_ready;
    logic [3:0][8:0] eth_count_index;
    logic [3:0][15:0] eth_count_amount;

    ethernet_core ethernet (
        .core_clk, .core_reset, .mem_clk, .mem_reset, .eth_tx_clk, .eth_tx_reset,
        .eth_rx_clk({eth1_rx_clk, eth0_rx_clk}), .eth_rx_reset({eth1_rx_reset, eth0_rx_reset}),
        .tx_data({eth1_tx_data, eth0_tx_data}), .tx_control({eth1_tx_control, eth0_tx_control}),
        .rx_data({eth1_rx_data, eth0_rx_data}), .rx_control({eth1_rx_control, eth0_rx_control}),
        .cke(sdram_cke_next), .cs_n(sdram_cs_n_next), .ras_n(sdram_ras_n_next), .cas_n(sdram_cas_n_next),
        .we_n(sdram_we_n_next), .address(sdram_address_next), .bank(sdram_bank_next), .dqm(sdram_dqm_next),
        .dq_out(sdram_dq_out), .dq_enable(sdram_dq_enable), .dq_in(sdram_dq_in),
        .mdc(eth_mdc), .mdio_out, .mdio_enable, .mdio_in(eth_mdio),
        .eth_valid, .eth_ready, .eth_data, .eth_in_valid, .eth_in_data, .eth_in_count,
        .default_class, .pcp_map, .dscp_map, .class_threshold,
        .mdio_command_valid, .mdio_command_write, .mdio_command_phy, .mdio_command_register, .mdio_command_data,
        .mdio_busy, .mdio_read_data, .total_slots, .rings_ready, .ring_used, .queue_drop_event,
        .eth_count_valid, .eth_count_ready, .eth_count_index, .eth_count_amount
    );

    // MODEM LINK
    logic [15:0] mdm_tx_lane_bits, mdm_rx_lane_bits;

    mdm_tx_phy modem_tx (
        .bit_clk(mdm_tx_bit_clk), .forward_clk(mdm_tx_forward_clk), .word_clk(mdm_tx_word_clk),
        .phy_reset(mdm_tx_phy_reset), .lane_bits(mdm_tx_lane_bits),
        .lane_pins(mdm_tx_lane), .clock_pin(mdm_tx_clk)
    );

    mdm_rx_phy modem_rx (
        .bit_clk(mdm_rx_bit_clk), .word_clk(mdm_rx_word_clk), .phy_reset(mdm_rx_phy_reset),
        .lane_pins(mdm_rx_lane), .lane_bits(mdm_rx_lane_bits)
    );

    // CIRCUIT PATH AND HOST
    // Line pins and the SPI pins are sampled as data in core_clk, so they take plain buffers.
    logic spi_miso, spi_miso_enable;

    circuit_core core (
        .core_clk, .core_reset, .mdm_tx_word_clk, .mdm_tx_reset, .mdm_rx_word_clk, .mdm_rx_reset,
        .line_rclk, .line_rdata, .line_tclk, .line_tdata,
        .tx_lane_bits(mdm_tx_lane_bits), .rx_lane_bits(mdm_rx_lane_bits),
        .spi_sck(host_sck), .spi_cs_n(host_cs_n), .spi_mosi(host_mosi), .spi_miso, .spi_miso_enable,
        .irq_n(host_irq_n), .soft_reset, .pll_locked({pll_b_locked, pll_a_locked}),
        .default_class, .pcp_map, .dscp_map, .class_threshold,
        .mdio_command_valid, .mdio_command_write, .mdio_command_phy, .mdio_command_register, .mdio_command_data,
        .mdio_busy, .mdio_read_data, .phy_reset_n, .total_slots, .rings_ready, .ring_used, .queue_drop_event,
        .eth_valid, .eth_ready, .eth_data, .eth_in_valid, .eth_in_data, .eth_in_count,
        .eth_count_valid, .eth_count_ready, .eth_count_index, .eth_count_amount
    );

    // MISO is released straight from the CS_n pin, so it never waits on a core_clk cycle.
    assign host_miso = spi_miso_enable && !host_cs_n ? spi_miso : 1'bz;
    assign eth_mdio = mdio_enable ? mdio_out : 1'bz;
    assign {eth1_reset_n, eth0_reset_n} = phy_reset_n;

endmodule
