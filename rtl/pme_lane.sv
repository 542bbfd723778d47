// Butterfly and spectral lane

module pme_lane #(
    parameter int LANE = 0
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic [63:0] even_word,
    input  logic [63:0] odd_word,
    input  logic        control_valid,
    input  logic [1:0]  operation,
    input  logic        top_is_odd,
    input  logic        in_word,
    input  logic        halve,
    input  logic [2:0]  twiddle_index,
    input  logic        spectral_parity,
    input  logic        spectral_second,
    input  logic        spectral_cross,
    input  logic        spectral_swap,
    input  logic [31:0] gain,
    output logic        result_valid,
    output logic [31:0] result_low,
    output logic [31:0] result_high,
    output logic        result_peak
);

    localparam logic [1:0] FORWARD = 2'd0;
    localparam logic [1:0] INVERSE = 2'd1;
    localparam logic [1:0] SPECTRAL = 2'd2;
    localparam int MULTIPLIERS = 4;

    typedef struct packed {
        logic [1:0] operation;
        logic       halve;
        logic       order_swap;
        logic       second;
        logic       swap;
    } stage_control_t;

    function automatic logic [17:0] widen(input logic [15:0] value);
        return {{2{value[15]}}, value};
    endfunction

    // Divide by 2 when asked, rounding half up, and saturate
    // The limits are tested on the value before rounding, so the tests run beside
    // the incrementer instead of after it.
    function automatic logic [15:0] halve_round(input logic [17:0] value, input logic shift);
        logic signed [17:0] number;
        logic [15:0] rounded;
        logic above;
        logic below;
        logic [15:0] result;
        number = value;
        rounded = value[16:1] + {15'b0, value[0]};
        if (shift) begin
            above = number >= 18'sd65535;
            below = number <= -18'sd65538;
            result = rounded;
        end else begin
            above = number >= 18'sd32768;
            below = number <= -18'sd32769;
            result = value[15:0];
        end
        if (above) begin
            return 16'h7fff;
        end
        if (below) begin
            return 16'h8000;
        end
        return result;
    endfunction

    // Add with a carry in, through one carry chain
    // The carry rides in an extra low bit of both operands.
    function automatic logic [17:0] add_carry(input logic [17:0] first, input logic [17:0] second, input logic carry);
        logic [18:0] total;
        total = {first, carry} + {second, carry};
        return total[18:1];
    endfunction

    // Subtract and add the rounding bit, through one carry chain
    // first - second + carry is first + ~second + 1 + carry, and the constant
    // 1 + carry only reaches the two low bits.
    function automatic logic [17:0] subtract_carry(input logic [17:0] first, input logic [17:0] second, input logic carry);
        return first + ~second + {16'b0, carry, ~carry};
    endfunction

    // Divide by 2 when asked and saturate, from a value that already holds the
    // rounding bit, so that no incrementer follows the pre-adder
    function automatic logic [15:0] saturate_rounded(input logic [17:0] value, input logic shift);
        logic signed [17:0] number;
        number = value;
        if (shift) begin
            if (number >= 18'sd65536) begin
                return 16'h7fff;
            end
            if (number <= -18'sd65537) begin
                return 16'h8000;
            end
            return value[16:1];
        end
        if (number >= 18'sd32768) begin
            return 16'h7fff;
        end
        if (number <= -18'sd32769) begin
            return 16'h8000;
        end
        return value[15:0];
    endfunction

    // Magnitude of 8192 or more after the halving, found from the value before it
    function automatic logic at_quarter_scale(input logic [17:0] value, input logic shift);
        logic signed [17:0] number;
        number = value;
        if (shift) begin
            return number >= 18'sd16383 || number <= -18'sd16384;
        end
        return number >= 18'sd8192 || number <= -18'sd8192;
    endfunction

    // Lane input selection
    logic [31:0] top_point;
    logic [31:0] bottom_point;
    logic [63:0] own_word;
    logic [63:0] spectral_word;
    logic [31:0] spectral_first_point;
    logic [31:0] spectral_second_point;
    logic [31:0] point_a_next;
    logic [31:0] point_b_next;
    logic        spectral_input;
    logic        spectral_first_input;
    logic        spectral_second_input;

    // Stage 3 registers
    logic        valid_3;
    stage_control_t control_3;
    logic        pre_shift_3;
    logic [MULTIPLIERS-1:0][1:0] operation_copy_3;
    logic [MULTIPLIERS-1:0][2:0] twiddle_index_copy_3;
    logic [31:0] point_a_3;
    logic [31:0] point_b_3;
    logic [31:0] gain_3;
    logic        clk_point_a;
    logic        clk_point_b;
    logic        clk_gain;

    // Pre-adder
    logic        compute_3;
    logic [15:0] sum_real;
    logic [15:0] difference_real;
    logic [15:0] sum_imaginary;
    logic [15:0] difference_imaginary;
    logic [MULTIPLIERS-1:0][15:0] operand_next;
    logic [MULTIPLIERS-1:0][15:0] coefficient_next;
    logic [MULTIPLIERS-1:0][1:0] rounding_next;
    logic [MULTIPLIERS-1:0][15:0] twiddle_real;
    logic [MULTIPLIERS-1:0][15:0] twiddle_imaginary;
    logic [31:0] direct_next;

    // Stage 4 to 6 registers
    logic        valid_4;
    logic        valid_5;
    logic        valid_6;
    logic        compute_4;
    logic        compute_5;
    logic        compute_6;
    stage_control_t control_4;
    stage_control_t control_5;
    stage_control_t control_6;
    logic [MULTIPLIERS-1:0][15:0] operand_4;
    logic [MULTIPLIERS-1:0][15:0] coefficient_4;
    logic [MULTIPLIERS-1:0][1:0] rounding_4;
    logic [31:0] direct_4;
    logic [31:0] direct_5;
    logic [31:0] direct_6;
    logic [MULTIPLIERS-1:0][31:0] product_6;
    logic        clk_4;
    logic        clk_5;
    logic        clk_6;

    // Product sum and spectral merge
    // The low bits of each product and product sum only carry into the rounded bits above them
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] product_sum_real;
    logic [31:0] product_sum_imaginary;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [17:0] charge_real;
    logic [17:0] charge_imaginary;
    logic [17:0] dispersion_real;
    logic [17:0] dispersion_imaginary;
    logic [17:0] canonical_real;
    logic [17:0] canonical_imaginary;
    logic [17:0] mirror_real;
    logic [17:0] mirror_imaginary;
    logic [35:0] spectral_first_result;
    logic [35:0] spectral_second_result;

    // Stage 7 registers
    logic        valid_7;
    logic [1:0]  operation_7;
    logic        order_swap_7;
    logic        second_7;
    logic        halve_7;
    logic [35:0] sum_7;
    logic [31:0] direct_7;
    logic        clk_7;

    // Post-adder
    logic [17:0] top_real;
    logic [17:0] top_imaginary;
    logic [17:0] bottom_real;
    logic [17:0] bottom_imaginary;
    logic [35:0] top_result;
    logic [35:0] bottom_result;
    logic [35:0] low_next;
    logic [35:0] high_next;

    // Stage 8 registers
    logic        valid_8;
    logic        halve_8;
    logic        spectral_8;
    logic [35:0] low_8;
    logic [35:0] high_8;
    logic        clk_8;

    // Output stage
    logic [31:0] low_rounded;
    logic [31:0] high_rounded;
    logic        peak_next;
    logic        clk_9;

    // Order the points of the two words
    assign top_point = top_is_odd ? odd_word[32 * LANE +: 32] : even_word[32 * LANE +: 32];
    assign bottom_point = top_is_odd ? even_word[32 * LANE +: 32] : odd_word[32 * LANE +: 32];
    assign own_word = (LANE == 0) ? even_word : odd_word;
    assign spectral_word = spectral_parity ? odd_word : even_word;
    assign spectral_first_point = spectral_word[32 * LANE +: 32];
    assign spectral_second_point = spectral_cross ? spectral_word[32 * (1 - LANE) +: 32] : spectral_word[32 * LANE +: 32];
    assign spectral_input = operation == SPECTRAL;
    assign spectral_first_input = spectral_input & ~spectral_second;
    assign spectral_second_input = spectral_input & spectral_second;

    // Order the operands, top point in a
    // For a spectral pair, a ends up with the canonical member and b with the mirror.
    // When the canonical member is in the second word, the first word's point moves
    // from a to b as the second word arrives.
    always_comb begin
        if (spectral_input) begin
            point_a_next = spectral_second ? spectral_second_point : spectral_first_point;
            point_b_next = spectral_swap ? point_a_3 : spectral_second_point;
        end else if (in_word) begin
            point_a_next = own_word[31:0];
            point_b_next = own_word[63:32];
        end else begin
            point_a_next = top_point;
            point_b_next = bottom_point;
        end
    end

    // Gate the lane input registers
    // A spectral first word loads only point a, so it is still held when the pair is computed.
    pme_clock_gate u_gate_point_a (
        .clk(clk),
        .enable(control_valid & ~(spectral_second_input & ~spectral_swap)),
        .scan_en(scan_en),
        .gated_clk(clk_point_a)
    );

    pme_clock_gate u_gate_point_b (
        .clk(clk),
        .enable(control_valid & ~spectral_first_input),
        .scan_en(scan_en),
        .gated_clk(clk_point_b)
    );

    pme_clock_gate u_gate_gain (
        .clk(clk),
        .enable(control_valid & spectral_second_input),
        .scan_en(scan_en),
        .gated_clk(clk_gain)
    );

    always_ff @(posedge clk_point_a) begin
        point_a_3 <= point_a_next;
    end

    always_ff @(posedge clk_point_b) begin
        point_b_3 <= point_b_next;
    end

    always_ff @(posedge clk_gain) begin
        gain_3 <= gain;
    end

    // Register the control bundle
    always_ff @(posedge clk) begin
        if (rst) begin
            valid_3 <= 1'b0;
        end else begin
            valid_3 <= control_valid;
        end
    end

    always_ff @(posedge clk) begin
        control_3.operation <= operation;
        control_3.halve <= halve;
        pre_shift_3 <= halve | spectral_input;
        control_3.order_swap <= top_is_odd & ~in_word;
        control_3.second <= spectral_second;
        control_3.swap <= spectral_input & spectral_swap;
    end

    // Keep one copy of the operation and twiddle index per multiplier
    // The copies are identical on purpose, one beside each multiplier, and the
    // keep attribute on the process stops synthesis from merging them.
    (* keep *)
    always_ff @(posedge clk) begin
        for (int index = 0; index < MULTIPLIERS; index++) begin
            operation_copy_3[index] <= operation;
            twiddle_index_copy_3[index] <= twiddle_index;
        end
    end

    // Check that a spectral first word is followed by its second word
    always @(posedge clk) begin
        if (!rst && valid_3 && control_3.operation == SPECTRAL && !control_3.second) begin
            assert (control_valid && spectral_second_input);
        end
    end

    // Stage 4 pre-adder
    assign compute_3 = valid_3 & (control_3.operation != SPECTRAL | control_3.second);

    // Add the rounding bit of a halving as the carry in
    assign sum_real = saturate_rounded(add_carry(widen(point_a_3[15:0]), widen(point_b_3[15:0]), pre_shift_3), pre_shift_3);
    assign difference_real = saturate_rounded(subtract_carry(widen(point_a_3[15:0]), widen(point_b_3[15:0]), pre_shift_3), pre_shift_3);
    assign sum_imaginary = saturate_rounded(add_carry(widen(point_a_3[31:16]), widen(point_b_3[31:16]), pre_shift_3), pre_shift_3);
    assign difference_imaginary = saturate_rounded(subtract_carry(widen(point_a_3[31:16]), widen(point_b_3[31:16]), pre_shift_3), pre_shift_3);

    // Look up the twiddle beside each multiplier
    for (genvar index = 0; index < MULTIPLIERS; index++) begin : g_twiddle
        pme_twiddle u_twiddle (
            .index(twiddle_index_copy_3[index]),
            .conjugate(operation_copy_3[index] == INVERSE),
            .real_part(twiddle_real[index]),
            .imaginary_part(twiddle_imaginary[index])
        );
    end

    // Choose multiplier operands and coefficients
    // The butterfly multiplies (x.re, x.im, x.re, x.im) by (w.re, w.im, w.im, w.re), and
    // the spectral step multiplies (S.re, S.im, D.re, D.im) by (Ge, Ge, Gd, Gd).
    // The inverse transform conjugates the twiddle, so both butterflies share the product sum.
    // The rounding inputs add 2^13 to the first product of each butterfly sum and 2^14 to
    // every spectral product, so the later stages round by truncation.
    always_comb begin
        for (int index = 0; index < MULTIPLIERS; index++) begin
            case (operation_copy_3[index])
                SPECTRAL: begin
                    coefficient_next[index] = index < 2 ? gain_3[15:0] : gain_3[31:16];
                    rounding_next[index] = 2'b11;
                end
                INVERSE: begin
                    coefficient_next[index] = (index == 0 || index == 3) ? twiddle_real[index] : twiddle_imaginary[index];
                    rounding_next[index] = (index == 0 || index == 2) ? 2'b01 : 2'b00;
                end
                default: begin
                    coefficient_next[index] = (index == 0 || index == 3) ? twiddle_real[index] : twiddle_imaginary[index];
                    rounding_next[index] = (index == 0 || index == 2) ? 2'b01 : 2'b00;
                end
            endcase
        end

        case (operation_copy_3[0])
            SPECTRAL: operand_next[0] = sum_real;
            INVERSE: operand_next[0] = point_b_3[15:0];
            default: operand_next[0] = difference_real;
        endcase

        case (operation_copy_3[1])
            SPECTRAL: operand_next[1] = difference_imaginary;
            INVERSE: operand_next[1] = point_b_3[31:16];
            default: operand_next[1] = difference_imaginary;
        endcase

        case (operation_copy_3[2])
            SPECTRAL: operand_next[2] = difference_real;
            INVERSE: operand_next[2] = point_b_3[15:0];
            default: operand_next[2] = difference_real;
        endcase

        case (operation_copy_3[3])
            SPECTRAL: operand_next[3] = sum_imaginary;
            INVERSE: operand_next[3] = point_b_3[31:16];
            default: operand_next[3] = difference_imaginary;
        endcase
    end

    // Carry the forward sum or the inverse top point to the post-adder
    assign direct_next = control_3.operation == INVERSE ? point_a_3 : {sum_imaginary, sum_real};

    pme_clock_gate u_gate_4 (
        .clk(clk),
        .enable(compute_3),
        .scan_en(scan_en),
        .gated_clk(clk_4)
    );

    always_ff @(posedge clk_4) begin
        operand_4 <= operand_next;
        direct_4 <= direct_next;
    end

    // Keep each multiplier's twiddle or gain register
    (* keep *)
    always_ff @(posedge clk_4) begin
        coefficient_4 <= coefficient_next;
        rounding_4 <= rounding_next;
    end

    // Stages 5 and 6 multiply
    pme_clock_gate u_gate_5 (
        .clk(clk),
        .enable(compute_4),
        .scan_en(scan_en),
        .gated_clk(clk_5)
    );

    pme_clock_gate u_gate_6 (
        .clk(clk),
        .enable(compute_5),
        .scan_en(scan_en),
        .gated_clk(clk_6)
    );

    for (genvar index = 0; index < MULTIPLIERS; index++) begin : g_multiplier
        pme_mult u_mult (
            .partial_clk(clk_5),
            .product_clk(clk_6),
            .multiplicand(operand_4[index]),
            .multiplier(coefficient_4[index]),
            .rounding(rounding_4[index]),
            .product(product_6[index])
        );
    end

    always_ff @(posedge clk_5) begin
        direct_5 <= direct_4;
    end

    always_ff @(posedge clk_6) begin
        direct_6 <= direct_5;
    end

    // Advance the valid and control flags
    always_ff @(posedge clk) begin
        if (rst) begin
            valid_4 <= 1'b0;
            valid_5 <= 1'b0;
            valid_6 <= 1'b0;
            valid_7 <= 1'b0;
            valid_8 <= 1'b0;
            compute_4 <= 1'b0;
            compute_5 <= 1'b0;
            compute_6 <= 1'b0;
        end else begin
            valid_4 <= valid_3;
            valid_5 <= valid_4;
            valid_6 <= valid_5;
            valid_7 <= valid_6;
            valid_8 <= valid_7;
            compute_4 <= compute_3;
            compute_5 <= compute_4;
            compute_6 <= compute_5;
        end
    end

    always_ff @(posedge clk) begin
        control_4 <= control_3;
        control_5 <= control_4;
        control_6 <= control_5;
        operation_7 <= control_6.operation;
        order_swap_7 <= control_6.order_swap;
        second_7 <= control_6.second;
        halve_7 <= control_6.halve;
        halve_8 <= halve_7 & operation_7 != FORWARD;
        spectral_8 <= operation_7 == SPECTRAL;
    end

    // Stage 7 product sums
    assign product_sum_real = product_6[0] - product_6[1];
    assign product_sum_imaginary = product_6[2] + product_6[3];

    // Spectral merge from the products of the pair
    // The pair's products are in stage 6 while its first word is in stage 7, so the
    // first word's result goes straight to stage 8 and the second word's result waits
    // one cycle in the product-sum register.
    assign charge_real = {product_6[0][31], product_6[0][31:15]};
    assign charge_imaginary = {product_6[1][31], product_6[1][31:15]};
    assign dispersion_real = {product_6[2][31], product_6[2][31:15]};
    assign dispersion_imaginary = {product_6[3][31], product_6[3][31:15]};
    assign canonical_real = charge_real + dispersion_real;
    assign canonical_imaginary = charge_imaginary + dispersion_imaginary;
    assign mirror_real = charge_real - dispersion_real;
    assign mirror_imaginary = dispersion_imaginary - charge_imaginary;
    assign spectral_first_result = control_6.swap ? {mirror_imaginary, mirror_real} : {canonical_imaginary, canonical_real};
    assign spectral_second_result = control_6.swap ? {canonical_imaginary, canonical_real} : {mirror_imaginary, mirror_real};

    pme_clock_gate u_gate_7 (
        .clk(clk),
        .enable(compute_6),
        .scan_en(scan_en),
        .gated_clk(clk_7)
    );

    always_ff @(posedge clk_7) begin
        if (control_6.operation == SPECTRAL) begin
            sum_7 <= spectral_second_result;
        end else begin
            sum_7 <= {product_sum_imaginary[31:14], product_sum_real[31:14]};
        end
        direct_7 <= direct_6;
    end

    // Stage 8 post-adder
    always_comb begin
        if (operation_7 == INVERSE) begin
            top_real = widen(direct_7[15:0]) + sum_7[17:0];
            top_imaginary = widen(direct_7[31:16]) + sum_7[35:18];
            bottom_real = widen(direct_7[15:0]) - sum_7[17:0];
            bottom_imaginary = widen(direct_7[31:16]) - sum_7[35:18];
        end else begin
            top_real = widen(direct_7[15:0]);
            top_imaginary = widen(direct_7[31:16]);
            bottom_real = sum_7[17:0];
            bottom_imaginary = sum_7[35:18];
        end
    end

    assign top_result = {top_imaginary, top_real};
    assign bottom_result = {bottom_imaginary, bottom_real};

    always_comb begin
        if (operation_7 == SPECTRAL) begin
            low_next = second_7 ? sum_7 : spectral_first_result;
        end else if (order_swap_7) begin
            low_next = bottom_result;
        end else begin
            low_next = top_result;
        end
        high_next = order_swap_7 ? top_result : bottom_result;
    end

    pme_clock_gate u_gate_8 (
        .clk(clk),
        .enable(valid_7),
        .scan_en(scan_en),
        .gated_clk(clk_8)
    );

    always_ff @(posedge clk_8) begin
        low_8 <= low_next;
        high_8 <= high_next;
    end

    // Stage 9 halving, saturation and peak
    assign low_rounded[15:0] = halve_round(low_8[17:0], halve_8);
    assign low_rounded[31:16] = halve_round(low_8[35:18], halve_8);
    assign high_rounded[15:0] = halve_round(high_8[17:0], halve_8);
    assign high_rounded[31:16] = halve_round(high_8[35:18], halve_8);

    assign peak_next = at_quarter_scale(low_8[17:0], halve_8) | at_quarter_scale(low_8[35:18], halve_8) | (~spectral_8 & (at_quarter_scale(high_8[17:0], halve_8) | at_quarter_scale(high_8[35:18], halve_8)));

    pme_clock_gate u_gate_9 (
        .clk(clk),
        .enable(valid_8),
        .scan_en(scan_en),
        .gated_clk(clk_9)
    );

    always_ff @(posedge clk_9) begin
        result_low <= low_rounded;
        result_high <= high_rounded;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            result_valid <= 1'b0;
            result_peak <= 1'b0;
        end else begin
            result_valid <= valid_8;
            result_peak <= valid_8 & peak_next;
        end
    end

endmodule
