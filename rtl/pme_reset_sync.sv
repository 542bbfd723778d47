// Reset synchronizer

module pme_reset_sync (
    input  logic clk,
    input  logic reset_n_pin,
    output logic reset
);

    logic first_stage;
    logic second_stage;

    // Shift in the pin level
    always_ff @(posedge clk) begin
        first_stage <= reset_n_pin;
        second_stage <= first_stage;
    end

    // Take the reset from the second stage only, so that a metastable first
    // stage never reaches the domain.
    assign reset = ~second_stage;

endmodule
