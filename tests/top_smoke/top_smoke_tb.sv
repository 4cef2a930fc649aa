`timescale 1ns / 1ps
// Smoke test of the top level with the hard-cell models: clock periods, reset order and safe outputs.

// Checks the period of a clock, and optionally the delay from a reference clock's rising edge.
module clock_probe #(
    parameter string NAME = "clock",
    parameter real PERIOD = 10.0,
    parameter real DELAY = -1.0,       // negative when not checked
    parameter real TOLERANCE = 0.005
) (
    input logic clock,
    input logic reference,
    input logic enable
);

    // The delay is taken modulo the period, so a slower reference checks every edge of a faster clock.
    realtime last_rise = 0.0, reference_rise = 0.0;
    real offset;
    int edges = 0, errors = 0;

    always @(posedge reference)
        reference_rise = $realtime;

    always @(posedge clock) begin
        if (enable && last_rise > 0.0) begin
            edges++;
            if ($realtime - last_rise > PERIOD + TOLERANCE || $realtime - last_rise < PERIOD - TOLERANCE) begin
                if (errors < 3)
                    $display("smoke: FAIL %s period %.4f ns, expected %.4f ns at %t", NAME,
                             $realtime - last_rise, PERIOD, $realtime);
                errors++;
            end
            offset = $realtime - reference_rise;
            offset = offset - PERIOD * $floor(offset / PERIOD + TOLERANCE / PERIOD);
            if (DELAY >= 0.0 && (offset > DELAY + TOLERANCE || offset < DELAY - TOLERANCE)) begin
                if (errors < 3)
                    $display("smoke: FAIL %s is %.4f ns after its reference, expected %.4f ns at %t", NAME,
                             offset, DELAY, $realtime);
                errors++;
            end
        end
        last_rise = $realtime;
    end

endmodule

module top_smoke_tb;

    // BOARD
    // The board reset is unknown for the first nanosecond, so every asynchronous reset sees an edge.
    logic ref_clk = 1'b0, board_reset_n;
    initial #1 board_reset_n = 1'b0;

    logic eth0_rxc = 1'b0, eth1_rxc = 1'b0, mdm_rx_clk = 1'b0;
    logic forwarded_clock_on = 1'b1;
`ifndef NETLIST
    logic host_sck = 1'b0, host_cs_n = 1'b1, host_mosi = 1'b0;
`endif
    logic [15:0] line_rclk = '0, line_rdata = '0;
    logic [3:0] mdm_rx_lane = '0;

    always #20 ref_clk = ~ref_clk;
    always #4 eth0_rxc = ~eth0_rxc;
    always #4.1 eth1_rxc = ~eth1_rxc;
    always #4 if (forwarded_clock_on) mdm_rx_clk = ~mdm_rx_clk;
    always @(posedge mdm_rx_clk) mdm_rx_lane <= mdm_rx_lane + 1'b1;

    wire [15:0] line_tclk, line_tdata;
    wire sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [12:0] sdram_a;
    wire [1:0] sdram_ba;
    wire [3:0] sdram_dqm;
    wire [31:0] sdram_dq;
    wire eth0_txc, eth0_tx_ctl, eth0_reset_n, eth1_txc, eth1_tx_ctl, eth1_reset_n;
    wire [3:0] eth0_txd, eth1_txd, mdm_tx_lane;
    wire eth_mdc, eth_mdio, mdm_tx_clk, host_miso, host_irq_n;

`ifdef NETLIST
    wire host_sck, host_cs_n, host_mosi;
    tb_spi_host host (.sck(host_sck), .cs_n(host_cs_n), .mosi(host_mosi), .miso(host_miso));
`endif

    downpour_top dut (.*, .ref_clk_a(ref_clk), .eth0_rx_ctl(1'b0), .eth0_rxd(4'h0), .eth1_rx_ctl(1'b0), .eth1_rxd(4'h0));

`ifndef NETLIST

    // CLOCK PROBES
    logic probe_enable = 1'b0;

    clock_probe #(.NAME("core_clk"), .PERIOD(40.0 / 3.0), .DELAY(0.0)) core_probe (dut.core_clk, ref_clk, probe_enable);
    clock_probe #(.NAME("mem_clk"), .PERIOD(10.0), .DELAY(0.0)) mem_probe (dut.mem_clk, ref_clk, probe_enable);
    clock_probe #(.NAME("sdram_clk pin"), .PERIOD(10.0), .DELAY(5.208)) sdram_probe (sdram_clk, dut.mem_clk, probe_enable);
    clock_probe #(.NAME("eth_tx_clk"), .PERIOD(8.0), .DELAY(0.0)) eth_tx_probe (dut.eth_tx_clk, ref_clk, probe_enable);
    clock_probe #(.NAME("eth0_txc pin"), .PERIOD(8.0)) txc0_probe (eth0_txc, ref_clk, probe_enable);
    clock_probe #(.NAME("eth1_txc pin"), .PERIOD(8.0)) txc1_probe (eth1_txc, ref_clk, probe_enable);
    clock_probe #(.NAME("mdm_tx_bit_clk"), .PERIOD(8.0), .DELAY(0.0)) tx_bit_probe (dut.mdm_tx_bit_clk, ref_clk, probe_enable);
    clock_probe #(.NAME("mdm_tx_forward_clk"), .PERIOD(8.0), .DELAY(2.0)) tx_forward_probe (dut.mdm_tx_forward_clk, dut.mdm_tx_bit_clk, probe_enable);
    clock_probe #(.NAME("mdm_tx_clk pin"), .PERIOD(8.0), .DELAY(2.0)) tx_pin_probe (mdm_tx_clk, dut.mdm_tx_bit_clk, probe_enable);
    clock_probe #(.NAME("mdm_tx_word_clk"), .PERIOD(16.0), .DELAY(0.0)) tx_word_probe (dut.mdm_tx_word_clk, dut.mdm_tx_bit_clk, probe_enable);
    clock_probe #(.NAME("mdm_rx_bit_clk"), .PERIOD(8.0), .DELAY(0.0)) rx_bit_probe (dut.mdm_rx_bit_clk, mdm_rx_clk, probe_enable);
    clock_probe #(.NAME("mdm_rx_word_clk"), .PERIOD(16.0), .DELAY(0.0)) rx_word_probe (dut.mdm_rx_word_clk, dut.mdm_rx_bit_clk, probe_enable);

    // RESET RECORD
    localparam int DOMAINS = 7;

    function automatic string domain_name(input int domain);
        case (domain)
            0: return "core";
            1: return "mem";
            2: return "eth_tx";
            3: return "eth0_rx";
            4: return "eth1_rx";
            5: return "mdm_tx";
            default: return "mdm_rx";
        endcase
    endfunction

    wire [DOMAINS-1:0] resets = {dut.mdm_rx_reset, dut.mdm_tx_reset, dut.eth1_rx_reset, dut.eth0_rx_reset,
                                 dut.eth_tx_reset, dut.mem_reset, dut.core_reset};
    realtime released [DOMAINS];
    realtime asserted [DOMAINS];
    realtime pll_a_lock_time = 0.0, pll_b_lock_time = 0.0;
    int errors = 0;

    for (genvar domain = 0; domain < DOMAINS; domain++) begin : record
        always @(negedge resets[domain]) released[domain] = $realtime;
        always @(posedge resets[domain]) asserted[domain] = $realtime;
    end

    always @(posedge dut.clocks.pll_a_lock) pll_a_lock_time = $realtime;
    always @(posedge dut.clocks.pll_b_lock) pll_b_lock_time = $realtime;

    task automatic fail(input string message);
        $display("smoke: FAIL %s at %t", message, $realtime);
        errors++;
    endtask

    task automatic wait_released(input realtime limit);
        realtime start = $realtime;
        while (resets !== '0 && $realtime - start < limit)
            #100;
        if (resets !== '0)
            fail($sformatf("resets %b still asserted after %0.0f ns", resets, limit));
    endtask

    task automatic check_release_order(input realtime since);
        for (int domain = 1; domain < DOMAINS; domain++)
            if (released[domain] <= released[0])
                fail($sformatf("%s reset released at %0.1f ns, before core at %0.1f ns",
                               domain_name(domain), released[domain], released[0]));
        if (released[0] <= pll_a_lock_time || released[1] <= pll_a_lock_time)
            fail("a PLL A domain left reset before PLL A locked");
        if (released[2] <= pll_b_lock_time || released[5] <= pll_b_lock_time)
            fail("a PLL B domain left reset before PLL B locked");
        for (int domain = 0; domain < DOMAINS; domain++)
            if (released[domain] <= since)
                fail($sformatf("%s reset was not asserted by the board reset", domain_name(domain)));
    endtask

    // LINE CLOCKS
    // With no frame on the modem link every circuit holds its nominal rate and sends AIS.
    int tclk_rises [16];

    for (genvar port = 0; port < 16; port++)
        always @(posedge line_tclk[port]) tclk_rises[port]++;

    // SAFE OUTPUTS
    // CS_n counts as high 1 ns after it rises, so a check in the time step of its edge is no race.
    wire #1 cs_n_settled = host_cs_n;
    // The pads add a register after the controller's own, so its reset shows two mem_clk cycles late.
    wire #30 mem_reset_settled = dut.mem_reset;

    // Every output is checked at every 50 ns from the first nanosecond on, in reset and out of it.
    always #50 begin
        // The core domain's outputs are registers with a synchronous reset, so they are judged once core_clk
        // has run through its first reset.
        if (released[0] > 0 && (^line_tclk === 1'bx || line_tdata !== '1))
            fail($sformatf("line outputs tclk %h tdata %h: a clock unknown or a circuit not sending AIS", line_tclk,
                           line_tdata));
        if (^{sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm, sdram_a, sdram_ba} === 1'bx)
            fail("an SDRAM command or address pin is unknown");
        if (dut.mem_reset && mem_reset_settled && sdram_cs_n !== 1'b1)
            fail("SDRAM selected while mem_clk is in reset");
        if (sdram_dq !== 32'hzzzz_zzzz)
            fail($sformatf("SDRAM data %h is driven with no Ethernet traffic", sdram_dq));
        if ({eth0_tx_ctl, eth0_txd, eth1_tx_ctl, eth1_txd} !== '0)
            fail("RGMII transmit is not idle");
        if (released[0] > 0 && ^{eth0_reset_n, eth1_reset_n} === 1'bx)
            fail("a PHY reset pin is unknown");
        if (host_cs_n && cs_n_settled && host_miso !== 1'bz)
            fail($sformatf("MISO is %b while CS_n is high", host_miso));
        if (released[0] > 0 && host_irq_n !== 1'b1)
            fail("interrupt is asserted");
        if (released[0] > 0 && (eth_mdc !== 1'b0 || eth_mdio !== 1'bz))
            fail("MDC or MDIO is not idle");
        if (^mdm_tx_lane === 1'bx || mdm_tx_clk === 1'bx || sdram_clk === 1'bx || eth0_txc === 1'bx || eth1_txc === 1'bx)
            fail("a modem, SDRAM or RGMII clock pin is unknown");
    end

    // SCENARIO
    realtime start;

    initial begin
        $timeformat(-9, 1, " ns", 10);

        // power-up
        #2000 board_reset_n = 1'b1;
        wait_released(30000);
        check_release_order(2000);
        if (dut.pll_a_locked !== 1'b1 || dut.pll_b_locked !== 1'b1)
            fail("PLL lock is not reported to the host");
        $display("smoke: power-up release at %t, PLL A lock %0.1f ns, PLL B lock %0.1f ns",
                 $realtime, pll_a_lock_time, pll_b_lock_time);
        for (int domain = 0; domain < DOMAINS; domain++)
            $display("smoke:   %-8s released at %0.1f ns", domain_name(domain), released[domain]);

        // periods and phases
        probe_enable = 1'b1;
        #5000 probe_enable = 1'b0;
        errors += core_probe.errors + mem_probe.errors + sdram_probe.errors + eth_tx_probe.errors
                + txc0_probe.errors + txc1_probe.errors + tx_bit_probe.errors + tx_forward_probe.errors
                + tx_pin_probe.errors + tx_word_probe.errors + rx_bit_probe.errors + rx_word_probe.errors;
        if (core_probe.edges < 300 || sdram_probe.edges < 400 || tx_pin_probe.edges < 500 || rx_word_probe.edges < 250)
            fail("a probed clock did not toggle");

        // each domain alone through its soft reset
        host_cs_n = 1'b0;
        for (int domain = 0; domain < DOMAINS; domain++) begin
            start = $realtime;
            force dut.soft_reset = 7'd1 << domain;
            #50 release dut.soft_reset;
            wait_released(2000);
            for (int other = 0; other < DOMAINS; other++) begin
                if (other == domain && asserted[other] < start)
                    fail($sformatf("soft reset of %s did not reset it", domain_name(domain)));
                // A core reset takes mem_clk with it, and only that pair.
                if (other != domain && !(domain == 0 && other == 1) && asserted[other] >= start)
                    fail($sformatf("soft reset of %s also reset %s", domain_name(domain), domain_name(other)));
                if (domain == 0 && other == 1 && asserted[other] < start)
                    fail("soft reset of core did not reset mem");
            end
        end
        host_cs_n = 1'b1;

        // loss and return of the forwarded clock
        forwarded_clock_on = 1'b0;
        #1900 if (dut.clocks.mdm_rx_clock_lost !== 1'b0)
            fail("forwarded clock declared lost before 2 us");
        #300 if (dut.clocks.mdm_rx_clock_lost !== 1'b1 || dut.mdm_rx_reset !== 1'b1)
            fail("forwarded clock loss not declared within 2.2 us");
        if (resets[5:0] !== '0)
            fail("forwarded clock loss reset another domain");
        #2000 forwarded_clock_on = 1'b1;
        wait_released(2000);

        // board reset in mid-run
        board_reset_n = 1'b0;
        #1000 if (resets !== '1)
            fail($sformatf("board reset left resets at %b", resets));
        start = $realtime;
        board_reset_n = 1'b1;
        wait_released(30000);
        check_release_order(start);

        for (int port = 0; port < 16; port++)
            if (tclk_rises[port] < 8)
                fail($sformatf("line port %0d TCLK rose %0d times", port, tclk_rises[port]));
        if (errors == 0)
            $display("smoke: PASS at %t", $realtime);
        else
            $display("smoke: FAIL with %0d errors", errors);
        $finish;
    end

`else

    // PIN PROBES
    // The netlist keeps no internal clock or reset by name, so every probe is on a pin. mem_clk and the modem
    // bit clock are in phase with ref_clk, which puts the SDRAM and modem clock pins at fixed offsets from it.
    logic probe_enable = 1'b0;

    clock_probe #(.NAME("sdram_clk pin"), .PERIOD(10.0), .DELAY(5.208)) sdram_probe (sdram_clk, ref_clk, probe_enable);
    clock_probe #(.NAME("eth0_txc pin"), .PERIOD(8.0)) txc0_probe (eth0_txc, ref_clk, probe_enable);
    clock_probe #(.NAME("eth1_txc pin"), .PERIOD(8.0)) txc1_probe (eth1_txc, ref_clk, probe_enable);
    clock_probe #(.NAME("mdm_tx_clk pin"), .PERIOD(8.0), .DELAY(2.0)) tx_pin_probe (mdm_tx_clk, ref_clk, probe_enable);

    int errors = 0;

    task automatic fail(input string message);
        $display("smoke: FAIL %s at %t", message, $realtime);
        errors++;
    endtask

    task automatic expect_register(input logic [14:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                   input string name);
        logic [31:0] value;
        host.read_word(address, value);
        if ((value & mask) !== expected)
            fail($sformatf("%s reads %h, expected %h under mask %h", name, value, expected, mask));
    endtask

    // LINE CLOCKS
    int tclk_rises [16];

    for (genvar port = 0; port < 16; port++)
        always @(posedge line_tclk[port]) tclk_rises[port]++;

    // SAFE OUTPUTS
    // Unknown values are left to the four-state check, so these compare known levels only.
    localparam realtime SETTLE = 3000.0;  // board reset release to every domain out of reset, with margin
    logic settled = 1'b0;
    wire #1 cs_n_settled = host_cs_n;

    always #50 begin
        if (settled && line_tdata !== '1)
            fail($sformatf("line tdata %h: a circuit is not sending AIS", line_tdata));
        if (sdram_cke === 1'b0 && sdram_cs_n !== 1'b1)
            fail("SDRAM selected while CKE is low");
        if (sdram_dq !== 32'hzzzz_zzzz)
            fail($sformatf("SDRAM data %h is driven with no Ethernet traffic", sdram_dq));
        if ({eth0_tx_ctl, eth0_txd, eth1_tx_ctl, eth1_txd} !== '0)
            fail("RGMII transmit is not idle");
        if (host_cs_n && cs_n_settled && host_miso !== 1'bz)
            fail($sformatf("MISO is %b while CS_n is high", host_miso));
        if (settled && host_irq_n !== 1'b1)
            fail("interrupt is asserted");
        if (settled && (eth_mdc !== 1'b0 || eth_mdio !== 1'bz))
            fail("MDC or MDIO is not idle");
    end

    // SCENARIO
    // A core reset lasts 16 core_clk cycles, so its CKE pulse can end before the SPI write returns.
    realtime cke_fell = 0.0, start;

    always @(negedge sdram_cke) cke_fell = $realtime;

    initial begin
        $timeformat(-9, 1, " ns", 10);

        // power-up
        #2000 board_reset_n = 1'b1;
        #(SETTLE) settled = 1'b1;
        expect_register(15'h0000, '1, 32'h444E_5054, "ID");
        expect_register(15'h0009, 32'h7, 32'h3, "SYSTEM_STATUS (PLL locks, modem clock)");
        $display("smoke: power-up, ID and PLL locks read over SPI at %t", $realtime);

        // pin clock periods and phases
        probe_enable = 1'b1;
        #5000 probe_enable = 1'b0;
        errors += sdram_probe.errors + txc0_probe.errors + txc1_probe.errors + tx_pin_probe.errors;
        if (sdram_probe.edges < 400 || txc0_probe.edges < 500 || txc1_probe.edges < 500 || tx_pin_probe.edges < 500)
            fail("a clock pin did not toggle");

        // every domain but core through DOMAIN_RESET, then core, which takes mem_clk with it
        host.write_word(15'h0003, 32'h7E);
        if (sdram_cke !== 1'b0)
            fail("DOMAIN_RESET mem_clk did not take CKE low");
        host.write_word(15'h0003, 32'h0);
        #1000 if (sdram_cke !== 1'b1)
            fail("CKE did not return after the mem_clk reset");
        expect_register(15'h0003, '1, 32'h0, "DOMAIN_RESET");
        start = $realtime;
        host.write_word(15'h0003, 32'h1);
        if (cke_fell < start)
            fail("DOMAIN_RESET core_clk did not reset mem_clk");
        #2000 if (sdram_cke !== 1'b1)
            fail("CKE did not return after the core_clk reset");
        expect_register(15'h0000, '1, 32'h444E_5054, "ID after the core_clk reset");
        expect_register(15'h0003, '1, 32'h0, "DOMAIN_RESET after the core_clk reset");
        $display("smoke: domain resets over SPI done at %t", $realtime);

        // loss and return of the forwarded clock
        forwarded_clock_on = 1'b0;
        #2200 expect_register(15'h0009, 32'h4, 32'h4, "SYSTEM_STATUS with the forwarded clock stopped");
        forwarded_clock_on = 1'b1;
        #2000 expect_register(15'h0009, 32'h7, 32'h3, "SYSTEM_STATUS after the forwarded clock returned");

        // board reset in mid-run
        board_reset_n = 1'b0;
        settled = 1'b0;
        #1000 if (sdram_cke !== 1'b0 || sdram_cs_n !== 1'b1 || line_tdata !== '1)
            fail("board reset left CKE high, the SDRAM selected or a circuit not sending AIS");
        board_reset_n = 1'b1;
        #(SETTLE) settled = 1'b1;
        expect_register(15'h0000, '1, 32'h444E_5054, "ID after the board reset");

        foreach (tclk_rises[port])
            if (tclk_rises[port] < 8)
                fail($sformatf("line port %0d TCLK rose %0d times", port, tclk_rises[port]));
        $display("smoke: %s at %t", errors == 0 ? "PASS" : "FAIL", $realtime);
        $finish;
    end

`endif

    initial begin
        #200000 $display("smoke: FAIL time-out");
        $finish;
    end

endmodule
