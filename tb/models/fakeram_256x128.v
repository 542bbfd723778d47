// Simulation model of the kit macro fakeram_256x128, with a plain write

module fakeram_256x128 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    parameter BITS = 128;
    parameter WORD_DEPTH = 256;
    parameter ADDR_WIDTH = 8;

    output reg [BITS-1:0]   rd_out;
    input  [ADDR_WIDTH-1:0] addr_in;
    input                   we_in;
    input  [BITS-1:0]       wd_in;
    input                   clk;
    input                   ce_in;

    reg [BITS-1:0] mem [0:WORD_DEPTH-1];

`ifdef VERILATOR

    // Keep the old read data where a four-state model would give X
    always @(posedge clk) begin
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
        end
        if (ce_in && !we_in) begin
            rd_out <= mem[addr_in];
        end
    end

`else

    integer word;

    always @(posedge clk) begin
        if (ce_in === 1'b1) begin
            // Corrupt the whole array on an unknown write flag or address
            if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
                for (word = 0; word < WORD_DEPTH; word = word + 1) begin
                    mem[word] <= {BITS{1'bx}};
                end
                rd_out <= {BITS{1'bx}};
                $display("%t fakeram_256x128 %m: ce_in=1 with we_in=%b addr_in=%h", $time, we_in, addr_in);
            end else if (we_in) begin
                mem[addr_in] <= wd_in;
                rd_out <= {BITS{1'bx}};
            end else begin
                rd_out <= mem[addr_in];
            end
        end else begin
            rd_out <= {BITS{1'bx}};
        end
    end

`endif

endmodule
