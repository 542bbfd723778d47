// Scan shift test of the final netlist

`timescale 1ns/1ps

module scan_tb;

    localparam integer CHAINS = 9;
    localparam integer EXTRA = 64;

    reg clk = 1'b0;
    reg [8:0] scan_in = 9'd0;
    reg scan_en = 1'b1;
    wire [8:0] scan_out;
    wire grid_in_grant;
    wire pot_out_valid;
    wire [127:0] pot_out_data;
    wire [5:0] pot_out_exp;
    wire cfg_ack;
    wire [31:0] cfg_rdata;

    integer length [0:CHAINS-1];
    reg pattern [0:CHAINS-1][0:4095];
    integer longest = 0;
    integer failures = 0;
    integer checks = 0;
    integer chain;
    integer cycle;
    integer seed = 1;
    integer value;

    // Both clocks shift at 10 ns in phase
    gyeongju_pme dut (
        .clk(clk),
        .rst_n(1'b1),
        .cfg_clk(clk),
        .cfg_rst_n(1'b1),
        .grid_in_valid(1'b0),
        .grid_in_data(128'd0),
        .grid_in_grant(grid_in_grant),
        .pot_out_valid(pot_out_valid),
        .pot_out_data(pot_out_data),
        .pot_out_exp(pot_out_exp),
        .cfg_req(1'b0),
        .cfg_we(1'b0),
        .cfg_addr(12'd0),
        .cfg_wdata(32'd0),
        .cfg_ack(cfg_ack),
        .cfg_rdata(cfg_rdata),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    always #5 clk = ~clk;

    initial begin
        // Read the chain lengths
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
                $display("scan: FAIL, no length given for chain %0d", chain);
                $finish;
            end
            length[chain] = value;
            if (length[chain] > longest)
                longest = length[chain];
        end
        $display("scan: chains of %0d to %0d flops", length[CHAINS-1], longest);

        // Draw a pattern for every chain
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            for (cycle = 0; cycle < longest + EXTRA; cycle = cycle + 1)
                pattern[chain][cycle] = $random(seed);

        // Shift, and compare each output with its input one chain length earlier
        for (cycle = 0; cycle < longest + EXTRA; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                scan_in[chain] = pattern[chain][cycle];
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain] && cycle < length[chain] + EXTRA) begin
                    checks = checks + 1;
                    // Every scan flop passes its inverted output on, so a chain of
                    // odd length inverts the pattern
                    if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ length[chain][0])) begin
                        failures = failures + 1;
                        if (failures <= 10)
                            $display("scan: chain %0d cycle %0d out %b, expected %b", chain, cycle, scan_out[chain],
                                     pattern[chain][cycle - length[chain]] ^ length[chain][0]);
                    end
                end
            end
            @(posedge clk);
        end

        if (failures == 0 && checks == CHAINS * EXTRA)
            $display("scan: PASS, %0d bits shifted through all %0d chains", checks, CHAINS);
        else
            $display("scan: FAIL, %0d of %0d bits wrong", failures, checks);
        $finish;
    end

endmodule
