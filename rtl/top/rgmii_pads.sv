// RGMII pad layer of one PHY: x1 DDR cells on the receive and transmit pins.
module rgmii_pads (
    input  logic       tx_clock,      // eth_tx_clk
    input  logic [7:0] tx_data,       // [3:0] on the rising edge, [7:4] on the falling edge
    input  logic [1:0] tx_control,    // TX_EN, then TX_EN xor TX_ER
    input  logic       rx_clock,      // the PHY's RXC
    output logic [7:0] rx_data,
    output logic [1:0] rx_control,    // RX_DV, then RX_DV xor RX_ER

    output logic       txc,
    output logic       tx_ctl,
    output logic [3:0] txd,
    input  logic       rx_ctl,
    input  logic [3:0] rxd
);

    // TRANSMIT
    // The PHY adds the clock delay, so TXC leaves edge-aligned with the data.
    ODDRX1F clock_out (.SCLK(tx_clock), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(txc));

    ODDRX1F control_out (.SCLK(tx_clock), .RST(1'b0), .D0(tx_control[0]), .D1(tx_control[1]), .Q(tx_ctl));

    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : transmit
        ODDRX1F data_out (
            .SCLK(tx_clock), .RST(1'b0), .D0(tx_data[bit_index]), .D1(tx_data[bit_index+4]), .Q(txd[bit_index])
        );
    end

    // RECEIVE
    // RXC arrives centred in the data eye, and the delay cells cancel the clock insertion delay. The
    // taps are those of SCLK_CENTERED, set outright because a DEL_MODE alone builds with 0 taps. Yosys
    // passes the default DEL_VALUE of 0, and nextpnr takes any DEL_VALUE over the mode.
    localparam int RECEIVE_TAPS = 39;     // 25 ps each, from the I/O timing budget

    logic [4:0] pins, delayed;
    logic [4:0] rising, falling;

    assign pins = {rx_ctl, rxd};

    for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : receive
        DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RECEIVE_TAPS)) input_delay (
            .A(pins[bit_index]), .Z(delayed[bit_index])
        );
        IDDRX1F data_in (
            .D(delayed[bit_index]), .SCLK(rx_clock), .RST(1'b0), .Q0(rising[bit_index]), .Q1(falling[bit_index])
        );
    end

    assign rx_data = {falling[3:0], rising[3:0]};
    assign rx_control = {falling[4], rising[4]};

endmodule
