// Potential output stage

module pme_pot_out (
    input  logic         clk,
    input  logic         rst,
    input  logic         word_valid,
    input  logic [127:0] word_data,
    input  logic [5:0]   exponent,
    output logic         pot_out_valid,
    output logic [127:0] pot_out_data,
    output logic [5:0]   pot_out_exp
);

    logic sending;

    assign sending = word_valid & ~rst;

    always_ff @(posedge clk) begin
        if (rst) begin
            pot_out_valid <= 1'b0;
        end else begin
            pot_out_valid <= word_valid;
        end
    end

    // Clear data and exponent between beats, as the consumer sees them
    always_ff @(posedge clk) begin
        pot_out_data <= sending ? word_data : '0;
        pot_out_exp <= sending ? exponent : '0;
    end

endmodule
