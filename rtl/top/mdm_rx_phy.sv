// Modem link receive pad layer: four x2 gearboxes on the forwarded clock.
module mdm_rx_phy (
    input  logic        bit_clk,      // mdm_rx_bit_clk, edge clock
    input  logic        word_clk,     // mdm_rx_word_clk
    input  logic        phy_reset,
    input  logic [3:0]  lane_pins,
    output logic [15:0] lane_bits     // lane n in [4n+3:4n], bit 4n arrived first
);

    // The modem centres its forwarded clock in the data eye. The taps are those of ECLK_CENTERED, set
    // outright because the mode alone builds with 0 taps (see rgmii_pads).
    localparam int LANE_TAPS = 11;        // 25 ps each, from the I/O timing budget

    for (genvar lane = 0; lane < 4; lane++) begin : lanes
        logic delayed;

        DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(LANE_TAPS)) input_delay (.A(lane_pins[lane]), .Z(delayed));

        IDDRX2F deserializer (
            .D(delayed), .SCLK(word_clk), .ECLK(bit_clk), .RST(phy_reset), .ALIGNWD(1'b0),
            .Q0(lane_bits[4*lane]), .Q1(lane_bits[4*lane+1]), .Q2(lane_bits[4*lane+2]), .Q3(lane_bits[4*lane+3])
        );
    end

endmodule
