// Control port handshake

module pme_cfg_port (
    // Control clock side
    input  logic        cfg_clk,
    input  logic        cfg_rst,
    input  logic        cfg_req,
    input  logic        cfg_we,
    input  logic [11:0] cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,

    // Core clock side
    input  logic        clk,
    input  logic        core_cfg_rst,
    input  logic        core_rst,
    output logic        access_valid,
    output logic        access_write,
    output logic [11:0] access_address,
    output logic [31:0] access_write_data,
    input  logic        access_done,
    input  logic [31:0] access_read_data
);

    typedef enum logic [1:0] {
        PORT_IDLE,
        PORT_REQUEST,
        PORT_RELEASE
    } port_state_t;

    typedef enum logic [1:0] {
        CORE_IDLE,
        CORE_PENDING,
        CORE_ACCESS,
        CORE_ACKNOWLEDGE
    } core_state_t;

    port_state_t port_state;
    logic        request_level;
    logic        held_write;
    logic [11:0] held_address;
    logic [31:0] held_write_data;
    logic        acknowledge_seen;

    core_state_t core_state;
    logic        request_seen;
    logic        acknowledge_level;
    logic [31:0] core_read_data;

    // Control clock side

    pme_sync u_acknowledge_sync (
        .clk(cfg_clk),
        .rst(cfg_rst),
        .data_in(acknowledge_level),
        .data_out(acknowledge_seen)
    );

    // Run the four-phase request level
    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            port_state <= PORT_IDLE;
            request_level <= 1'b0;
            cfg_ack <= 1'b0;
        end else begin
            cfg_ack <= 1'b0;
            case (port_state)
                PORT_IDLE: begin
                    if (cfg_req) begin
                        request_level <= 1'b1;
                        port_state <= PORT_REQUEST;
                    end
                end
                PORT_REQUEST: begin
                    if (acknowledge_seen) begin
                        request_level <= 1'b0;
                        cfg_ack <= 1'b1;
                        port_state <= PORT_RELEASE;
                    end
                end
                PORT_RELEASE: begin
                    if (!acknowledge_seen) begin
                        port_state <= PORT_IDLE;
                    end
                end
                default: begin
                    request_level <= 1'b0;
                    port_state <= PORT_IDLE;
                end
            endcase
        end
    end

    // Hold the request fields for the whole handshake
    always_ff @(posedge cfg_clk) begin
        if (port_state == PORT_IDLE) begin
            held_write <= cfg_we;
            held_address <= cfg_addr;
            held_write_data <= cfg_wdata;
        end
    end

    // Return read data only in the acknowledge cycle
    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            cfg_rdata <= '0;
        end else if (port_state == PORT_REQUEST && acknowledge_seen) begin
            cfg_rdata <= core_read_data;
        end else begin
            cfg_rdata <= '0;
        end
    end

    // Core clock side, reset only by the control reset so that a core reset
    // cannot change the acknowledge or its data while the control side samples
    // them. No reset clears the read data: the control reset reaches this side
    // several cfg_clk edges before the control side, which can still sample
    // them until its own synchronizer acts. Only the handshake changes them.

    pme_sync u_request_sync (
        .clk(clk),
        .rst(core_cfg_rst),
        .data_in(request_level),
        .data_out(request_seen)
    );

    // Carry out one access per rising request level
    always_ff @(posedge clk) begin
        if (core_cfg_rst) begin
            core_state <= CORE_IDLE;
            access_valid <= 1'b0;
            acknowledge_level <= 1'b0;
        end else begin
            case (core_state)
                CORE_IDLE: begin
                    if (request_seen) begin
                        core_state <= CORE_PENDING;
                    end
                end
                CORE_PENDING: begin
                    if (!request_seen) begin
                        core_state <= CORE_IDLE;
                    end else if (!core_rst) begin
                        access_valid <= 1'b1;
                        core_state <= CORE_ACCESS;
                    end
                end
                CORE_ACCESS: begin
                    if (access_done) begin
                        access_valid <= 1'b0;
                        acknowledge_level <= 1'b1;
                        core_read_data <= access_read_data;
                        core_state <= CORE_ACKNOWLEDGE;
                    end else if (core_rst) begin
                        // Withdraw and present again after the core reset,
                        // which every access survives because it is idempotent.
                        access_valid <= 1'b0;
                        core_state <= CORE_PENDING;
                    end
                end
                CORE_ACKNOWLEDGE: begin
                    if (!request_seen) begin
                        acknowledge_level <= 1'b0;
                        core_read_data <= '0;
                        core_state <= CORE_IDLE;
                    end
                end
                default: begin
                    access_valid <= 1'b0;
                    acknowledge_level <= 1'b0;
                    core_state <= CORE_IDLE;
                end
            endcase
        end
    end

    // Copy the held fields once the request level is seen. They have been
    // stable for two core cycles by then, so they need no synchronizer.
    always_ff @(posedge clk) begin
        if (core_state == CORE_IDLE && request_seen) begin
            access_write <= held_write;
            access_address <= held_address;
            access_write_data <= held_write_data;
        end
    end

endmodule
