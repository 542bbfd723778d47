// Control and status registers

module pme_regs (
    input  logic         clk,
    input  logic         rst,
    input  logic         core_cfg_rst,
    input  logic         scan_en,

    // Access from the control port
    input  logic         access_valid,
    input  logic         access_write,
    input  logic [11:0]  access_address,
    input  logic [31:0]  access_write_data,
    output logic         access_done,
    output logic [31:0]  access_read_data,

    // Status
    input  logic [2:0]   phase,
    input  logic         grant,
    input  logic         drop_pulse,
    input  logic         grid_done_pulse,
    input  logic         unload_start_pulse,
    input  logic [5:0]   exponent,
    output logic         hold,

    // Influence table port
    output logic         table_request,
    output logic         table_write,
    output logic [7:0]   table_address,
    output logic [127:0] table_write_data,
    input  logic [127:0] table_read_data,
    input  logic         table_busy
);

    localparam logic [11:0] CONTROL_ADDRESS = 12'h800;
    localparam logic [11:0] STATUS_ADDRESS = 12'h801;
    localparam logic [11:0] DROPPED_ADDRESS = 12'h802;
    localparam logic [11:0] GRIDS_ADDRESS = 12'h803;
    localparam logic [11:0] EXPONENT_ADDRESS = 12'h804;

    typedef enum logic [2:0] {
        TABLE_IDLE,
        TABLE_WAIT,
        TABLE_READ,
        TABLE_MERGE,
        TABLE_WRITE
    } table_state_t;

    table_state_t table_state;
    logic         table_access;
    logic         register_access;
    logic         withdrawn;
    logic         completing;
    logic         slot_write;
    logic [1:0]   slot;
    logic [31:0]  slot_data;
    logic [31:0]  slot_read;
    logic [127:0] merged_word;
    logic [31:0]  register_read;

    logic [15:0]  dropped_count;
    logic [15:0]  grid_count;
    logic [5:0]   last_exponent;
    logic         merge_write;
    logic         read_load;
    logic         access_clk;
    logic         merge_clk;
    logic         read_clk;

    // Decode the access. A register access need not wait for the table state
    // machine, which is busy then only with an access that was withdrawn.
    assign table_access = access_valid && !access_done && !rst && table_state == TABLE_IDLE && access_address[11:10] == 2'b00;
    assign register_access = access_valid && !access_done && !rst && access_address[11:10] != 2'b00;

    // Select a register for reading
    always_comb begin
        register_read = '0;
        case (access_address)
            CONTROL_ADDRESS: register_read[0] = hold;
            STATUS_ADDRESS: begin
                register_read[0] = (phase == 3'd0);
                register_read[1] = grant;
                register_read[6:4] = phase;
            end
            DROPPED_ADDRESS: register_read[15:0] = dropped_count;
            GRIDS_ADDRESS: register_read[15:0] = grid_count;
            EXPONENT_ADDRESS: register_read[5:0] = last_exponent;
            default: register_read = '0;
        endcase
    end

    // Hold, cleared only by the control reset
    always_ff @(posedge clk) begin
        if (core_cfg_rst) begin
            hold <= 1'b0;
        end else if (register_access && access_write && access_address == CONTROL_ADDRESS) begin
            hold <= access_write_data[0];
        end
    end

    // Count dropped beats and finished grids
    always_ff @(posedge clk) begin
        if (rst) begin
            dropped_count <= '0;
            grid_count <= '0;
            last_exponent <= '0;
        end else begin
            if (drop_pulse && dropped_count != 16'hFFFF) begin
                dropped_count <= dropped_count + 16'd1;
            end
            if (grid_done_pulse) begin
                grid_count <= grid_count + 16'd1;
            end
            if (unload_start_pulse) begin
                last_exponent <= exponent;
            end
        end
    end

    // Table access. The fields are copied at the start because a control reset
    // can withdraw the access while it waits, and a table write that has
    // started must still take effect.

    assign completing = (table_state == TABLE_MERGE && !slot_write) || table_state == TABLE_WRITE;

    always_ff @(posedge clk) begin
        if (rst) begin
            table_state <= TABLE_IDLE;
            table_request <= 1'b0;
            table_write <= 1'b0;
            withdrawn <= 1'b0;
        end else begin
            case (table_state)
                TABLE_IDLE: begin
                    withdrawn <= 1'b0;
                    if (table_access) begin
                        table_state <= TABLE_WAIT;
                    end
                end
                TABLE_WAIT: begin
                    if (!table_busy) begin
                        table_request <= 1'b1;
                        table_state <= TABLE_READ;
                    end
                end
                TABLE_READ: begin
                    table_request <= 1'b0;
                    table_state <= TABLE_MERGE;
                end
                TABLE_MERGE: begin
                    if (slot_write) begin
                        table_request <= 1'b1;
                        table_write <= 1'b1;
                        table_state <= TABLE_WRITE;
                    end else begin
                        table_state <= TABLE_IDLE;
                    end
                end
                TABLE_WRITE: begin
                    table_request <= 1'b0;
                    table_write <= 1'b0;
                    table_state <= TABLE_IDLE;
                end
                default: begin
                    table_request <= 1'b0;
                    table_write <= 1'b0;
                    table_state <= TABLE_IDLE;
                end
            endcase

            // Remember a withdrawn access, so that its completion is not
            // taken for the next one
            if (table_state != TABLE_IDLE && !access_valid) begin
                withdrawn <= 1'b1;
            end
        end
    end

    // Copy the access fields
    pme_clock_gate u_access_gate (
        .clk(clk),
        .enable(table_access),
        .scan_en(scan_en),
        .gated_clk(access_clk)
    );

    always_ff @(posedge clk) begin
        if (table_access) begin
            slot_write <= access_write;
        end
    end

    always_ff @(posedge access_clk) begin
        slot <= access_address[1:0];
        slot_data <= access_write_data;
        table_address <= access_address[9:2];
    end

    // Merge the new slot into the word read. Decode the slot with a case,
    // because Yosys's slang front end built logic for an indexed part-select
    // on the left here that did not match the RTL in simulation.
    always_comb begin
        merged_word = table_read_data;
        case (slot)
            2'd0: merged_word[31:0] = slot_data;
            2'd1: merged_word[63:32] = slot_data;
            2'd2: merged_word[95:64] = slot_data;
            default: merged_word[127:96] = slot_data;
        endcase
    end

    assign merge_write = table_state == TABLE_MERGE && slot_write;

    pme_clock_gate u_merge_gate (
        .clk(clk),
        .enable(merge_write),
        .scan_en(scan_en),
        .gated_clk(merge_clk)
    );

    always_ff @(posedge merge_clk) begin
        table_write_data <= merged_word;
    end

    assign slot_read = table_read_data[32*slot +: 32];

    // Finish the access
    always_ff @(posedge clk) begin
        if (rst) begin
            access_done <= 1'b0;
        end else begin
            access_done <= register_access || (completing && access_valid && !withdrawn);
        end
    end

    assign read_load = register_access || (table_state == TABLE_MERGE && !withdrawn);

    pme_clock_gate u_read_gate (
        .clk(clk),
        .enable(read_load),
        .scan_en(scan_en),
        .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
        if (register_access) begin
            access_read_data <= access_write ? '0 : register_read;
        end else begin
            access_read_data <= slot_write ? '0 : slot_read;
        end
    end

endmodule
