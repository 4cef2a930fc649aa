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

// PHY MANAGEMENT
module management_stub (
    input  logic       core_clk,
    input  logic       core_reset,
    output logic       mdc,
    output logic       mdio_out,
    output logic       mdio_enable,
    input  logic       mdio_in,
    output logic [1:0] phy_reset_n,
    input  logic       pll_a_locked,
    input  logic       pll_b_locked,
    input  logic       mdm_rx_clock_lost
);

    input_sink #(.WIDTH(4)) sink (
        .clock(core_clk), .reset(core_reset), .data({mdio_in, pll_a_locked, pll_b_locked, mdm_rx_clock_lost})
    );

    // MDIO idle, both PHYs held in reset
    assign mdc = 1'b0;
    assign mdio_out = 1'b0;
    assign mdio_enable = 1'b0;
    assign phy_reset_n = '0;

endmodule

/* verilator lint_on UNUSEDSIGNAL */
