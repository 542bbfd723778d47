// Address generation

module pme_addr_gen #(
    parameter int LANES = 2
) (
    input  logic            clk,
    input  logic            rst,

    // schedule from the sequencer, two cycles ahead of the bank pins
    input  logic            pass_read,
    input  logic            pass_inverse,
    input  logic [3:0]      pass_number,
    input  logic [9:0]      pass_count,
    input  logic            unload_read,
    input  logic [9:0]      unload_count,

    // spectral order, three cycles ahead of the bank pins
    input  logic            spectral_read,

    // load beats, two cycles ahead of the bank pins
    input  logic            beat_valid,
    input  logic [9:0]      beat_index,

    // bank requests, one cycle ahead of the bank pins, indexed by parity
    output logic [1:0]      read_valid,
    output logic [1:0][1:0] read_colour,
    output logic [1:0][7:0] read_address,
    output logic [1:0]      write_valid,
    output logic [1:0][1:0] write_colour,
    output logic [1:0][7:0] write_address,
    output logic            write_load,
    output logic            write_in_word,
    output logic            write_spectral,
    output logic            write_cross,

    // influence table read, one cycle ahead of the table pins
    output logic            table_read,
    output logic [7:0]      table_address,
    output logic [1:0]      table_slot,

    // channel selection, two cycles ahead of the lane input registers
    output logic            feed_even_channel,
    output logic            feed_odd_channel,

    // lane control, one cycle ahead of the lane input registers
    output logic            control_valid,
    output logic [1:0]      operation,
    output logic            top_is_odd,
    output logic            in_word,
    output logic [2:0]      twiddle_index_0,
    output logic [2:0]      twiddle_index_1,
    output logic            spectral_parity,
    output logic            spectral_second,
    output logic            spectral_cross,
    output logic            spectral_swap,

    // unload word selection, one cycle ahead of the unload register
    output logic            unload_valid,
    output logic            unload_swap
);

    localparam int WRITE_DELAY = (LANES == 2) ? 11 : 12;
    localparam int CONTROL_DELAY = 3;

    localparam logic [1:0] OPERATION_FORWARD = 2'd0;
    localparam logic [1:0] OPERATION_INVERSE = 2'd1;
    localparam logic [1:0] OPERATION_SPECTRAL = 2'd2;

    localparam logic [1:0] SEGMENT_A = 2'd0;
    localparam logic [1:0] SEGMENT_B = 2'd1;
    localparam logic [1:0] SEGMENT_C = 2'd2;
    localparam logic [1:0] SEGMENT_D = 2'd3;

    // Bank map of a word index {pz, py, px[3:1]}: colour {c1, c0}, parity
    // (the xor of the index) and address. Colour and address each take only
    // part of the index.
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic [1:0] colour_of(input logic [10:0] word);
        colour_of = {word[3] ^ word[10], word[4] ^ word[5] ^ word[7]};
    endfunction

    function automatic logic [7:0] address_of(input logic [10:0] word);
        address_of = {word[9], word[8], word[6:3], word[2], word[1]};
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // Word index held at a bank location
    function automatic logic [10:0] word_at(input logic [2:0] bank, input logic [7:0] address);
        logic [3:0] py;
        logic [3:0] pz;
        logic [10:0] partial;
        py = address[5:2];
        pz = {bank[2] ^ py[0], address[7], address[6], bank[1] ^ py[1] ^ py[2]};
        partial = {pz, py, address[1], address[0], 1'b0};
        word_at = {partial[10:1], bank[0] ^ (^partial)};
    endfunction

    function automatic logic [3:0] reverse_4(input logic [3:0] value);
        reverse_4 = {value[0], value[1], value[2], value[3]};
    endfunction

    function automatic logic [2:0] reverse_3(input logic [2:0] value);
        reverse_3 = {value[0], value[1], value[2]};
    endfunction

    // Fold a bin coordinate into the octant, min(k, 16 - k)
    function automatic logic [3:0] fold(input logic [3:0] value);
        fold = value[3] ? 4'd0 - value : value;
    endfunction

    // Butterfly word pair

    logic [1:0]  axis;
    logic [1:0]  log_span;
    logic        pass_in_word;
    logic [3:0]  pass_bit;
    logic [10:0] even_word;
    logic [10:0] odd_word;
    logic [1:0]  odd_colour;
    logic [3:0]  top_coordinate;
    logic [2:0]  butterfly_twiddle_0;
    logic [2:0]  butterfly_twiddle_1;

    // Decode axis, span and word bit of the pass
    always_comb begin
        axis = pass_number[3:2];
        log_span = pass_inverse ? pass_number[1:0] : 2'd3 - pass_number[1:0];
        pass_in_word = (axis == 2'd0) && (log_span == 2'd0);
        if (axis == 2'd0) begin
            pass_bit = pass_in_word ? 4'd0 : {2'b00, log_span - 2'd1};
        end else begin
            pass_bit = {axis, 2'b00} - 4'd1 + {2'b00, log_span};
        end
    end

    // Find the even word at bank {n[1], n[0], 0} and its partner
    always_comb begin
        even_word = word_at({pass_count[1:0], 1'b0}, pass_count[9:2]);
        odd_word = even_word ^ (11'd1 << pass_bit);
        odd_colour = colour_of(odd_word);
    end

    // Derive each lane's twiddle from the top point's axis coordinate
    always_comb begin
        case (axis)
            2'd1: top_coordinate = even_word[6:3];
            2'd2: top_coordinate = even_word[10:7];
            default: top_coordinate = {even_word[2:0], 1'b0};
        endcase
        butterfly_twiddle_0 = 3'(top_coordinate << (2'd3 - log_span));
        butterfly_twiddle_1 = butterfly_twiddle_0;
        if (axis == 2'd0) begin
            butterfly_twiddle_1 = 3'((top_coordinate | 4'd1) << (2'd3 - log_span));
        end
    end

    // Spectral order counters

    logic [1:0] segment;
    logic [2:0] kx8;
    logic [3:0] ky;
    logic [3:0] kz;
    logic       second;
    logic       last_kx8;
    logic       last_ky;
    logic       last_kz;
    logic [2:0] step_kx8;
    logic [3:0] step_ky;
    logic [3:0] step_kz;
    logic [2:0] first_kx8;
    logic [3:0] first_ky;
    logic [2:0] next_first_kx8;
    logic [3:0] next_first_ky;
    logic [3:0] next_first_kz;

    // Look up the range of each counter in the segment
    always_comb begin
        case (segment)
            SEGMENT_A: begin
                last_kx8 = kx8 == 3'd7;
                last_ky = ky == 4'd15;
                last_kz = kz == 4'd7;
                step_kx8 = 3'd1;
                step_ky = 4'd1;
                step_kz = 4'd1;
                first_kx8 = 3'd0;
                first_ky = 4'd0;
                next_first_kx8 = 3'd0;
                next_first_ky = 4'd1;
                next_first_kz = 4'd0;
            end
            SEGMENT_B: begin
                last_kx8 = kx8 == 3'd7;
                last_ky = ky == 4'd7;
                last_kz = kz == 4'd8;
                step_kx8 = 3'd1;
                step_ky = 4'd1;
                step_kz = 4'd8;
                first_kx8 = 3'd0;
                first_ky = 4'd1;
                next_first_kx8 = 3'd1;
                next_first_ky = 4'd0;
                next_first_kz = 4'd0;
            end
            SEGMENT_C: begin
                last_kx8 = kx8 == 3'd3;
                last_ky = ky == 4'd8;
                last_kz = kz == 4'd8;
                step_kx8 = 3'd1;
                step_ky = 4'd8;
                step_kz = 4'd8;
                first_kx8 = 3'd1;
                first_ky = 4'd0;
                next_first_kx8 = 3'd0;
                next_first_ky = 4'd0;
                next_first_kz = 4'd0;
            end
            default: begin
                last_kx8 = kx8 == 3'd4;
                last_ky = ky == 4'd8;
                last_kz = kz == 4'd8;
                step_kx8 = 3'd4;
                step_ky = 4'd8;
                step_kz = 4'd8;
                first_kx8 = 3'd0;
                first_ky = 4'd0;
                next_first_kx8 = 3'd0;
                next_first_ky = 4'd0;
                next_first_kz = 4'd1;
            end
        endcase
    end

    // Step kx8 fastest, then ky, kz and the segment, once per word pair.
    // The last pair of segment D wraps to the first pair of segment A.
    always_ff @(posedge clk) begin
        if (rst) begin
            segment <= SEGMENT_A;
            kx8 <= 3'd0;
            ky <= 4'd0;
            kz <= 4'd1;
            second <= 1'b0;
        end else if (spectral_read) begin
            second <= !second;
            if (second) begin
                if (!last_kx8) begin
                    kx8 <= kx8 + step_kx8;
                end else if (!last_ky) begin
                    kx8 <= first_kx8;
                    ky <= ky + step_ky;
                end else if (!last_kz) begin
                    kx8 <= first_kx8;
                    ky <= first_ky;
                    kz <= kz + step_kz;
                end else begin
                    segment <= segment + 2'd1;
                    kx8 <= next_first_kx8;
                    ky <= next_first_ky;
                    kz <= next_first_kz;
                end
            end
        end
    end

    // Spectral word and octant bin

    logic        spectral_valid;
    logic [10:0] spectral_word;
    logic        spectral_word_second;
    logic        spectral_pair_cross;
    logic        spectral_word_swap;
    logic [3:0]  octant_x;
    logic [3:0]  octant_y;
    logic [3:0]  octant_z;
    logic [1:0]  spectral_colour;
    logic        spectral_parity_bit;
    logic [9:0]  octant_bin;

    always_ff @(posedge clk) begin
        if (rst) begin
            spectral_valid <= 1'b0;
        end else begin
            spectral_valid <= spectral_read;
        end
    end

    // Negate the bins for the mirror word and fold the pair's bin into the
    // octant. The second cycle reads the table for lane 1, whose bin is
    // kx8 + 8, so its x coordinate folds to 8 - kx8.
    always_ff @(posedge clk) begin
        if (second) begin
            spectral_word <= {reverse_4(4'd0 - kz), reverse_4(4'd0 - ky), reverse_3(3'd0 - kx8)};
            octant_x <= 4'd8 - {1'b0, kx8};
        end else begin
            spectral_word <= {reverse_4(kz), reverse_4(ky), reverse_3(kx8)};
            octant_x <= {1'b0, kx8};
        end
        spectral_word_second <= second;
        spectral_pair_cross <= kx8 != 3'd0;
        spectral_word_swap <= (segment == SEGMENT_C) || ((segment == SEGMENT_D) && (kx8 == 3'd4));
        octant_y <= fold(ky);
        octant_z <= fold(kz);
    end

    // Map the word and sum the octant bin
    always_comb begin
        spectral_colour = colour_of(spectral_word);
        spectral_parity_bit = ^spectral_word;
        octant_bin = {6'd0, octant_x} + 10'd9 * {6'd0, octant_y} + 10'd81 * {6'd0, octant_z};
    end

    // Load and unload words

    logic [1:0] beat_colour;
    logic [7:0] beat_address;
    logic [1:0] unload_colour;
    logic       unload_parity;
    logic [7:0] unload_address;

    // Map both words of a beat, {n, 0} and {n, 1}, which share colour and address
    always_comb begin
        beat_colour = colour_of({beat_index, 1'b0});
        beat_address = address_of({beat_index, 1'b0});
        unload_colour = colour_of({unload_count, 1'b0});
        unload_parity = ^unload_count;
        unload_address = address_of({unload_count, 1'b0});
    end

    // Read description for the lanes and the unload register

    localparam int CONTROL_FIELDS = 18;

    logic                      read_control_valid;
    logic                      unload_valid_request;
    logic [CONTROL_FIELDS-1:0] read_control;
    logic                      control_valid_delay [CONTROL_DELAY];
    logic                      unload_valid_delay [CONTROL_DELAY];
    logic [CONTROL_FIELDS-1:0] control_delay [CONTROL_DELAY];

    // Read requests

    logic read_in_word;
    logic read_spectral;
    logic read_cross;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_valid <= 2'b00;
        end else if (pass_read || unload_read) begin
            read_valid <= 2'b11;
        end else if (spectral_valid) begin
            read_valid <= spectral_parity_bit ? 2'b10 : 2'b01;
        end else begin
            read_valid <= 2'b00;
        end
    end

    // Place each word on the bus of its parity
    always_ff @(posedge clk) begin
        if (unload_read) begin
            read_colour[0] <= unload_colour;
            read_colour[1] <= unload_colour;
            read_address[0] <= unload_address;
            read_address[1] <= unload_address;
        end else if (spectral_valid) begin
            read_colour[0] <= spectral_colour;
            read_colour[1] <= spectral_colour;
            read_address[0] <= address_of(spectral_word);
            read_address[1] <= address_of(spectral_word);
        end else begin
            read_colour[0] <= pass_count[1:0];
            read_colour[1] <= odd_colour;
            read_address[0] <= pass_count[9:2];
            read_address[1] <= address_of(odd_word);
        end
        read_in_word <= !spectral_valid && pass_in_word;
        read_spectral <= spectral_valid;
        read_cross <= spectral_word_second && spectral_pair_cross;
    end

    // Write requests

    localparam int WRITE_FIELDS = 23;

    logic [1:0]              write_valid_delay [WRITE_DELAY - 1];
    logic [WRITE_FIELDS-1:0] write_field_delay [WRITE_DELAY - 1];
    logic [1:0][1:0]         delayed_colour;
    logic [1:0][7:0]         delayed_address;
    logic                    delayed_in_word;
    logic                    delayed_spectral;
    logic                    delayed_cross;

    // Repeat every transform read as a write, so that the write reaches the
    // bank pins exactly the lane latency after the read. Unload reads are
    // not written back.
    always_ff @(posedge clk) begin
        if (rst) begin
            for (int stage = 0; stage < WRITE_DELAY - 1; stage++) begin
                write_valid_delay[stage] <= 2'b00;
            end
        end else begin
            write_valid_delay[0] <= unload_valid_request ? 2'b00 : read_valid;
            for (int stage = 1; stage < WRITE_DELAY - 1; stage++) begin
                write_valid_delay[stage] <= write_valid_delay[stage - 1];
            end
        end
    end

    always_ff @(posedge clk) begin
        write_field_delay[0] <= {read_colour, read_address, read_in_word, read_spectral, read_cross};
        for (int stage = 1; stage < WRITE_DELAY - 1; stage++) begin
            write_field_delay[stage] <= write_field_delay[stage - 1];
        end
    end

    assign {delayed_colour, delayed_address, delayed_in_word, delayed_spectral, delayed_cross} = write_field_delay[WRITE_DELAY - 2];

    // Give a load beat both write buses. Transform writes never overlap the
    // load.
    always_ff @(posedge clk) begin
        if (rst) begin
            write_valid <= 2'b00;
            write_load <= 1'b0;
        end else if (beat_valid) begin
            write_valid <= 2'b11;
            write_load <= 1'b1;
        end else begin
            write_valid <= write_valid_delay[WRITE_DELAY - 2];
            write_load <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (beat_valid) begin
            write_colour[0] <= beat_colour;
            write_colour[1] <= beat_colour;
            write_address[0] <= beat_address;
            write_address[1] <= beat_address;
            write_in_word <= 1'b0;
            write_spectral <= 1'b0;
            write_cross <= 1'b0;
        end else begin
            write_colour <= delayed_colour;
            write_address <= delayed_address;
            write_in_word <= delayed_in_word;
            write_spectral <= delayed_spectral;
            write_cross <= delayed_cross;
        end
    end

    // Influence table

    always_ff @(posedge clk) begin
        if (rst) begin
            table_read <= 1'b0;
        end else begin
            table_read <= spectral_valid;
        end
    end

    always_ff @(posedge clk) begin
        table_address <= octant_bin[9:2];
        table_slot <= octant_bin[1:0];
    end

    // Lane control

    // Describe each read for the lanes and the unload register
    always_ff @(posedge clk) begin
        if (rst) begin
            read_control_valid <= 1'b0;
            unload_valid_request <= 1'b0;
        end else begin
            read_control_valid <= pass_read || spectral_valid;
            unload_valid_request <= unload_read;
        end
    end

    always_ff @(posedge clk) begin
        read_control <= {
            spectral_valid ? OPERATION_SPECTRAL : (pass_inverse ? OPERATION_INVERSE : OPERATION_FORWARD),
            spectral_valid ? spectral_colour[1] : pass_count[1],
            spectral_valid ? spectral_colour[1] : odd_colour[1],
            even_word[pass_bit],
            !spectral_valid && pass_in_word,
            butterfly_twiddle_0,
            butterfly_twiddle_1,
            spectral_parity_bit,
            spectral_word_second,
            spectral_pair_cross,
            spectral_word_swap,
            unload_colour[1],
            unload_parity
        };
    end

    // Carry the description along with the read data
    always_ff @(posedge clk) begin
        if (rst) begin
            for (int stage = 0; stage < CONTROL_DELAY; stage++) begin
                control_valid_delay[stage] <= 1'b0;
                unload_valid_delay[stage] <= 1'b0;
            end
        end else begin
            control_valid_delay[0] <= read_control_valid;
            unload_valid_delay[0] <= unload_valid_request;
            for (int stage = 1; stage < CONTROL_DELAY; stage++) begin
                control_valid_delay[stage] <= control_valid_delay[stage - 1];
                unload_valid_delay[stage] <= unload_valid_delay[stage - 1];
            end
        end
    end

    always_ff @(posedge clk) begin
        control_delay[0] <= read_control;
        for (int stage = 1; stage < CONTROL_DELAY; stage++) begin
            control_delay[stage] <= control_delay[stage - 1];
        end
    end

    // Select the channel of each parity a cycle early for the lane feeds
    // An unload read is never in the same cycle as a lane read, so the unload
    // takes its words through the same selection.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [CONTROL_FIELDS-1:0] early_control;
    /* verilator lint_on UNUSEDSIGNAL */
    assign early_control = control_delay[CONTROL_DELAY - 2];
    assign feed_even_channel = unload_valid_delay[CONTROL_DELAY - 2] ? early_control[1] : early_control[15];
    assign feed_odd_channel = unload_valid_delay[CONTROL_DELAY - 2] ? early_control[1] : early_control[14];

    always @(posedge clk) begin
        if (!rst) begin
            assert (!(control_valid_delay[0] && unload_valid_delay[0]))
                else $error("an unload read and a lane read in one cycle");
        end
    end

    assign control_valid = control_valid_delay[CONTROL_DELAY - 1];
    assign unload_valid = unload_valid_delay[CONTROL_DELAY - 1];
    /* verilator lint_off UNUSEDSIGNAL */
    logic even_channel;
    logic odd_channel;
    logic unload_channel;
    /* verilator lint_on UNUSEDSIGNAL */

    assign {
        operation,
        even_channel,
        odd_channel,
        top_is_odd,
        in_word,
        twiddle_index_0,
        twiddle_index_1,
        spectral_parity,
        spectral_second,
        spectral_cross,
        spectral_swap,
        unload_channel,
        unload_swap
    } = control_delay[CONTROL_DELAY - 1];

endmodule
