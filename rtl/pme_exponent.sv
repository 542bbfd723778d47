// Grid exponent

module pme_exponent (
    input  logic       clk,
    input  logic       rst,

    // stage boundaries from the sequencer
    input  logic       grid_start,
    input  logic       stage_done,

    // components written by the load and by the lanes
    input  logic       beat_valid,
    input  logic       beat_peak,
    input  logic       result_valid_0,
    input  logic       result_peak_0,
    input  logic       result_valid_1,
    input  logic       result_peak_1,

    output logic       halve,
    output logic [5:0] exponent
);

    logic       result_peak;
    logic       stage_peak;
    logic [4:0] stage_count;

    // The count is final after the last handover and is cleared only when
    // the next grid is granted, after the last output beat, so it serves
    // the output grid directly.
    assign exponent = {1'b0, stage_count};

    // Register the lane flags where they arrive from the two sides
    always_ff @(posedge clk) begin
        if (rst) begin
            result_peak <= 1'b0;
        end else begin
            result_peak <= (result_valid_0 && result_peak_0) || (result_valid_1 && result_peak_1);
        end
    end

    // Collect the peak of the running stage and hand it on as the halving
    // flag of the next one. Each handover counts one halving stage.
    always_ff @(posedge clk) begin
        if (rst || grid_start) begin
            stage_peak <= 1'b0;
            halve <= 1'b0;
            stage_count <= 5'd0;
        end else if (stage_done) begin
            stage_peak <= 1'b0;
            halve <= stage_peak || result_peak;
            stage_count <= stage_count + 5'(stage_peak || result_peak);
        end else begin
            stage_peak <= stage_peak || result_peak || (beat_valid && beat_peak);
        end
    end

endmodule
