// Pipelined signed multiplier

module pme_mult (
    input  logic        partial_clk,
    input  logic        product_clk,
    input  logic [15:0] multiplicand,
    input  logic [15:0] multiplier,
    input  logic [1:0]  rounding,
    output logic [31:0] product
);

    localparam int DIGITS = 8;
    localparam int ROWS = DIGITS + 1;

    // Each row of a negative digit is stored as its one's complement with the
    // sign bit inverted, so this constant row carries the sign-extension
    // correction of all eight rows (minus the sum of 2^(16+2i), modulo 2^32).
    localparam logic [31:0] SIGN_CORRECTION = 32'hAAAB_0000;

    logic [16:0] extended;
    logic [16:0] multiplier_bits;
    logic [DIGITS-1:0] digit_one;
    logic [DIGITS-1:0] digit_two;
    logic [DIGITS-1:0] digit_negative;
    logic [DIGITS-1:0][16:0] selected;
    logic [ROWS-1:0][31:0] rows;

    logic [31:0] level1_sum [3];
    logic [31:0] level1_carry [3];
    logic [31:0] level2_sum [2];
    logic [31:0] level2_carry [2];
    logic [31:0] level3_sum;
    logic [31:0] level3_carry;
    logic [31:0] level4_sum;
    logic [31:0] level4_carry;

    logic [31:0] partial_sum;
    logic [31:0] partial_carry;

    function automatic logic [63:0] carry_save(
        input logic [31:0] first,
        input logic [31:0] second,
        input logic [31:0] third
    );
        logic [31:0] sum;
        logic [30:0] majority;
        sum = first ^ second ^ third;
        majority = (first[30:0] & second[30:0]) | (first[30:0] & third[30:0]) | (second[30:0] & third[30:0]);
        return {majority, 1'b0, sum};
    endfunction

    // Recode the multiplier in radix 4
    assign multiplier_bits = {multiplier, 1'b0};
    assign extended = {multiplicand[15], multiplicand};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
        logic [2:0] window;
        assign window = multiplier_bits[2 * digit +: 3];
        assign digit_one[digit] = window[1] ^ window[0];
        assign digit_two[digit] = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
        assign digit_negative[digit] = window[2];

        // Select 0, 1 or 2 times the multiplicand, complemented for a negative digit
        assign selected[digit] = (({17{digit_one[digit]}} & extended) | ({17{digit_two[digit]}} & {extended[15:0], 1'b0})) ^ {17{digit_negative[digit]}};

        // Place the row at its weight
        if (digit == DIGITS - 1) begin : g_top
            assign rows[digit] = ({15'b0, ~selected[digit][16], selected[digit][15:0]} << (2 * digit)) | {18'b0, rounding[0], 13'b0};
        end else begin : g_lower
            assign rows[digit] = {15'b0, ~selected[digit][16], selected[digit][15:0]} << (2 * digit);
        end
    end

    // Add the negative-digit ones at each row's least significant bit
    // Bit 13 is free in the top row and in this row, so each rounding input
    // adds 2^13 there at no extra tree level.
    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_correction
        if (bit_index < 2 * DIGITS && bit_index % 2 == 0) begin : g_negative
            assign rows[DIGITS][bit_index] = digit_negative[bit_index / 2];
        end else if (bit_index == 13) begin : g_rounding
            assign rows[DIGITS][bit_index] = rounding[1];
        end else begin : g_constant
            assign rows[DIGITS][bit_index] = SIGN_CORRECTION[bit_index];
        end
    end

    // Reduce nine rows to two
    assign {level1_carry[0], level1_sum[0]} = carry_save(rows[0], rows[1], rows[2]);
    assign {level1_carry[1], level1_sum[1]} = carry_save(rows[3], rows[4], rows[5]);
    assign {level1_carry[2], level1_sum[2]} = carry_save(rows[6], rows[7], rows[8]);
    assign {level2_carry[0], level2_sum[0]} = carry_save(level1_sum[0], level1_carry[0], level1_sum[1]);
    assign {level2_carry[1], level2_sum[1]} = carry_save(level1_carry[1], level1_sum[2], level1_carry[2]);
    assign {level3_carry, level3_sum} = carry_save(level2_sum[0], level2_carry[0], level2_sum[1]);
    assign {level4_carry, level4_sum} = carry_save(level3_sum, level3_carry, level2_carry[1]);

    // Register the carry-save pair
    always_ff @(posedge partial_clk) begin
        partial_sum <= level4_sum;
        partial_carry <= level4_carry;
    end

    // Resolve the product
    always_ff @(posedge product_clk) begin
        product <= partial_sum + partial_carry;
    end

endmodule
