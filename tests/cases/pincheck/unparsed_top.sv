// Top level with a port line the pin check cannot read.
module downpour_top (
    input  logic       ref_clk,
    input  logic       ref_clk_a,
    input  logic [1:0] eth0_txd, host_miso
);
endmodule
