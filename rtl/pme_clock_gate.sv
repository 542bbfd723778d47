// Clock gate wrapper

module pme_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    output logic gated_clk
);

    // Hold the kit cell by name so that placement can find it
    ICGx1_ASAP7_75t_R u_icg (
        .CLK(clk),
        .ENA(enable),
        .SE(scan_en),
        .GCLK(gated_clk)
    );

endmodule
