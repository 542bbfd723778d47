// Potential output stage

module pme_pot_out (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         word_valid,
    input  logic [127:0] word_data,
    input  logic [5:0]   exponent,
    output logic         pot_out_valid,
    output logic [127:0] pot_out_data,
    output logic [5:0]   pot_out_exp
);

    logic sending;
    logic data_clk;

    assign sending = word_valid & ~rst;

    always_ff @(posedge clk) begin
        if (rst) begin
            pot_out_valid <= 1'b0;
        end else begin
            pot_out_valid <= word_valid;
        end
    end

    // Clear data and exponent between beats, as the consumer sees them
    // The gate opens for a beat, for the cycle after the last beat and in reset,
    // so the data hold zero whenever it is closed.
    pme_clock_gate u_data_gate (
        .clk(clk),
        .enable(word_valid | pot_out_valid | rst),
        .scan_en(scan_en),
        .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
        pot_out_data <= sending ? word_data : '0;
        pot_out_exp <= sending ? exponent : '0;
    end

endmodule
