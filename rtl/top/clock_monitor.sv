// Activity detector that declares a clock lost after a number of core cycles without an edge.
module clock_monitor #(
    parameter int LOSS_CYCLES = 150
) (
    input  logic monitored_clock,
    input  logic core_clk,
    input  logic core_reset,
    output logic lost
);

    // TOGGLE IN THE MONITORED DOMAIN
    // The toggle has no reset because its clock may be the one that is missing. It starts from its
    // power-up value instead.
    /* verilator lint_off PROCASSINIT */
    logic toggle = 1'b0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge monitored_clock)
        toggle <= ~toggle;

    // EDGE COUNT IN CORE_CLK
    (* keep *) logic [2:0] toggle_sync;
    localparam int COUNT_BITS = $clog2(LOSS_CYCLES + 1);
    localparam logic [COUNT_BITS-1:0] LIMIT = COUNT_BITS'(LOSS_CYCLES);

    logic [COUNT_BITS-1:0] quiet_cycles;

    always_ff @(posedge core_clk)
        toggle_sync <= {toggle_sync[1:0], toggle};

    always_ff @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            quiet_cycles <= LIMIT;
            lost <= 1'b1;
        end else if (toggle_sync[2] != toggle_sync[1]) begin
            quiet_cycles <= '0;
            lost <= 1'b0;
        end else if (quiet_cycles != LIMIT) begin
            quiet_cycles <= quiet_cycles + 1'b1;
        end else begin
            lost <= 1'b1;
        end

endmodule
