// Start-up sequence that aligns a CLKDIVF word clock with its edge clock for the x2 gearboxes.
module edge_clock_start #(
    parameter int STEP_CYCLES = 8
) (
    input  logic core_clk,
    input  logic core_reset,
    input  logic source_good,    // asynchronous
    output logic stop,           // to ECLKSYNCB
    output logic divider_reset,  // to CLKDIVF and the gearboxes
    output logic ready
);

    typedef enum logic [1:0] {WAIT_SOURCE, STOPPED, DIVIDING, RUNNING} state_t;

    (* keep *) logic [2:0] good_sync;
    logic good;
    state_t state;
    localparam int COUNT_BITS = $clog2(STEP_CYCLES + 1);
    localparam logic [COUNT_BITS-1:0] LAST = COUNT_BITS'(STEP_CYCLES);

    logic [COUNT_BITS-1:0] count;

    always_ff @(posedge core_clk or posedge core_reset)
        if (core_reset)
            good_sync <= '0;
        else
            good_sync <= {good_sync[1:0], source_good};

    assign good = good_sync[2];

    // SEQUENCE
    // Stop the edge clock, reset the divider while it is stopped, release the divider, then restart the edge clock.
    always_ff @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            state <= WAIT_SOURCE;
            count <= '0;
            ready <= 1'b0;
        end else if (!good && state != STOPPED && state != DIVIDING) begin
            state <= WAIT_SOURCE;
            count <= '0;
            ready <= 1'b0;
        end else begin
            count <= count == LAST ? count : count + 1'b1;
            case (state)
                WAIT_SOURCE:
                    if (good) begin
                        state <= STOPPED;
                        count <= '0;
                    end
                STOPPED:
                    if (count == LAST) begin
                        state <= DIVIDING;
                        count <= '0;
                    end
                DIVIDING:
                    if (count == LAST) begin
                        state <= RUNNING;
                        count <= '0;
                    end
                RUNNING:
                    ready <= count == LAST;
            endcase
        end

    // STOP and the divider reset come from flip-flops of their own, because a decode of the state
    // can glitch at the step from STOPPED to DIVIDING and restart the edge clock for an instant.
    always_ff @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            stop <= 1'b0;
            divider_reset <= 1'b0;
        end else begin
            stop <= state == STOPPED || state == DIVIDING;
            divider_reset <= state == STOPPED;
        end

endmodule
