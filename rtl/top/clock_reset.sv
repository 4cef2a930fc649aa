// Clock generation from the 25 MHz reference and reset release for every clock domain.
module clock_reset #(
    parameter int SYNC_STAGES = 3,
    parameter int SOFT_RESET_CYCLES = 8,
    parameter int RX_LOSS_CYCLES = 150,    // 2 us of core_clk
    parameter int SDRAM_CLOCK_EIGHTHS = 25  // phase of the SDRAM clock in eighths of a 1.667 ns VCO cycle
) (
    input  logic ref_clk,                 // PLL B reference, pin G2
    input  logic ref_clk_a,               // PLL A reference, pin A4, same oscillator
    input  logic board_reset_n,
    input  logic mdm_rx_clk,
    input  logic eth0_rxc,
    input  logic eth1_rxc,
    input  logic [6:0] soft_reset,         // core_clk, bit order as DOMAIN_*

    output logic core_clk,
    output logic mem_clk,
    output logic sdram_clk_shifted,
    output logic eth_tx_clk,
    output logic eth0_rx_clk,
    output logic eth1_rx_clk,
    output logic mdm_tx_bit_clk,
    output logic mdm_tx_forward_clk,
    output logic mdm_tx_word_clk,
    output logic mdm_rx_bit_clk,
    output logic mdm_rx_word_clk,

    output logic core_reset,
    output logic mem_reset,
    output logic eth_tx_reset,
    output logic eth0_rx_reset,
    output logic eth1_rx_reset,
    output logic mdm_tx_reset,
    output logic mdm_rx_reset,
    output logic mdm_tx_phy_reset,
    output logic mdm_rx_phy_reset,

    output logic pll_a_locked,             // core_clk
    output logic pll_b_locked,             // core_clk
    output logic mdm_rx_clock_lost         // core_clk
);

    localparam int DOMAIN_CORE = 0;
    localparam int DOMAIN_MEM = 1;
    localparam int DOMAIN_ETH_TX = 2;
    localparam int DOMAIN_ETH0_RX = 3;
    localparam int DOMAIN_ETH1_RX = 4;
    localparam int DOMAIN_MDM_TX = 5;
    localparam int DOMAIN_MDM_RX = 6;

    // REFERENCE
    // Each pad reaches the reference mux of one PLL corner only, so one pin cannot feed both PLLs on
    // dedicated wires. The oscillator drives two pins, and each PLL sits in the corner its pin reaches.
    // PLL A: VCO 600 MHz, core 75 MHz, memory 100 MHz and the shifted SDRAM clock
    logic pll_a_lock;

    (* BEL = "X1/Y4/EHXPLL_UL", ICP_CURRENT = "12", LPF_RESISTOR = "8",
       MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(3),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(8),
        .CLKOP_CPHASE(7),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(6),
        .CLKOS_CPHASE(5),
        .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(6),
        .CLKOS2_CPHASE(5 + SDRAM_CLOCK_EIGHTHS / 8),
        .CLKOS2_FPHASE(SDRAM_CLOCK_EIGHTHS % 8)
    ) pll_a (
        .CLKI(ref_clk_a),
        .CLKFB(core_clk),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(core_clk),
        .CLKOS(mem_clk),
        .CLKOS2(sdram_clk_shifted),
        .CLKOS3(),
        .LOCK(pll_a_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // PLL B: VCO 625 MHz, modem bit clock, its copy 90 degrees later and RGMII 125 MHz
    // Only CLKOP and CLKOS reach the edge clocks on dedicated routing, so RGMII takes CLKOS2.
    logic pll_b_lock;
    logic tx_bit_source, tx_forward_source;

    (* BEL = "X2/Y94/EHXPLL_LL", ICP_CURRENT = "12", LPF_RESISTOR = "8",
       MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(5),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(5),
        .CLKOP_CPHASE(4),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(5),
        .CLKOS_CPHASE(5),
        .CLKOS_FPHASE(2),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(5),
        .CLKOS2_CPHASE(4),
        .CLKOS2_FPHASE(0)
    ) pll_b (
        .CLKI(ref_clk),
        .CLKFB(tx_bit_source),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(tx_bit_source),
        .CLKOS(tx_forward_source),
        .CLKOS2(eth_tx_clk),
        .CLKOS3(),
        .LOCK(pll_b_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // MODEM EDGE CLOCKS
    logic tx_stop, tx_divider_reset, tx_ready;
    logic rx_stop, rx_divider_reset, rx_ready;

    ECLKSYNCB tx_bit_sync (.ECLKI(tx_bit_source), .STOP(tx_stop), .ECLKO(mdm_tx_bit_clk));
    ECLKSYNCB tx_forward_sync (.ECLKI(tx_forward_source), .STOP(tx_stop), .ECLKO(mdm_tx_forward_clk));
    CLKDIVF #(.DIV("2.0")) tx_divider (
        .CLKI(mdm_tx_bit_clk), .RST(tx_divider_reset), .ALIGNWD(1'b0), .CDIVX(mdm_tx_word_clk)
    );

    ECLKSYNCB rx_bit_sync (.ECLKI(mdm_rx_clk), .STOP(rx_stop), .ECLKO(mdm_rx_bit_clk));
    CLKDIVF #(.DIV("2.0")) rx_divider (
        .CLKI(mdm_rx_bit_clk), .RST(rx_divider_reset), .ALIGNWD(1'b0), .CDIVX(mdm_rx_word_clk)
    );

    assign mdm_tx_phy_reset = tx_divider_reset;
    assign mdm_rx_phy_reset = rx_divider_reset;

    // PHY RECEIVE CLOCKS
    assign eth0_rx_clk = eth0_rxc;
    assign eth1_rx_clk = eth1_rxc;

    // START-UP RESET
    // Board reset or loss of PLL A lock clears everything here, soft resets never do.
    logic startup_reset;

    reset_sync #(.STAGES(SYNC_STAGES)) startup_sync (
        .clock(core_clk), .async_reset(!board_reset_n || !pll_a_lock), .reset(startup_reset)
    );

    edge_clock_start tx_start (
        .core_clk, .core_reset(startup_reset), .source_good(pll_b_lock),
        .stop(tx_stop), .divider_reset(tx_divider_reset), .ready(tx_ready)
    );

    clock_monitor #(.LOSS_CYCLES(RX_LOSS_CYCLES)) rx_monitor (
        .monitored_clock(mdm_rx_word_clk), .core_clk, .core_reset(startup_reset), .lost(mdm_rx_clock_lost)
    );

    edge_clock_start rx_start (
        .core_clk, .core_reset(startup_reset), .source_good(!mdm_rx_clock_lost),
        .stop(rx_stop), .divider_reset(rx_divider_reset), .ready(rx_ready)
    );

    // SOFT RESET STRETCH
    // Every request is held for SOFT_RESET_CYCLES, so a core reset that clears its own request
    // register still gives a full pulse and no loop through the asynchronous reset.
    logic [6:0] soft_active;
    localparam int SOFT_BITS = $clog2(SOFT_RESET_CYCLES + 1);

    logic [SOFT_BITS-1:0] soft_count [7];

    always_ff @(posedge core_clk or posedge startup_reset)
        if (startup_reset) begin
            soft_active <= '0;
            for (int domain = 0; domain < 7; domain++)
                soft_count[domain] <= '0;
        end else begin
            for (int domain = 0; domain < 7; domain++) begin
                if (soft_reset[domain])
                    soft_count[domain] <= SOFT_BITS'(SOFT_RESET_CYCLES);
                else if (soft_count[domain] != 0)
                    soft_count[domain] <= soft_count[domain] - 1'b1;
                soft_active[domain] <= soft_reset[domain] || soft_count[domain] != 0;
            end
        end

    // RELEASE ORDER
    // Core leaves reset first. The other domains wait for system_ready, which only the start-up
    // reset clears, so a soft reset of core alone leaves them running.
    logic system_ready;

    reset_sync #(.STAGES(SYNC_STAGES)) core_sync (
        .clock(core_clk), .async_reset(startup_reset || soft_active[DOMAIN_CORE]), .reset(core_reset)
    );

    always_ff @(posedge core_clk or posedge startup_reset)
        if (startup_reset)
            system_ready <= 1'b0;
        else if (!core_reset)
            system_ready <= 1'b1;

    // A core reset takes mem_clk with it. The controller would otherwise finish its bursts into the
    // restarted queue manager, whose table no longer knows them.
    reset_sync #(.STAGES(SYNC_STAGES)) mem_sync (
        .clock(mem_clk), .async_reset(!system_ready || soft_active[DOMAIN_CORE] || soft_active[DOMAIN_MEM]),
        .reset(mem_reset)
    );

    reset_sync #(.STAGES(SYNC_STAGES)) eth_tx_sync (
        .clock(eth_tx_clk), .async_reset(!system_ready || !pll_b_lock || soft_active[DOMAIN_ETH_TX]),
        .reset(eth_tx_reset)
    );

    reset_sync #(.STAGES(SYNC_STAGES)) eth0_rx_sync (
        .clock(eth0_rx_clk), .async_reset(!system_ready || soft_active[DOMAIN_ETH0_RX]), .reset(eth0_rx_reset)
    );

    reset_sync #(.STAGES(SYNC_STAGES)) eth1_rx_sync (
        .clock(eth1_rx_clk), .async_reset(!system_ready || soft_active[DOMAIN_ETH1_RX]), .reset(eth1_rx_reset)
    );

    reset_sync #(.STAGES(SYNC_STAGES)) mdm_tx_sync (
        .clock(mdm_tx_word_clk), .async_reset(!system_ready || !tx_ready || soft_active[DOMAIN_MDM_TX]),
        .reset(mdm_tx_reset)
    );

    reset_sync #(.STAGES(SYNC_STAGES)) mdm_rx_sync (
        .clock(mdm_rx_word_clk), .async_reset(!system_ready || !rx_ready || soft_active[DOMAIN_MDM_RX]),
        .reset(mdm_rx_reset)
    );

    // LOCK STATUS
    (* keep *) logic [2:0] lock_a_sync, lock_b_sync;

    always_ff @(posedge core_clk) begin
        lock_a_sync <= {lock_a_sync[1:0], pll_a_lock};
        lock_b_sync <= {lock_b_sync[1:0], pll_b_lock};
    end

    assign pll_a_locked = lock_a_sync[2];
    assign pll_b_locked = lock_b_sync[2];

endmodule
