// Small top level whose ports cover every rule of the pin check.
module downpour_top (
    input  logic       ref_clk,
    input  logic       ref_clk_a,
    input  logic       board_reset_n,
    input  logic       eth0_rxc,
    output logic [1:0] eth0_txd,
    output logic       mdm_tx_clk,
    input  logic       mdm_rx_clk,
    inout  wire  [1:0] sdram_dq,
    output logic       host_miso
);
endmodule
