`timescale 1ns / 1ps
// Unknown values on the output pins of downpour_top in the smoke testbench.
module four_state_check;

    // The board reset releases PLL lock and then every domain within 1.2 us in the RTL run.
    localparam realtime SETTLE = 3000.0;

    // PINS
    wire board_reset_n = top_smoke_tb.board_reset_n;
    wire host_cs_n = top_smoke_tb.host_cs_n;

    wire [15:0] line_tclk = top_smoke_tb.line_tclk;
    wire [15:0] line_tdata = top_smoke_tb.line_tdata;
    wire [5:0] sdram_control = {top_smoke_tb.sdram_clk, top_smoke_tb.sdram_cke, top_smoke_tb.sdram_cs_n,
                                top_smoke_tb.sdram_ras_n, top_smoke_tb.sdram_cas_n, top_smoke_tb.sdram_we_n};
    wire [18:0] sdram_address = {top_smoke_tb.sdram_a, top_smoke_tb.sdram_ba, top_smoke_tb.sdram_dqm};
    wire [7:0] eth0 = {top_smoke_tb.eth0_txc, top_smoke_tb.eth0_tx_ctl, top_smoke_tb.eth0_txd,
                       top_smoke_tb.eth0_reset_n, top_smoke_tb.eth_mdc};
    wire [6:0] eth1 = {top_smoke_tb.eth1_txc, top_smoke_tb.eth1_tx_ctl, top_smoke_tb.eth1_txd,
                       top_smoke_tb.eth1_reset_n};
    wire [5:0] modem_host = {top_smoke_tb.mdm_tx_clk, top_smoke_tb.mdm_tx_lane, top_smoke_tb.host_irq_n};

    // Tristate pins may float, but never carry x.
    wire [31:0] sdram_dq = top_smoke_tb.sdram_dq;
    wire eth_mdio = top_smoke_tb.eth_mdio;
    wire host_miso = top_smoke_tb.host_miso;

    wire [77:0] driven = {line_tclk, line_tdata, sdram_control, sdram_address, eth0, eth1, modem_host};
    wire [33:0] tristate = {sdram_dq, eth_mdio, host_miso};

    function automatic string driven_name(input int index);
        if (index >= 62) return $sformatf("line_tclk[%0d]", index - 62);
        if (index >= 46) return $sformatf("line_tdata[%0d]", index - 46);
        case (index)
            45: return "sdram_clk";
            44: return "sdram_cke";
            43: return "sdram_cs_n";
            42: return "sdram_ras_n";
            41: return "sdram_cas_n";
            40: return "sdram_we_n";
            20: return "eth0_txc";
            19: return "eth0_tx_ctl";
            14: return "eth0_reset_n";
            13: return "eth_mdc";
            12: return "eth1_txc";
            11: return "eth1_tx_ctl";
            6: return "eth1_reset_n";
            5: return "mdm_tx_clk";
            0: return "host_irq_n";
            default: ;
        endcase
        if (index >= 27) return $sformatf("sdram_a[%0d]", index - 27);
        if (index >= 25) return $sformatf("sdram_ba[%0d]", index - 25);
        if (index >= 21) return $sformatf("sdram_dqm[%0d]", index - 21);
        if (index >= 15) return $sformatf("eth0_txd[%0d]", index - 15);
        if (index >= 7) return $sformatf("eth1_txd[%0d]", index - 7);
        return $sformatf("mdm_tx_lane[%0d]", index - 1);
    endfunction

    function automatic string tristate_name(input int index);
        if (index >= 2) return $sformatf("sdram_dq[%0d]", index - 2);
        return index == 1 ? "eth_mdio" : "host_miso";
    endfunction

    // ARMING
    logic armed = 1'b0;
    realtime armed_at = 0.0;

    initial forever begin
        wait (board_reset_n === 1'b1);
        fork : settling
            #(SETTLE) begin
                armed = 1'b1;
                armed_at = $realtime;
            end
            wait (board_reset_n !== 1'b1);
        join_any
        disable settling;
        wait (board_reset_n !== 1'b1);
        armed = 1'b0;
    end

    // CHECK
    int checks = 0, failures = 0;
    realtime first_armed = -1.0;

    task automatic check_pins;
        checks++;
        for (int bit_index = 0; bit_index < $bits(driven); bit_index++)
            if (driven[bit_index] !== 1'b0 && driven[bit_index] !== 1'b1) begin
                if (failures < 10)
                    $display("four-state: FAIL %s is %b at %t", driven_name(bit_index), driven[bit_index], $realtime);
                failures++;
            end
        for (int bit_index = 0; bit_index < $bits(tristate); bit_index++)
            if (tristate[bit_index] === 1'bx) begin
                if (failures < 10)
                    $display("four-state: FAIL %s is x at %t", tristate_name(bit_index), $realtime);
                failures++;
            end
    endtask

    // A pin is judged 1 ps after it changes, so zero-delay glitches inside one time step are not counted.
    always @(driven, tristate, armed) begin
        #0.001;
        if (armed) begin
            if (first_armed < 0.0) first_armed = $realtime;
            check_pins();
        end
    end

    always #10 if (armed) check_pins();

    // PLANTED X
    // +force_x=T holds host_irq_n at x for 100 ns from T ns, to see the check fail.
    realtime force_at;

    initial if ($value$plusargs("force_x=%f", force_at)) begin
        #(force_at) force top_smoke_tb.host_irq_n = 1'bx;
        $display("four-state: host_irq_n forced to x at %t", $realtime);
        #100 release top_smoke_tb.host_irq_n;
    end

    final begin
        if (first_armed < 0.0)
            $display("four-state: FAIL the pins were never checked");
        else if (failures == 0)
            $display("four-state: PASS %0d checks of %0d pins from %t", checks, $bits(driven) + $bits(tristate),
                     first_armed);
        else
            $display("four-state: FAIL %0d unknown pin values in %0d checks", failures, checks);
    end

endmodule
