// Grid input stage

module pme_grid_in (
    input  logic         clk,
    input  logic         rst,
    input  logic         grant,
    input  logic         grid_in_valid,
    input  logic [127:0] grid_in_data,
    output logic         beat_valid,
    output logic [9:0]   beat_index,
    output logic [127:0] beat_data,
    output logic         beat_peak,
    output logic         beat_last,
    output logic         drop_pulse
);

    logic       accept;
    logic [7:0] component_peak;
    logic [9:0] count;

    assign accept = grid_in_valid & grant;

    // Flag components at quarter scale or more
    always_comb begin
        for (int component = 0; component < 8; component++) begin
            component_peak[component] = ($signed(grid_in_data[16*component +: 16]) >= 16'sd8192)
                || ($signed(grid_in_data[16*component +: 16]) <= -16'sd8192);
        end
    end

    // Count accepted beats of the granted grid
    always_ff @(posedge clk) begin
        if (rst || !grant) begin
            count <= '0;
        end else if (grid_in_valid) begin
            count <= count + 10'd1;
        end
    end

    // Register the beat at the west edge
    always_ff @(posedge clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
            beat_peak <= 1'b0;
            beat_last <= 1'b0;
            drop_pulse <= 1'b0;
        end else begin
            beat_valid <= accept;
            beat_peak <= accept & (|component_peak);
            beat_last <= accept & (&count);
            drop_pulse <= grid_in_valid & ~grant;
        end
    end

    // Load the index and data every cycle, because only beat_valid qualifies them
    // These are port registers, and the input budget counts from the mean clock
    // arrival of all port registers. Behind a clock gate they arrived 45 ps
    // after that mean, so they stay on the free clock.
    always_ff @(posedge clk) begin
        beat_index <= count;
        beat_data <= grid_in_data;
    end

endmodule
