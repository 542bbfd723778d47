// Gyeongju-PME convolution engine

module gyeongju_pme #(
    parameter int LANES = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         cfg_clk,
    input  logic         cfg_rst_n,

    input  logic         grid_in_valid,
    input  logic [127:0] grid_in_data,
    output logic         grid_in_grant,

    output logic         pot_out_valid,
    output logic [127:0] pot_out_data,
    output logic [5:0]   pot_out_exp,

    input  logic         cfg_req,
    input  logic         cfg_we,
    input  logic [11:0]  cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic         cfg_ack,
    output logic [31:0]  cfg_rdata,

    input  logic         scan_en,
    // Chains are stitched after placement, so the inputs are unread here.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [8:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [8:0]   scan_out
);

    assign scan_out = 9'd0;

    // Resets

    logic rst;
    logic cfg_rst;
    logic core_cfg_rst;

    pme_reset_sync u_core_reset_sync (
        .clk(clk),
        .reset_n_pin(rst_n),
        .reset(rst)
    );

    pme_reset_sync u_cfg_reset_sync (
        .clk(cfg_clk),
        .reset_n_pin(cfg_rst_n),
        .reset(cfg_rst)
    );

    pme_reset_sync u_core_cfg_reset_sync (
        .clk(clk),
        .reset_n_pin(cfg_rst_n),
        .reset(core_cfg_rst)
    );

    // Control port and registers

    logic         access_valid;
    logic         access_write;
    logic [11:0]  access_address;
    logic [31:0]  access_write_data;
    logic         access_done;
    logic [31:0]  access_read_data;
    logic         hold;
    logic         register_table_request;
    logic         register_table_write;
    logic [7:0]   register_table_address;
    logic [127:0] register_table_write_data;
    logic [127:0] table_read_data;

    pme_cfg_port u_cfg_port (
        .cfg_clk(cfg_clk),
        .cfg_rst(cfg_rst),
        .cfg_req(cfg_req),
        .cfg_we(cfg_we),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_ack(cfg_ack),
        .cfg_rdata(cfg_rdata),
        .clk(clk),
        .core_cfg_rst(core_cfg_rst),
        .core_rst(rst),
        .access_valid(access_valid),
        .access_write(access_write),
        .access_address(access_address),
        .access_write_data(access_write_data),
        .access_done(access_done),
        .access_read_data(access_read_data)
    );

    logic [2:0] phase;
    logic       grant;
    logic       drop_pulse;
    logic       grid_done;
    logic       unload_start;
    logic [5:0] exponent;
    logic       table_busy;

    pme_regs u_regs (
        .clk(clk),
        .rst(rst),
        .core_cfg_rst(core_cfg_rst),
        .scan_en(scan_en),
        .access_valid(access_valid),
        .access_write(access_write),
        .access_address(access_address),
        .access_write_data(access_write_data),
        .access_done(access_done),
        .access_read_data(access_read_data),
        .phase(phase),
        .grant(grant),
        .drop_pulse(drop_pulse),
        .grid_done_pulse(grid_done),
        .unload_start_pulse(unload_start),
        .exponent(exponent),
        .hold(hold),
        .table_request(register_table_request),
        .table_write(register_table_write),
        .table_address(register_table_address),
        .table_write_data(register_table_write_data),
        .table_read_data(table_read_data),
        .table_busy(table_busy)
    );

    // Grid input

    logic         beat_valid;
    logic [9:0]   beat_index;
    logic [127:0] beat_data;
    logic         beat_peak;

    // The sequencer keeps its own beat count, so the last-beat flag is unused.
    /* verilator lint_off UNUSEDSIGNAL */
    logic         beat_last;
    /* verilator lint_on UNUSEDSIGNAL */

    pme_grid_in u_grid_in (
        .clk(clk),
        .rst(rst),
        .grant(grant),
        .grid_in_valid(grid_in_valid),
        .grid_in_data(grid_in_data),
        .beat_valid(beat_valid),
        .beat_index(beat_index),
        .beat_data(beat_data),
        .beat_peak(beat_peak),
        .beat_last(beat_last),
        .drop_pulse(drop_pulse)
    );

    assign grid_in_grant = grant;

    // Sequencer, address generation and exponent

    logic       pass_read;
    logic       pass_inverse;
    logic [3:0] pass_number;
    logic [9:0] pass_count;
    logic       spectral_read;
    logic       unload_read;
    logic [9:0] unload_count;
    logic       grid_start;
    logic       stage_done;

    pme_sequencer #(
        .LANES(LANES)
    ) u_sequencer (
        .clk(clk),
        .rst(rst),
        .hold(hold),
        .grid_in_valid(grid_in_valid),
        .grant(grant),
        .pass_read(pass_read),
        .pass_inverse(pass_inverse),
        .pass_number(pass_number),
        .pass_count(pass_count),
        .spectral_read(spectral_read),
        .unload_read(unload_read),
        .unload_count(unload_count),
        .grid_start(grid_start),
        .stage_done(stage_done),
        .unload_start(unload_start),
        .phase(phase),
        .table_busy(table_busy),
        .grid_done(grid_done)
    );

    logic [1:0]      read_valid;
    logic [1:0][1:0] read_colour;
    logic [1:0][7:0] read_address;
    logic [1:0]      write_valid;
    logic [1:0][1:0] write_colour;
    logic [1:0][7:0] write_address;
    logic            write_load;
    logic            write_in_word;
    logic            write_spectral;
    logic            write_cross;
    logic            spectral_table_read;
    logic [7:0]      spectral_table_address;
    logic [1:0]      spectral_table_slot;
    logic            feed_even_channel;
    logic            feed_odd_channel;
    logic            control_valid;
    logic [1:0]      operation;
    logic            top_is_odd;
    logic            in_word;
    logic [2:0]      twiddle_index_0;
    logic [2:0]      twiddle_index_1;
    logic            spectral_parity;
    logic            spectral_second;
    logic            spectral_cross;
    logic            spectral_swap;
    logic            unload_valid;
    logic            unload_swap;

    pme_addr_gen #(
        .LANES(LANES)
    ) u_addr_gen (
        .clk(clk),
        .rst(rst),
        .pass_read(pass_read),
        .pass_inverse(pass_inverse),
        .pass_number(pass_number),
        .pass_count(pass_count),
        .unload_read(unload_read),
        .unload_count(unload_count),
        .spectral_read(spectral_read),
        .beat_valid(beat_valid),
        .beat_index(beat_index),
        .read_valid(read_valid),
        .read_colour(read_colour),
        .read_address(read_address),
        .write_valid(write_valid),
        .write_colour(write_colour),
        .write_address(write_address),
        .write_load(write_load),
        .write_in_word(write_in_word),
        .write_spectral(write_spectral),
        .write_cross(write_cross),
        .table_read(spectral_table_read),
        .table_address(spectral_table_address),
        .table_slot(spectral_table_slot),
        .feed_even_channel(feed_even_channel),
        .feed_odd_channel(feed_odd_channel),
        .control_valid(control_valid),
        .operation(operation),
        .top_is_odd(top_is_odd),
        .in_word(in_word),
        .twiddle_index_0(twiddle_index_0),
        .twiddle_index_1(twiddle_index_1),
        .spectral_parity(spectral_parity),
        .spectral_second(spectral_second),
        .spectral_cross(spectral_cross),
        .spectral_swap(spectral_swap),
        .unload_valid(unload_valid),
        .unload_swap(unload_swap)
    );

    logic       halve;
    logic       result_valid_0;
    logic       result_peak_0;
    logic       result_valid_1;
    logic       result_peak_1;

    pme_exponent u_exponent (
        .clk(clk),
        .rst(rst),
        .grid_start(grid_start),
        .stage_done(stage_done),
        .beat_valid(beat_valid),
        .beat_peak(beat_peak),
        .result_valid_0(result_valid_0),
        .result_peak_0(result_peak_0),
        .result_valid_1(result_valid_1),
        .result_peak_1(result_peak_1),
        .halve(halve),
        .exponent(exponent)
    );

    // Load staging

    logic         load_clk;
    logic [63:0]  load_even_word;
    logic [63:0]  load_odd_word;

    pme_clock_gate u_load_gate (
        .clk(clk),
        .enable(beat_valid),
        .scan_en(scan_en),
        .gated_clk(load_clk)
    );

    // Order the beat's two words by parity. Word {n, 0} is odd when n is.
    always_ff @(posedge load_clk) begin
        if (^beat_index) begin
            load_even_word <= beat_data[127:64];
            load_odd_word <= beat_data[63:0];
        end else begin
            load_even_word <= beat_data[63:0];
            load_odd_word <= beat_data[127:64];
        end
    end

    // Bank channels

    logic [31:0] write_lane_0_low;
    logic [31:0] write_lane_0_high;
    logic [31:0] write_lane_1_low;
    logic [31:0] write_lane_1_high;
    logic [63:0] even_word_0;
    logic [63:0] odd_word_0;
    logic [63:0] even_word_1;
    logic [63:0] odd_word_1;

    pme_bank_channel #(
        .CHANNEL(1'b0)
    ) u_channel_0 (
        .clk(clk),
        .rst(rst),
        .read_valid(read_valid),
        .read_colour(read_colour),
        .read_address(read_address),
        .write_valid(write_valid),
        .write_colour(write_colour),
        .write_address(write_address),
        .write_load(write_load),
        .write_in_word(write_in_word),
        .write_spectral(write_spectral),
        .write_cross(write_cross),
        .lane_0_low(write_lane_0_low),
        .lane_0_high(write_lane_0_high),
        .lane_1_low(write_lane_1_low),
        .lane_1_high(write_lane_1_high),
        .load_even_word(load_even_word),
        .load_odd_word(load_odd_word),
        .even_word(even_word_0),
        .odd_word(odd_word_0)
    );

    pme_bank_channel #(
        .CHANNEL(1'b1)
    ) u_channel_1 (
        .clk(clk),
        .rst(rst),
        .read_valid(read_valid),
        .read_colour(read_colour),
        .read_address(read_address),
        .write_valid(write_valid),
        .write_colour(write_colour),
        .write_address(write_address),
        .write_load(write_load),
        .write_in_word(write_in_word),
        .write_spectral(write_spectral),
        .write_cross(write_cross),
        .lane_0_low(write_lane_0_low),
        .lane_0_high(write_lane_0_high),
        .lane_1_low(write_lane_1_low),
        .lane_1_high(write_lane_1_high),
        .load_even_word(load_even_word),
        .load_odd_word(load_odd_word),
        .even_word(even_word_1),
        .odd_word(odd_word_1)
    );

    // Influence table channel

    logic         table_pin_spectral;
    logic [7:0]   table_pin_address;
    logic [1:0]   table_pin_slot;
    logic         table_enable;
    logic         table_write;
    logic [7:0]   table_address;
    logic         table_data_valid;
    logic [1:0]   table_data_slot;
    logic         table_capture_valid;
    logic [1:0]   table_capture_slot;
    logic         table_gain_valid;
    logic         table_clk;
    logic [127:0] table_capture;
    logic [31:0]  table_gain;
    logic [31:0]  table_gain_delayed;

    // Register the spectral read at the table
    always_ff @(posedge clk) begin
        if (rst) begin
            table_pin_spectral <= 1'b0;
            table_data_valid <= 1'b0;
            table_capture_valid <= 1'b0;
            table_gain_valid <= 1'b0;
        end else begin
            table_pin_spectral <= spectral_table_read;
            table_data_valid <= table_pin_spectral;
            table_capture_valid <= table_data_valid;
            table_gain_valid <= table_capture_valid;
        end
    end

    always_ff @(posedge clk) begin
        table_pin_address <= spectral_table_address;
        table_pin_slot <= spectral_table_slot;
        table_data_slot <= table_pin_slot;
        table_capture_slot <= table_data_slot;
    end

    // Give the table port to the spectral reads. The registers start no
    // table access while table_busy is high, which covers every spectral read
    // with margin, so the two never meet.
    always_comb begin
        table_enable = table_pin_spectral || register_table_request;
        table_write = !table_pin_spectral && register_table_write;
        table_address = table_pin_spectral ? table_pin_address : register_table_address;
    end

    always @(posedge clk) begin
        if (!rst) begin
            assert (!(table_pin_spectral && register_table_request))
                else $error("a register access meets a spectral read at the influence table");
        end
    end

    pme_table_ram u_table (
        .clk(clk),
        .enable(table_enable),
        .write(table_write),
        .address(table_address),
        .write_data(register_table_write_data),
        .read_data(table_read_data)
    );

    pme_clock_gate u_table_gate (
        .clk(clk),
        .enable(table_data_valid || table_capture_valid || table_gain_valid),
        .scan_en(scan_en),
        .gated_clk(table_clk)
    );

    // Capture the table word, select the bin's slot, and hold lane 0's gain
    // one cycle so that both gains reach the lanes with the pair's second word
    always_ff @(posedge table_clk) begin
        table_capture <= table_read_data;
        table_gain <= table_capture[32 * table_capture_slot +: 32];
        table_gain_delayed <= table_gain;
    end

    // Lane feeds

    typedef struct packed {
        logic       valid;
        logic [1:0] operation;
        logic       top_is_odd;
        logic       in_word;
        logic       halve;
        logic [2:0] twiddle_index;
        logic       spectral_parity;
        logic       spectral_second;
        logic       spectral_cross;
        logic       spectral_swap;
    } lane_control_t;

    logic [63:0]   lane_0_even_word;
    logic [63:0]   lane_0_odd_word;
    logic [63:0]   lane_1_even_word;
    logic [63:0]   lane_1_odd_word;
    lane_control_t lane_0_control;
    lane_control_t lane_1_control;

    // Give each lane its own feed, so that the words cross the field and meet
    // the channel selection before the lane input stage
    pme_lane_feed u_feed_0 (
        .clk(clk),
        .rst(rst),
        .next_even_channel(feed_even_channel),
        .next_odd_channel(feed_odd_channel),
        .channel_even_word_0(even_word_0),
        .channel_odd_word_0(odd_word_0),
        .channel_even_word_1(even_word_1),
        .channel_odd_word_1(odd_word_1),
        .control_valid(control_valid),
        .operation(operation),
        .top_is_odd(top_is_odd),
        .in_word(in_word),
        .halve(halve),
        .twiddle_index(twiddle_index_0),
        .spectral_parity(spectral_parity),
        .spectral_second(spectral_second),
        .spectral_cross(spectral_cross),
        .spectral_swap(1'b0),
        .even_word(lane_0_even_word),
        .odd_word(lane_0_odd_word),
        .lane_valid(lane_0_control.valid),
        .lane_operation(lane_0_control.operation),
        .lane_top_is_odd(lane_0_control.top_is_odd),
        .lane_in_word(lane_0_control.in_word),
        .lane_halve(lane_0_control.halve),
        .lane_twiddle_index(lane_0_control.twiddle_index),
        .lane_spectral_parity(lane_0_control.spectral_parity),
        .lane_spectral_second(lane_0_control.spectral_second),
        .lane_spectral_cross(lane_0_control.spectral_cross),
        .lane_spectral_swap(lane_0_control.spectral_swap)
    );

    pme_lane_feed u_feed_1 (
        .clk(clk),
        .rst(rst),
        .next_even_channel(feed_even_channel),
        .next_odd_channel(feed_odd_channel),
        .channel_even_word_0(even_word_0),
        .channel_odd_word_0(odd_word_0),
        .channel_even_word_1(even_word_1),
        .channel_odd_word_1(odd_word_1),
        .control_valid(control_valid),
        .operation(operation),
        .top_is_odd(top_is_odd),
        .in_word(in_word),
        .halve(halve),
        .twiddle_index(twiddle_index_1),
        .spectral_parity(spectral_parity),
        .spectral_second(spectral_second),
        .spectral_cross(spectral_cross),
        .spectral_swap(spectral_swap),
        .even_word(lane_1_even_word),
        .odd_word(lane_1_odd_word),
        .lane_valid(lane_1_control.valid),
        .lane_operation(lane_1_control.operation),
        .lane_top_is_odd(lane_1_control.top_is_odd),
        .lane_in_word(lane_1_control.in_word),
        .lane_halve(lane_1_control.halve),
        .lane_twiddle_index(lane_1_control.twiddle_index),
        .lane_spectral_parity(lane_1_control.spectral_parity),
        .lane_spectral_second(lane_1_control.spectral_second),
        .lane_spectral_cross(lane_1_control.spectral_cross),
        .lane_spectral_swap(lane_1_control.spectral_swap)
    );

    // Unload

    logic         unload_word_valid;
    logic         unload_word_swap;
    logic [127:0] unload_beat;

    // Register the word selection beside the output stage
    always_ff @(posedge clk) begin
        if (rst) begin
            unload_word_valid <= 1'b0;
        end else begin
            unload_word_valid <= unload_valid;
        end
    end

    always_ff @(posedge clk) begin
        unload_word_swap <= unload_swap;
    end

    // Take the beat's words from lane 1's feed, word {n, 0} low
    assign unload_beat = unload_word_swap ? {lane_1_even_word, lane_1_odd_word} : {lane_1_odd_word, lane_1_even_word};

    pme_pot_out u_pot_out (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .word_valid(unload_word_valid),
        .word_data(unload_beat),
        .exponent(exponent),
        .pot_out_valid(pot_out_valid),
        .pot_out_data(pot_out_data),
        .pot_out_exp(pot_out_exp)
    );

    // Lanes

    logic [31:0] result_low_0;
    logic [31:0] result_high_0;

    if (LANES == 2) begin : g_two_lanes

        logic [31:0] result_low_1;
        logic [31:0] result_high_1;

        pme_lane #(
            .LANE(0)
        ) u_lane_0 (
            .clk(clk),
            .rst(rst),
            .scan_en(scan_en),
            .even_word(lane_0_even_word),
            .odd_word(lane_0_odd_word),
            .control_valid(lane_0_control.valid),
            .operation(lane_0_control.operation),
            .top_is_odd(lane_0_control.top_is_odd),
            .in_word(lane_0_control.in_word),
            .halve(lane_0_control.halve),
            .twiddle_index(lane_0_control.twiddle_index),
            .spectral_parity(lane_0_control.spectral_parity),
            .spectral_second(lane_0_control.spectral_second),
            .spectral_cross(lane_0_control.spectral_cross),
            .spectral_swap(1'b0),
            .gain(table_gain_delayed),
            .result_valid(result_valid_0),
            .result_low(result_low_0),
            .result_high(result_high_0),
            .result_peak(result_peak_0)
        );

        pme_lane #(
            .LANE(1)
        ) u_lane_1 (
            .clk(clk),
            .rst(rst),
            .scan_en(scan_en),
            .even_word(lane_1_even_word),
            .odd_word(lane_1_odd_word),
            .control_valid(lane_1_control.valid),
            .operation(lane_1_control.operation),
            .top_is_odd(lane_1_control.top_is_odd),
            .in_word(lane_1_control.in_word),
            .halve(lane_1_control.halve),
            .twiddle_index(lane_1_control.twiddle_index),
            .spectral_parity(lane_1_control.spectral_parity),
            .spectral_second(lane_1_control.spectral_second),
            .spectral_cross(lane_1_control.spectral_cross),
            .spectral_swap(lane_1_control.spectral_swap),
            .gain(table_gain),
            .result_valid(result_valid_1),
            .result_low(result_low_1),
            .result_high(result_high_1),
            .result_peak(result_peak_1)
        );

        assign write_lane_0_low = result_low_0;
        assign write_lane_0_high = result_high_0;
        assign write_lane_1_low = result_low_1;
        assign write_lane_1_high = result_high_1;

    end else begin : g_one_lane

        // One lane is built only so that synthesis can count its cells, and no
        // testbench runs it. A pairing register presents each word pair a
        // second time, one cycle later and with the halves exchanged, so the
        // lane does the half-1 butterfly as if it were half 0. The first
        // result waits one cycle and the two are written together.

        logic          pair_second;
        logic [63:0]   pair_even_word;
        logic [63:0]   pair_odd_word;
        lane_control_t pair_control;
        lane_control_t single_control;
        logic [63:0]   single_even_word;
        logic [63:0]   single_odd_word;
        logic [31:0]   first_low;
        logic [31:0]   first_high;

        always_ff @(posedge clk) begin
            if (rst) begin
                pair_second <= 1'b0;
            end else begin
                pair_second <= lane_0_control.valid;
            end
        end

        // Hold the pair with its halves exchanged, and lane 1's control
        always_ff @(posedge clk) begin
            pair_even_word <= {lane_1_even_word[31:0], lane_1_even_word[63:32]};
            pair_odd_word <= {lane_1_odd_word[31:0], lane_1_odd_word[63:32]};
            pair_control <= lane_1_control;
        end

        always_comb begin
            if (pair_second) begin
                single_control = pair_control;
                single_control.valid = 1'b1;
                single_even_word = pair_even_word;
                single_odd_word = pair_odd_word;
            end else begin
                single_control = lane_0_control;
                single_even_word = lane_0_even_word;
                single_odd_word = lane_0_odd_word;
            end
        end

        pme_lane #(
            .LANE(0)
        ) u_lane_0 (
            .clk(clk),
            .rst(rst),
            .scan_en(scan_en),
            .even_word(single_even_word),
            .odd_word(single_odd_word),
            .control_valid(single_control.valid),
            .operation(single_control.operation),
            .top_is_odd(single_control.top_is_odd),
            .in_word(single_control.in_word),
            .halve(single_control.halve),
            .twiddle_index(single_control.twiddle_index),
            .spectral_parity(single_control.spectral_parity),
            .spectral_second(single_control.spectral_second),
            .spectral_cross(single_control.spectral_cross),
            .spectral_swap(single_control.spectral_swap),
            .gain(pair_second ? table_gain : table_gain_delayed),
            .result_valid(result_valid_0),
            .result_low(result_low_0),
            .result_high(result_high_0),
            .result_peak(result_peak_0)
        );

        // Pair the two results of a word pair before the write
        always_ff @(posedge clk) begin
            first_low <= result_low_0;
            first_high <= result_high_0;
        end

        assign result_valid_1 = 1'b0;
        assign result_peak_1 = 1'b0;
        assign write_lane_0_low = first_low;
        assign write_lane_0_high = first_high;
        assign write_lane_1_low = result_low_0;
        assign write_lane_1_high = result_high_0;

    end

endmodule
