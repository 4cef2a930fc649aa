// Register pair with one of its two clocks taken off the global net through a chain of LUTs.
module delayed_clock #(
    parameter bit CAPTURE_DELAYED = 1  // 1: capture clock late, hold must fail; 0: launch clock late
) (
    input  logic clock_pin,
    input  logic data_pin,
    output logic launch_pin,
    output logic capture_pin
);

    logic clock;

    DCCA global_buffer (.CLKI(clock_pin), .CE(1'b1), .CLKO(clock));

    // CLOCK DELAY
    // Each buffer is an instantiated LUT4 with keep, so synthesis cannot fold the chain.
    localparam int STAGES = 8;

    (* keep *) logic [STAGES:0] delayed_clock;

    assign delayed_clock[0] = clock;

    for (genvar stage = 0; stage < STAGES; stage++) begin : chain
        (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (
            .A(delayed_clock[stage]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(delayed_clock[stage+1])
        );
    end

    // REGISTERS
    logic launch_clock, capture_clock;
    logic launch, capture;

    assign launch_clock = CAPTURE_DELAYED ? clock : delayed_clock[STAGES];
    assign capture_clock = CAPTURE_DELAYED ? delayed_clock[STAGES] : clock;

    always_ff @(posedge launch_clock)
        launch <= data_pin ^ launch;

    always_ff @(posedge capture_clock)
        capture <= launch;

    assign launch_pin = launch;
    assign capture_pin = capture;

endmodule
