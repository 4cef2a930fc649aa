// Modem link transmit pad layer: four x2 gearboxes and the forwarded clock.
module mdm_tx_phy (
    input  logic        bit_clk,      // mdm_tx_bit_clk, edge clock
    input  logic        forward_clk,  // mdm_tx_forward_clk, 90 degrees after bit_clk
    input  logic        word_clk,     // mdm_tx_word_clk
    input  logic        phy_reset,
    input  logic [15:0] lane_bits,    // lane n in [4n+3:4n], bit 4n leaves first

    output logic [3:0]  lane_pins,
    output logic        clock_pin
);

    for (genvar lane = 0; lane < 4; lane++) begin : lanes
        ODDRX2F serializer (
            .SCLK(word_clk), .ECLK(bit_clk), .RST(phy_reset),
            .D0(lane_bits[4*lane]), .D1(lane_bits[4*lane+1]), .D2(lane_bits[4*lane+2]), .D3(lane_bits[4*lane+3]),
            .Q(lane_pins[lane])
        );
    end

    // The clock pattern leaves on the shifted edge clock, so its edges fall in the middle of each bit.
    ODDRX2F clock_serializer (
        .SCLK(word_clk), .ECLK(forward_clk), .RST(phy_reset),
        .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0),
        .Q(clock_pin)
    );

endmodule
