// Convolution sequencer

module pme_sequencer #(
    parameter int LANES = 2
) (
    input  logic       clk,
    input  logic       rst,
    input  logic       hold,

    // grid input handshake
    input  logic       grid_in_valid,
    output logic       grant,

    // schedule for the address generation
    output logic       pass_read,
    output logic       pass_inverse,
    output logic [3:0] pass_number,
    output logic [9:0] pass_count,
    output logic       spectral_read,
    output logic       unload_read,
    output logic [9:0] unload_count,

    // stage boundaries for the exponent
    output logic       grid_start,
    output logic       stage_done,
    output logic       unload_start,

    // status and table arbitration
    output logic [2:0] phase,
    output logic       table_busy,
    output logic       grid_done
);

    // With one lane a word pair is read every other cycle.
    localparam int READ_STEP = (LANES == 2) ? 1 : 2;
    localparam int PASS_READS = 1024 * READ_STEP;
    localparam int SPECTRAL_READS = 2056 * READ_STEP;
    localparam int DRAIN = 12;
    localparam int PASS_SLOT = PASS_READS + DRAIN;
    localparam int SPECTRAL_SLOT = SPECTRAL_READS + DRAIN;
    localparam int UNLOAD_SLOT = 1030;

    localparam logic [4:0] SPECTRAL = 5'd12;
    localparam logic [4:0] FIRST_INVERSE = 5'd13;
    localparam logic [4:0] UNLOAD = 5'd25;

    localparam logic [2:0] PHASE_IDLE = 3'd0;
    localparam logic [2:0] PHASE_LOAD = 3'd1;
    localparam logic [2:0] PHASE_FORWARD = 3'd2;
    localparam logic [2:0] PHASE_SPECTRAL = 3'd3;
    localparam logic [2:0] PHASE_INVERSE = 3'd4;
    localparam logic [2:0] PHASE_UNLOAD = 3'd5;

    // Modes and slots

    typedef enum logic [1:0] {
        IDLE,
        LOAD,
        RUN
    } mode_t;

    mode_t       mode;
    logic [9:0]  beat_count;
    logic [4:0]  slot;
    logic [12:0] slot_count;
    logic        slot_end;

    // Slots 0 to 11 are the forward passes, 12 the spectral pass, 13 to 24 the
    // inverse passes and 25 the unload. The slot state runs one cycle ahead
    // of the registered schedule outputs.
    always_comb begin
        if (slot == SPECTRAL) begin
            slot_end = slot_count == 13'(SPECTRAL_SLOT - 1);
        end else if (slot == UNLOAD) begin
            slot_end = slot_count == 13'(UNLOAD_SLOT - 1);
        end else begin
            slot_end = slot_count == 13'(PASS_SLOT - 1);
        end
    end

    // Grant a grid when idle, lower the grant at the edge that accepts beat
    // 1,023, then start the first pass at once. The load and unload pipelines
    // take exactly the 8 cycles of the turnaround that the passes leave, so
    // the first pass has no further start delay.
    always_ff @(posedge clk) begin
        if (rst) begin
            mode <= IDLE;
            grant <= 1'b0;
            beat_count <= 10'd0;
            slot <= 5'd0;
            slot_count <= 13'd0;
        end else begin
            case (mode)
                IDLE: begin
                    if (!hold) begin
                        mode <= LOAD;
                        grant <= 1'b1;
                        beat_count <= 10'd0;
                    end
                end
                LOAD: begin
                    if (grid_in_valid) begin
                        beat_count <= beat_count + 10'd1;
                        if (beat_count == 10'd1023) begin
                            mode <= RUN;
                            grant <= 1'b0;
                            slot <= 5'd0;
                            slot_count <= 13'd0;
                        end
                    end
                end
                default: begin
                    if (!slot_end) begin
                        slot_count <= slot_count + 13'd1;
                    end else if (slot == UNLOAD) begin
                        mode <= IDLE;
                    end else begin
                        slot <= slot + 5'd1;
                        slot_count <= 13'd0;
                    end
                end
            endcase
        end
    end

    // Schedule outputs

    logic running;
    logic butterfly_slot;
    logic read_cycle;
    logic spectral_cycle;

    always_comb begin
        running = mode == RUN;
        butterfly_slot = running && (slot != SPECTRAL) && (slot != UNLOAD);
        read_cycle = (READ_STEP == 1) || !slot_count[0];
        spectral_cycle = (READ_STEP == 1) || slot_count[0];
    end

    // Decode the slot state into the schedule. The spectral order goes out
    // one cycle earlier than the butterfly reads because its address pipeline
    // has one more stage.
    always_ff @(posedge clk) begin
        if (rst) begin
            pass_read <= 1'b0;
            spectral_read <= 1'b0;
            unload_read <= 1'b0;
            grid_start <= 1'b0;
            stage_done <= 1'b0;
            unload_start <= 1'b0;
            table_busy <= 1'b0;
            grid_done <= 1'b0;
        end else begin
            pass_read <= butterfly_slot && (slot_count < 13'(PASS_READS)) && read_cycle;
            spectral_read <= running && spectral_cycle && (
                ((slot == SPECTRAL - 5'd1) && slot_end) ||
                ((slot == SPECTRAL) && (slot_count < 13'(SPECTRAL_READS - 1))));
            unload_read <= running && (slot == UNLOAD) && (slot_count < 13'd1024);
            grid_start <= (mode == IDLE) && !hold;
            stage_done <= running && (slot != UNLOAD) && (slot_count == 13'd2);
            unload_start <= running && (slot == UNLOAD) && (slot_count == 13'd0);
            table_busy <= running && (
                ((slot == SPECTRAL - 5'd1) && (slot_count >= 13'(PASS_READS))) ||
                ((slot == SPECTRAL) && (slot_count < 13'(SPECTRAL_READS + 4))));
            grid_done <= running && (slot == UNLOAD) && slot_end;
        end
    end

    always_ff @(posedge clk) begin
        pass_inverse <= slot >= FIRST_INVERSE;
        pass_number <= (slot >= FIRST_INVERSE) ? 4'(slot - FIRST_INVERSE) : slot[3:0];
        pass_count <= (READ_STEP == 1) ? slot_count[9:0] : slot_count[10:1];
        unload_count <= slot_count[9:0];
    end

    // Phase for the status register, one cycle behind the mode except at the
    // edge that raises the grant, where it rises with the grant
    always_ff @(posedge clk) begin
        if (rst) begin
            phase <= PHASE_IDLE;
        end else if (mode == IDLE) begin
            phase <= hold ? PHASE_IDLE : PHASE_LOAD;
        end else if (mode == LOAD) begin
            phase <= PHASE_LOAD;
        end else if (slot < SPECTRAL) begin
            phase <= PHASE_FORWARD;
        end else if (slot == SPECTRAL) begin
            phase <= PHASE_SPECTRAL;
        end else if (slot < UNLOAD) begin
            phase <= PHASE_INVERSE;
        end else begin
            phase <= PHASE_UNLOAD;
        end
    end

endmodule
