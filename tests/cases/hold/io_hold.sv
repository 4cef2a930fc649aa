// Pad layer and clocking of the full design with small register banks in place of the units.
module io_hold (
    input  logic        ref_clk,
    input  logic        board_reset_n,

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
    input  logic        eth0_rxc,
    input  logic        eth0_rx_ctl,
    input  logic [3:0]  eth0_rxd,

    output logic        mdm_tx_clk,
    output logic [3:0]  mdm_tx_lane,
    input  logic        mdm_rx_clk,
    input  logic [3:0]  mdm_rx_lane,

    output logic [3:0]  line_tdata
);

    // CLOCKS AND RESETS
    logic core_clk, mem_clk, sdram_clk_shifted, eth_tx_clk, eth0_rx_clk;
    logic mdm_tx_bit_clk, mdm_tx_forward_clk, mdm_tx_word_clk, mdm_rx_bit_clk, mdm_rx_word_clk;
    logic core_reset, mem_reset, eth_tx_reset, eth0_rx_reset, mdm_tx_reset, mdm_rx_reset;
    logic mdm_tx_phy_reset, mdm_rx_phy_reset;

    // The second PHY clock input is tied to the first, so its domain merges with eth0_rx_clk.
    clock_reset clocks (
        .ref_clk, .board_reset_n, .mdm_rx_clk, .eth0_rxc, .eth1_rxc(eth0_rxc), .soft_reset(7'd0),
        .core_clk, .mem_clk, .sdram_clk_shifted, .eth_tx_clk, .eth0_rx_clk, .eth1_rx_clk(),
        .mdm_tx_bit_clk, .mdm_tx_forward_clk, .mdm_tx_word_clk, .mdm_rx_bit_clk, .mdm_rx_word_clk,
        .core_reset, .mem_reset, .eth_tx_reset, .eth0_rx_reset, .eth1_rx_reset(), .mdm_tx_reset, .mdm_rx_reset,
        .mdm_tx_phy_reset, .mdm_rx_phy_reset,
        .pll_a_locked(), .pll_b_locked(), .mdm_rx_clock_lost()
    );

    // SDRAM
    logic [31:0] mem_count, sdram_dq_in, mem_capture;

    always_ff @(posedge mem_clk)
        if (mem_reset) begin
            mem_count <= '0;
            mem_capture <= '0;
        end else begin
            mem_count <= mem_count + 1'b1;
            mem_capture <= mem_capture ^ sdram_dq_in;
        end

    sdram_pads sdram (
        .mem_clk, .sdram_clk_shifted,
        .cke(mem_count[0]), .cs_n(mem_count[1]), .ras_n(mem_count[2]), .cas_n(mem_count[3]), .we_n(mem_count[4]),
        .address(mem_count[17:5]), .bank(mem_count[19:18]), .dqm(mem_count[23:20]),
        .dq_out(mem_count), .dq_enable(mem_count[24]), .dq_in(sdram_dq_in),
        .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
        .sdram_a, .sdram_ba, .sdram_dqm, .sdram_dq
    );

    // RGMII
    logic [9:0] eth_count;
    logic [7:0] eth_rx_data;
    logic [1:0] eth_rx_control;
    logic [9:0] eth_capture;

    always_ff @(posedge eth_tx_clk)
        if (eth_tx_reset)
            eth_count <= '0;
        else
            eth_count <= eth_count + 1'b1;

    always_ff @(posedge eth0_rx_clk)
        if (eth0_rx_reset)
            eth_capture <= '0;
        else
            eth_capture <= eth_capture ^ {eth_rx_control, eth_rx_data};

    rgmii_pads eth0_pads (
        .tx_clock(eth_tx_clk), .tx_data(eth_count[7:0]), .tx_control(eth_count[9:8]),
        .rx_clock(eth0_rx_clk), .rx_data(eth_rx_data), .rx_control(eth_rx_control),
        .txc(eth0_txc), .tx_ctl(eth0_tx_ctl), .txd(eth0_txd), .rx_ctl(eth0_rx_ctl), .rxd(eth0_rxd)
    );

    // MODEM LINK
    logic [15:0] link_count, mdm_rx_lane_bits, link_capture;

    always_ff @(posedge mdm_tx_word_clk)
        if (mdm_tx_reset)
            link_count <= '0;
        else
            link_count <= link_count + 1'b1;

    always_ff @(posedge mdm_rx_word_clk)
        if (mdm_rx_reset)
            link_capture <= '0;
        else
            link_capture <= link_capture ^ mdm_rx_lane_bits;

    mdm_tx_phy modem_tx (
        .bit_clk(mdm_tx_bit_clk), .forward_clk(mdm_tx_forward_clk), .word_clk(mdm_tx_word_clk),
        .phy_reset(mdm_tx_phy_reset), .lane_bits(link_count),
        .lane_pins(mdm_tx_lane), .clock_pin(mdm_tx_clk)
    );

    mdm_rx_phy modem_rx (
        .bit_clk(mdm_rx_bit_clk), .word_clk(mdm_rx_word_clk), .phy_reset(mdm_rx_phy_reset),
        .lane_pins(mdm_rx_lane), .lane_bits(mdm_rx_lane_bits)
    );

    // OBSERVATION
    // Each domain folds its captures onto one line pin, which keeps the capture registers in the netlist.
    logic [7:0] core_count;

    always_ff @(posedge core_clk)
        if (core_reset)
            core_count <= '0;
        else
            core_count <= core_count + 1'b1;

    assign line_tdata = {^core_count, ^link_capture, ^eth_capture, ^mem_capture};

endmodule
