// Twiddle factor table

module pme_twiddle (
    input  logic [2:0]  index,
    input  logic        conjugate,
    output logic [15:0] real_part,
    output logic [15:0] imaginary_part
);

    // Look up W16^k in Q2.14, or its conjugate
    // The conjugate is a second table rather than a negation, so that no adder
    // follows the lookup.
    always_comb begin
        case (index)
            3'd0: begin
                real_part = 16'sd16384;
                imaginary_part = 16'sd0;
            end
            3'd1: begin
                real_part = 16'sd15137;
                imaginary_part = conjugate ? 16'sd6270 : -16'sd6270;
            end
            3'd2: begin
                real_part = 16'sd11585;
                imaginary_part = conjugate ? 16'sd11585 : -16'sd11585;
            end
            3'd3: begin
                real_part = 16'sd6270;
                imaginary_part = conjugate ? 16'sd15137 : -16'sd15137;
            end
            3'd4: begin
                real_part = 16'sd0;
                imaginary_part = conjugate ? 16'sd16384 : -16'sd16384;
            end
            3'd5: begin
                real_part = -16'sd6270;
                imaginary_part = conjugate ? 16'sd15137 : -16'sd15137;
            end
            3'd6: begin
                real_part = -16'sd11585;
                imaginary_part = conjugate ? 16'sd11585 : -16'sd11585;
            end
            default: begin
                real_part = -16'sd15137;
                imaginary_part = conjugate ? 16'sd6270 : -16'sd6270;
            end
        endcase
    end

endmodule
