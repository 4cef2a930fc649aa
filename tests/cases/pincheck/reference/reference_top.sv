// Pad-layer slice with both PLLs, their reference pins, the SDRAM pins and the modem clocks.
module reference_top (
    input  logic        ref_clk,
    input  logic        ref_clk_a,
    input  logic        board_reset_n,
    input  logic        mdm_rx_clk,
    input  logic        eth0_rxc,
    input  logic        eth1_rxc,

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

    output logic        eth0_txc,
    output logic        eth0_tx_ctl,
    output logic [3:0]  eth0_txd,
    input  logic        eth0_rx_ctl,
    input  logic [3:0]  eth0_rxd,

    output logic        mdm_tx_clk,
    output logic [3:0]  mdm_tx_lane,
    input  logic [3:0]  mdm_rx_lane,

    output logic [1:0]  line_tdata
);

    // CLOCKS
    logic core_clk, mem_clk, sdram_clk_shifted, eth_tx_clk, eth0_rx_clk, eth1_rx_clk;
    logic mdm_tx_bit_clk, mdm_tx_forward_clk, mdm_tx_word_clk, mdm_rx_bit_clk, mdm_rx_word_clk;
    logic core_reset, mem_reset, eth_tx_reset, eth0_rx_reset, eth1_rx_reset, mdm_tx_reset, mdm_rx_reset;
    logic mdm_tx_phy_reset, mdm_rx_phy_reset, pll_a_locked, pll_b_locked;

    clock_reset clocks (
        .ref_clk, .ref_clk_a, .board_reset_n, .mdm_rx_clk, .eth0_rxc, .eth1_rxc, .soft_reset(7'd0),
        .core_clk, .mem_clk, .sdram_clk_shifted, .eth_tx_clk, .eth0_rx_clk, .eth1_rx_clk,
        .mdm_tx_bit_clk, .mdm_tx_forward_clk, .mdm_tx_word_clk, .mdm_rx_bit_clk, .mdm_rx_word_clk,
        .core_reset, .mem_reset, .eth_tx_reset, .eth0_rx_reset, .eth1_rx_reset, .mdm_tx_reset, .mdm_rx_reset,
        .mdm_tx_phy_reset, .mdm_rx_phy_reset, .pll_a_locked, .pll_b_locked, .mdm_rx_clock_lost()
    );

    // SDRAM
    logic [31:0] mem_count, dq_in;
    logic dq_parity;

    always_ff @(posedge mem_clk)
        if (mem_reset) mem_count <= '0;
        else mem_count <= mem_count + 1'b1;

    always_ff @(posedge mem_clk) dq_parity <= ^dq_in;

    sdram_pads sdram (
        .mem_clk, .sdram_clk_shifted,
        .cke(mem_count[0]), .cs_n(mem_count[1]), .ras_n(mem_count[2]), .cas_n(mem_count[3]),
        .we_n(dq_parity), .address(mem_count[16:4]), .bank(mem_count[18:17]), .dqm(mem_count[22:19]),
        .dq_out(mem_count), .dq_enable(mem_count[23]), .dq_in,
        .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
        .sdram_a, .sdram_ba, .sdram_dqm, .sdram_dq
    );

    // RGMII PHY 0
    logic [7:0] eth_count, rx_data;
    logic [1:0] rx_control;

    always_ff @(posedge eth_tx_clk)
        if (eth_tx_reset) eth_count <= '0;
        else eth_count <= eth_count + 1'b1;

    rgmii_pads eth0 (
        .tx_clock(eth_tx_clk), .tx_data(eth_count), .tx_control(eth_count[1:0]),
        .rx_clock(eth0_rx_clk), .rx_data, .rx_control,
        .txc(eth0_txc), .tx_ctl(eth0_tx_ctl), .txd(eth0_txd), .rx_ctl(eth0_rx_ctl), .rxd(eth0_rxd)
    );

    // MODEM LINK
    logic [15:0] tx_bits, rx_bits;

    always_ff @(posedge mdm_tx_word_clk)
        if (mdm_tx_reset) tx_bits <= '0;
        else tx_bits <= tx_bits + 1'b1;

    mdm_tx_phy modem_tx (
        .bit_clk(mdm_tx_bit_clk), .forward_clk(mdm_tx_forward_clk), .word_clk(mdm_tx_word_clk),
        .phy_reset(mdm_tx_phy_reset), .lane_bits(tx_bits), .lane_pins(mdm_tx_lane), .clock_pin(mdm_tx_clk)
    );

    mdm_rx_phy modem_rx (
        .bit_clk(mdm_rx_bit_clk), .word_clk(mdm_rx_word_clk), .phy_reset(mdm_rx_phy_reset),
        .lane_pins(mdm_rx_lane), .lane_bits(rx_bits)
    );

    // OBSERVATION
    // Each receive domain reaches a pin through its own register, so no clock is trimmed.
    logic core_bit, eth0_bit, eth1_bit, modem_bit;

    always_ff @(posedge core_clk) core_bit <= pll_a_locked ^ pll_b_locked ^ core_reset;
    always_ff @(posedge eth0_rx_clk) eth0_bit <= ^{rx_data, rx_control, eth0_rx_reset};
    always_ff @(posedge eth1_rx_clk) eth1_bit <= eth1_rx_reset;
    always_ff @(posedge mdm_rx_word_clk) modem_bit <= ^{rx_bits, mdm_rx_reset};

    assign line_tdata = {core_bit ^ eth1_bit, eth0_bit ^ modem_bit};

endmodule
