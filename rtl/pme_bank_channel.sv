// Bank channel

module pme_bank_channel #(
    parameter logic CHANNEL = 1'b0
) (
    input  logic            clk,
    input  logic            rst,

    // bank requests, one cycle ahead of the bank pins, indexed by parity
    input  logic [1:0]      read_valid,
    input  logic [1:0][1:0] read_colour,
    input  logic [1:0][7:0] read_address,
    input  logic [1:0]      write_valid,
    input  logic [1:0][1:0] write_colour,
    input  logic [1:0][7:0] write_address,
    input  logic            write_load,
    input  logic            write_in_word,
    input  logic            write_spectral,
    input  logic            write_cross,

    // write data, in the cycle before the write
    input  logic [31:0]     lane_0_low,
    input  logic [31:0]     lane_0_high,
    input  logic [31:0]     lane_1_low,
    input  logic [31:0]     lane_1_high,
    input  logic [63:0]     load_even_word,
    input  logic [63:0]     load_odd_word,

    // words captured, two cycles after the read address
    output logic [63:0]     even_word,
    output logic [63:0]     odd_word
);

    // Requests to each of the four banks, local index {c0, p}

    logic [3:0] read_hit;
    logic [3:0] write_hit;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            read_hit[bank] = read_valid[bank % 2] && (read_colour[bank % 2] == {CHANNEL, 1'(bank / 2)});
            write_hit[bank] = write_valid[bank % 2] && (write_colour[bank % 2] == {CHANNEL, 1'(bank / 2)});
        end
    end

    // Check that no bank gets a read and a write in one cycle. Each bank
    // takes writes of one parity only, so two writes cannot meet. The check
    // starts once reset has been asserted, because from a random start the
    // requests are unknown until the first reset acts.
`ifndef SYNTHESIS
    logic reset_seen = 1'b0;

    always @(posedge clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (reset_seen && !rst) begin
            for (int bank = 0; bank < 4; bank++) begin
                assert (!(read_hit[bank] && write_hit[bank]))
                    else $error("bank %0d of channel %0d has a read and a write in one cycle", 4 * CHANNEL + bank, CHANNEL);
            end
        end
    end
`endif

    // Bank pin registers

    logic [3:0]      bank_enable;
    logic [3:0]      bank_write;
    logic [3:0][7:0] bank_address;
    logic [1:0][63:0] write_data;

    always_ff @(posedge clk) begin
        if (rst) begin
            bank_enable <= 4'b0000;
            bank_write <= 4'b0000;
        end else begin
            bank_enable <= read_hit | write_hit;
            bank_write <= write_hit;
        end
    end

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 4; bank++) begin
            bank_address[bank] <= write_hit[bank] ? write_address[bank % 2] : read_address[bank % 2];
        end
    end

    // Assemble the word of each parity from the lane results or the load beat
    always_ff @(posedge clk) begin
        if (write_load) begin
            write_data[0] <= load_even_word;
            write_data[1] <= load_odd_word;
        end else if (write_in_word) begin
            write_data[0] <= {lane_0_high, lane_0_low};
            write_data[1] <= {lane_1_high, lane_1_low};
        end else if (write_spectral && write_cross) begin
            write_data[0] <= {lane_0_low, lane_1_low};
            write_data[1] <= {lane_0_low, lane_1_low};
        end else if (write_spectral) begin
            write_data[0] <= {lane_1_low, lane_0_low};
            write_data[1] <= {lane_1_low, lane_0_low};
        end else begin
            write_data[0] <= {lane_1_low, lane_0_low};
            write_data[1] <= {lane_1_high, lane_0_high};
        end
    end

    // Banks

    logic [3:0][63:0] read_data;

    pme_grid_bank u_bank_0 (
        .clk(clk),
        .enable(bank_enable[0]),
        .write(bank_write[0]),
        .address(bank_address[0]),
        .write_data(write_data[0]),
        .read_data(read_data[0])
    );

    pme_grid_bank u_bank_1 (
        .clk(clk),
        .enable(bank_enable[1]),
        .write(bank_write[1]),
        .address(bank_address[1]),
        .write_data(write_data[1]),
        .read_data(read_data[1])
    );

    pme_grid_bank u_bank_2 (
        .clk(clk),
        .enable(bank_enable[2]),
        .write(bank_write[2]),
        .address(bank_address[2]),
        .write_data(write_data[0]),
        .read_data(read_data[2])
    );

    pme_grid_bank u_bank_3 (
        .clk(clk),
        .enable(bank_enable[3]),
        .write(bank_write[3]),
        .address(bank_address[3]),
        .write_data(write_data[1]),
        .read_data(read_data[3])
    );

    // Read capture and word selection

    logic [3:0][63:0] read_capture;
    logic [1:0]       pin_upper;
    logic [1:0]       data_upper;
    logic [1:0]       capture_upper;

    // Follow which bank of each parity was read until its data is captured
    always_ff @(posedge clk) begin
        pin_upper <= {read_hit[3], read_hit[2]};
        data_upper <= pin_upper;
        capture_upper <= data_upper;
    end

    always_ff @(posedge clk) begin
        read_capture <= read_data;
    end

    // Select the word of each parity for the lane feeds
    assign even_word = capture_upper[0] ? read_capture[2] : read_capture[0];
    assign odd_word = capture_upper[1] ? read_capture[3] : read_capture[1];

endmodule
