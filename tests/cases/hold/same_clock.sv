// Register pair on one global clock with no logic between them, the clean reference for the planted cases.
module same_clock (
    input  logic clock_pin,
    input  logic data_pin,
    output logic launch_pin,
    output logic capture_pin
);

    logic clock;

    DCCA global_buffer (.CLKI(clock_pin), .CE(1'b1), .CLKO(clock));

    logic launch, capture;

    always_ff @(posedge clock) begin
        launch <= data_pin ^ launch;
        capture <= launch;
    end

    assign launch_pin = launch;
    assign capture_pin = capture;

endmodule
