// Placeholders for the units behind the pad layer, holding every output in its safe state.

// The stubs keep the clock and reset ports of the real units, which they need not use.
/* verilator lint_off UNUSEDSIGNAL */

// INPUT SINK
// Every stub registers its inputs, which keeps the input pins and their I/O cells in the netlist.
module input_sink #(
    parameter int WIDTH = 1
) (
    input logic             clock,
    input logic             reset,
    input logic [WIDTH-1:0] data
);

    (* keep *) logic [WIDTH-1:0] sampled;

    always_ff @(posedge clock or posedge reset)
        if (reset)
            sampled <= '0;
        else
            sampled <= data;

endmodule

// LINE INPUTS (circuit unit)
module circuit_stub (
    input  logic        core_clk,
    input  logic        core_reset,
    input  logic [15:0] line_rclk,     // asynchronous pins
    input  logic [15:0] line_rdata     // asynchronous pins
);

    input_sink #(.WIDTH(32)) sink (.clock(core_clk), .reset(core_reset), .data({line_rclk, line_rdata}));

endmodule

// LINE OUTPUTS (recovery channels)
module recovery_stub (
    input  logic        core_clk,
    input  logic        core_reset,
    output logic [15:0] line_tclk,
    output logic [15:0] line_tdata
);

    // TCLK low and TDATA high, the recovery channel's reset state
    assign line_tclk = '0;
    assign line_tdata = '1;

endmodule

// SDRAM SIDE (queues and SDRAM controller)
module queue_stub (
    input  logic        mem_clk,
    input  logic        mem_reset,
    input  logic [31:0] dq_in,
    output logic        cke,
    output logic        cs_n,
    output logic        ras_n,
    output logic        cas_n,
    output logic        we_n,
    output logic [12:0] address,
    output logic [1:0]  bank,
    output logic [3:0]  dqm,
    output logic [31:0] dq_out,
    output logic        dq_enable
);

    input_sink #(.WIDTH(32)) sink (.clock(mem_clk), .reset(mem_reset), .data(dq_in));

    // deselected, CKE low, data bus released
    assign cke = 1'b0;
    assign {cs_n, ras_n, cas_n, we_n} = 4'b1111;
    assign address = '0;
    assign bank = '0;
    assign dqm = '1;
    assign dq_out = '0;
    assign dq_enable = 1'b0;

endmodule

// GIGABIT MAC (one per port)
module mac_stub (
    input  logic       eth_tx_clk,
    input  logic       eth_tx_reset,
    output logic [7:0] tx_data,
    output logic [1:0] tx_control,
    input  logic       rx_clk,
    input  logic       rx_reset,
    input  logic [7:0] rx_data,
    input  logic [1:0] rx_control
);

    input_sink #(.WIDTH(10)) sink (.clock(rx_clk), .reset(rx_reset), .data({rx_control, rx_data}));

    // idle, TX_EN and TX_ER low
    assign tx_data = '0;
    assign tx_control = '0;

endmodule

// MODEM LINK
module link_stub (
    input  logic        tx_word_clk,
    input  logic        tx_reset,
    output logic [15:0] tx_lane_bits,
    input  logic        rx_word_clk,
    input  logic        rx_reset,
    input  logic [15:0] rx_lane_bits
);

    input_sink #(.WIDTH(16)) sink (.clock(rx_word_clk), .reset(rx_reset), .data(rx_lane_bits));

    assign tx_lane_bits = '0;

endmodule

// HOST BUS, PHY MANAGEMENT AND SOFT RESETS
module host_stub (
    input  logic       core_clk,
    input  logic       core_reset,
    input  logic       spi_sck,        // asynchronous pins
    input  logic       spi_cs_n,
    input  logic       spi_mosi,
    output logic       spi_miso,
    output logic       spi_miso_enable,
    output logic       irq_n,
    output logic       mdc,
    output logic       mdio_out,
    output logic       mdio_enable,
    input  logic       mdio_in,
    output logic [1:0] phy_reset_n,
    output logic [6:0] soft_reset,
    input  logic       pll_a_locked,
    input  logic       pll_b_locked,
    input  logic       mdm_rx_clock_lost
);

    input_sink #(.WIDTH(7)) sink (
        .clock(core_clk), .reset(core_reset),
        .data({spi_sck, spi_cs_n, spi_mosi, mdio_in, pll_a_locked, pll_b_locked, mdm_rx_clock_lost})
    );

    // MISO released, no interrupt, MDIO idle, both PHYs held in reset
    assign spi_miso = 1'b0;
    assign spi_miso_enable = 1'b0;
    assign irq_n = 1'b1;
    assign mdc = 1'b0;
    assign mdio_out = 1'b0;
    assign mdio_enable = 1'b0;
    assign phy_reset_n = '0;
    assign soft_reset = '0;

endmodule

/* verilator lint_on UNUSEDSIGNAL */
