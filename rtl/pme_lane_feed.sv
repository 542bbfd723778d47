// Lane feed

module pme_lane_feed (
    input  logic        clk,
    input  logic        rst,

    // channel selection, one cycle ahead of the words
    input  logic        next_even_channel,
    input  logic        next_odd_channel,

    // words of each parity from both channels
    input  logic [63:0] channel_even_word_0,
    input  logic [63:0] channel_odd_word_0,
    input  logic [63:0] channel_even_word_1,
    input  logic [63:0] channel_odd_word_1,

    // lane control, in the cycle of the words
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

    output logic [63:0] even_word,
    output logic [63:0] odd_word,
    output logic        lane_valid,
    output logic [1:0]  lane_operation,
    output logic        lane_top_is_odd,
    output logic        lane_in_word,
    output logic        lane_halve,
    output logic [2:0]  lane_twiddle_index,
    output logic        lane_spectral_parity,
    output logic        lane_spectral_second,
    output logic        lane_spectral_cross,
    output logic        lane_spectral_swap
);

    // Register the channel selection beside the lane
    logic even_channel;
    logic odd_channel;

    always_ff @(posedge clk) begin
        even_channel <= next_even_channel;
        odd_channel <= next_odd_channel;
    end

    // Select between the channels
    always_ff @(posedge clk) begin
        even_word <= even_channel ? channel_even_word_1 : channel_even_word_0;
        odd_word <= odd_channel ? channel_odd_word_1 : channel_odd_word_0;
    end

    // Register the lane control beside the lane
    always_ff @(posedge clk) begin
        if (rst) begin
            lane_valid <= 1'b0;
        end else begin
            lane_valid <= control_valid;
        end
    end

    always_ff @(posedge clk) begin
        lane_operation <= operation;
        lane_top_is_odd <= top_is_odd;
        lane_in_word <= in_word;
        lane_halve <= halve;
        lane_twiddle_index <= twiddle_index;
        lane_spectral_parity <= spectral_parity;
        lane_spectral_second <= spectral_second;
        lane_spectral_cross <= spectral_cross;
        lane_spectral_swap <= spectral_swap;
    end

endmodule
