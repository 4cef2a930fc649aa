// Modem link receive pad layer: four x2 gearboxes on the forwarded clock.
module mdm_rx_phy (
    input  logic        bit_clk,      // mdm_rx_bit_clk, edge clock
    input  logic        word_clk,     // mdm_rx_word_clk
    input  logic        phy_reset,
    input  logic [3:0]  lane_pins,
    output logic [15:0] lane_bits     // lane n in [4n+3:4n], bit 4n arrived first
);

    // The modem centres its forwarded clock in the data eye.
    for (genvar lane = 0; lane < 4; lane++) begin : lanes
        logic delayed;

        DELAYG #(.DEL_MODE("ECLK_CENTERED")) input_delay (.A(lane_pins[lane]), .Z(delayed));

        IDDRX2F deserializer (
            .D(delayed), .SCLK(word_clk), .ECLK(bit_clk), .RST(phy_reset), .ALIGNWD(1'b0),
            .Q0(lane_bits[4*lane]), .Q1(lane_bits[4*lane+1]), .Q2(lane_bits[4*lane+2]), .Q3(lane_bits[4*lane+3])
        );
    end

endmodule
