// SDRAM pad layer: every output, output enable and read capture in an I/O register on mem_clk.
module sdram_pads (
    input  logic        mem_clk,
    input  logic        sdram_clk_shifted,
    input  logic        cke,
    input  logic        cs_n,
    input  logic        ras_n,
    input  logic        cas_n,
    input  logic        we_n,
    input  logic [12:0] address,
    input  logic [1:0]  bank,
    input  logic [3:0]  dqm,
    input  logic [31:0] dq_out,
    input  logic        dq_enable,
    output logic [31:0] dq_in,         // the pins one mem_clk edge earlier

    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [12:0] sdram_a,
    output logic [1:0]  sdram_ba,
    output logic [3:0]  sdram_dqm,
    inout  wire  [31:0] sdram_dq
);

    // CLOCK PIN
    // Only this cell sees the shifted clock, so no data path crosses from it.
    ODDRX1F clock_out (.SCLK(sdram_clk_shifted), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk));

    // COMMAND AND ADDRESS
    // Registers that come out of configuration high use the SET type, so the SDRAM sees no
    // command before mem_clk starts. The I/O registers of one pin share CE and LSR, so none has a reset.
    logic [7:0] high_outputs, high_pins;
    logic [15:0] low_outputs, low_pins;

    assign high_outputs = {dqm, cs_n, ras_n, cas_n, we_n};
    assign {sdram_dqm, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = high_pins;
    assign low_outputs = {cke, bank, address};
    assign {sdram_cke, sdram_ba, sdram_a} = low_pins;

    for (genvar index = 0; index < 8; index++) begin : high
        OFS1P3BX register (.D(high_outputs[index]), .SP(1'b1), .SCLK(mem_clk), .PD(1'b0), .Q(high_pins[index]));
    end

    for (genvar index = 0; index < 16; index++) begin : low
        OFS1P3DX register (.D(low_outputs[index]), .SP(1'b1), .SCLK(mem_clk), .CD(1'b0), .Q(low_pins[index]));
    end

    // DATA
    for (genvar index = 0; index < 32; index++) begin : data
        logic out_pin, tristate_pin, in_pin;

        OFS1P3DX out_register (.D(dq_out[index]), .SP(1'b1), .SCLK(mem_clk), .CD(1'b0), .Q(out_pin));
        OFS1P3BX tristate_register (.D(!dq_enable), .SP(1'b1), .SCLK(mem_clk), .PD(1'b0), .Q(tristate_pin));
        IFS1P3DX in_register (.D(in_pin), .SP(1'b1), .SCLK(mem_clk), .CD(1'b0), .Q(dq_in[index]));

        BB pad (.I(out_pin), .T(tristate_pin), .O(in_pin), .B(sdram_dq[index]));
    end

endmodule
