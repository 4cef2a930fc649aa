`timescale 1ns / 1ps
// Behavioral model of the ECP5 EHXPLLL for simulation, without dynamic phase control.
module EHXPLLL #(
    parameter CLKI_DIV = 1,
    parameter CLKFB_DIV = 1,
    parameter CLKOP_DIV = 8,
    parameter CLKOS_DIV = 8,
    parameter CLKOS2_DIV = 8,
    parameter CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter CLKOP_CPHASE = 0,
    parameter CLKOS_CPHASE = 0,
    parameter CLKOS2_CPHASE = 0,
    parameter CLKOS3_CPHASE = 0,
    parameter CLKOP_FPHASE = 0,
    parameter CLKOS_FPHASE = 0,
    parameter CLKOS2_FPHASE = 0,
    parameter CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter PLL_LOCK_MODE = 0,
    parameter PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED",
    parameter MODEL_LOCK_CYCLES = 64   // model only, silicon takes far longer
) (
    input CLKI,
    input CLKFB,
    input PHASESEL1,
    input PHASESEL0,
    input PHASEDIR,
    input PHASESTEP,
    input PHASELOADREG,
    input STDBY,
    input PLLWAKESYNC,
    input RST,
    input ENCLKOP,
    input ENCLKOS,
    input ENCLKOS2,
    input ENCLKOS3,
    output CLKOP,
    output CLKOS,
    output CLKOS2,
    output CLKOS3,
    output LOCK,
    output INTLOCK,
    output REFCLK,
    output CLKINTFB
);

    // DATA SHEET LIMITS (MHz)
    localparam real PFD_MIN = 3.125, PFD_MAX = 400.0;
    localparam real VCO_MIN = 400.0, VCO_MAX = 800.0;
    localparam real OUT_MAX = 400.0;

    function integer divider(input integer index);
        case (index)
            0: divider = CLKOP_DIV;
            1: divider = CLKOS_DIV;
            2: divider = CLKOS2_DIV;
            default: divider = CLKOS3_DIV;
        endcase
    endfunction

    function real phase_steps(input integer index);
        case (index)
            0: phase_steps = CLKOP_CPHASE - (CLKOP_DIV - 1) + CLKOP_FPHASE / 8.0;
            1: phase_steps = CLKOS_CPHASE - (CLKOS_DIV - 1) + CLKOS_FPHASE / 8.0;
            2: phase_steps = CLKOS2_CPHASE - (CLKOS2_DIV - 1) + CLKOS2_FPHASE / 8.0;
            default: phase_steps = CLKOS3_CPHASE - (CLKOS3_DIV - 1) + CLKOS3_FPHASE / 8.0;
        endcase
    endfunction

    function enabled(input integer index);
        case (index)
            0: enabled = CLKOP_ENABLE == "ENABLED";
            1: enabled = CLKOS_ENABLE == "ENABLED";
            2: enabled = CLKOS2_ENABLE == "ENABLED";
            default: enabled = CLKOS3_ENABLE == "ENABLED";
        endcase
    endfunction

    function integer feedback_index(input integer unused);
        if (FEEDBK_PATH == "CLKOP" || FEEDBK_PATH == "INT_OP") feedback_index = 0;
        else if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") feedback_index = 1;
        else if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") feedback_index = 2;
        else if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") feedback_index = 3;
        else feedback_index = -1;
    endfunction

    localparam integer FEEDBACK = feedback_index(0);

    initial begin
        if (FEEDBACK < 0)
            $fatal(1, "%m: FEEDBK_PATH %s is not modelled", FEEDBK_PATH);
        if (DPHASE_SOURCE != "DISABLED")
            $fatal(1, "%m: dynamic phase control is not modelled");
        if (!enabled(FEEDBACK))
            $fatal(1, "%m: feedback output %0d is not enabled", FEEDBACK);
    end

    // REFERENCE MEASUREMENT
    realtime last_edge = 0.0;
    realtime anchor = 0.0;
    real reference_period = 0.0;
    real vco_period = 0.0;
    integer stable_cycles = 0;
    reg locked;                        // unknown until the first reference edge
    reg settings_legal = 1'b0;
    integer index;

    task automatic check_settings(input real period);
        real pfd, vco, output_mhz;
        integer output_index;
        begin
            pfd = 1000.0 / (period * CLKI_DIV);
            vco = pfd * CLKFB_DIV * divider(FEEDBACK);
            settings_legal = 1'b1;
            if (pfd < PFD_MIN || pfd > PFD_MAX) begin
                $error("%m: PFD at %f MHz is outside %f to %f MHz", pfd, PFD_MIN, PFD_MAX);
                settings_legal = 1'b0;
            end
            if (vco < VCO_MIN || vco > VCO_MAX) begin
                $error("%m: VCO at %f MHz is outside %f to %f MHz", vco, VCO_MIN, VCO_MAX);
                settings_legal = 1'b0;
            end
            for (output_index = 0; output_index < 4; output_index = output_index + 1) begin
                output_mhz = vco / divider(output_index);
                if (enabled(output_index) && output_mhz > OUT_MAX) begin
                    $error("%m: output %0d at %f MHz is above %f MHz", output_index, output_mhz, OUT_MAX);
                    settings_legal = 1'b0;
                end
            end
            vco_period = 1000.0 / vco;
        end
    endtask

    always @(posedge CLKI or posedge RST or posedge STDBY) begin
        if (RST || STDBY) begin
            locked <= 1'b0;
            stable_cycles = 0;
        end else begin
            if (last_edge > 0.0) begin
                if (reference_period > 0.0 && ($realtime - last_edge) > 0.99 * reference_period
                        && ($realtime - last_edge) < 1.01 * reference_period)
                    stable_cycles = stable_cycles + 1;
                else
                    stable_cycles = 0;
                reference_period = $realtime - last_edge;
            end
            last_edge = $realtime;
            if (stable_cycles == MODEL_LOCK_CYCLES && !locked) begin
                check_settings(reference_period);
                anchor = $realtime;
                locked <= settings_legal;
            end
            if (stable_cycles == 0)
                locked <= 1'b0;
        end
    end

    // Drop lock when the reference stops, which no edge of CLKI would show.
    always begin
        #(reference_period > 0.0 ? 2.0 * reference_period : 100.0);
        if (locked && ($realtime - last_edge) > 1.5 * reference_period) begin
            locked <= 1'b0;
            stable_cycles = 0;
        end
    end

    // OUTPUT DIVIDERS
    reg [3:0] clock_out = 4'b0000;

    genvar output_number;
    generate
        for (output_number = 0; output_number < 4; output_number = output_number + 1) begin : outputs
            realtime next_edge;
            real half_period;
            integer half_cycles;
            always begin
                clock_out[output_number] = 1'b0;
                wait (locked && enabled(output_number));
                half_period = vco_period * divider(output_number) / 2.0;
                next_edge = anchor + vco_period * (phase_steps(output_number) - phase_steps(FEEDBACK));
                while (next_edge < $realtime)
                    next_edge = next_edge + 2.0 * half_period;
                half_cycles = 0;
                #(next_edge - $realtime);
                while (locked) begin
                    clock_out[output_number] = ~clock_out[output_number];
                    half_cycles = half_cycles + 1;
                    #(next_edge + half_cycles * half_period - $realtime);
                end
            end
        end
    endgenerate

    assign CLKOP = clock_out[0];
    assign CLKOS = clock_out[1];
    assign CLKOS2 = clock_out[2];
    assign CLKOS3 = clock_out[3];
    assign LOCK = locked;
    assign INTLOCK = locked;
    assign REFCLK = CLKI;
    assign CLKINTFB = clock_out[FEEDBACK];

endmodule
