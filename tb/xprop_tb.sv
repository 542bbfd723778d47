// Four-state reset test

`timescale 1ns/1ps

module xprop_tb;

    localparam real CLK_PERIOD = 0.937;
    localparam real CFG_PERIOD = 4.0;
    localparam integer CHECK_CYCLES = 400;

    reg clk = 1'b0;
    reg cfg_clk = 1'b0;
    reg rst_n = 1'b0;
    reg cfg_rst_n = 1'b0;
    reg grid_in_valid = 1'b0;
    reg [127:0] grid_in_data = 128'd0;
    reg cfg_req = 1'b0;
    reg cfg_we = 1'b0;
    reg [11:0] cfg_addr = 12'd0;
    reg [31:0] cfg_wdata = 32'd0;
    reg scan_en = 1'b0;
    reg [8:0] scan_in = 9'd0;

    wire grid_in_grant;
    wire pot_out_valid;
    wire [127:0] pot_out_data;
    wire [5:0] pot_out_exp;
    wire cfg_ack;
    wire [31:0] cfg_rdata;
    wire [8:0] scan_out;

    integer failures = 0;
    integer checks = 0;
    integer cycle;
    integer acks = 0;

    gyeongju_pme dut (
        .clk(clk),
        .rst_n(rst_n),
        .cfg_clk(cfg_clk),
        .cfg_rst_n(cfg_rst_n),
        .grid_in_valid(grid_in_valid),
        .grid_in_data(grid_in_data),
        .grid_in_grant(grid_in_grant),
        .pot_out_valid(pot_out_valid),
        .pot_out_data(pot_out_data),
        .pot_out_exp(pot_out_exp),
        .cfg_req(cfg_req),
        .cfg_we(cfg_we),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_ack(cfg_ack),
        .cfg_rdata(cfg_rdata),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    always #(CLK_PERIOD / 2.0) clk = ~clk;
    always #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;

    // Check the control outputs of the core domain
    always @(posedge clk) begin
        if (rst_n === 1'b1 && cycle >= 0) begin
            checks = checks + 1;
            if (^{grid_in_grant, pot_out_valid, pot_out_exp} === 1'bx) begin
                failures = failures + 1;
                if (failures <= 10)
                    $display("xprop: cycle %0d grant=%b valid=%b exp=%b unknown", cycle, grid_in_grant, pot_out_valid, pot_out_exp);
            end
            if (pot_out_valid === 1'b0 && ^pot_out_data === 1'bx) begin
                failures = failures + 1;
                if (failures <= 10)
                    $display("xprop: cycle %0d pot_out_data unknown with valid low", cycle);
            end
        end
    end

    // Check the control outputs of the control domain
    always @(posedge cfg_clk) begin
        if (cfg_rst_n === 1'b1 && cycle >= 0) begin
            checks = checks + 1;
            if (^{cfg_ack, cfg_rdata} === 1'bx) begin
                failures = failures + 1;
                if (failures <= 10)
                    $display("xprop: cfg_ack=%b cfg_rdata=%h unknown", cfg_ack, cfg_rdata);
            end
            if (cfg_ack === 1'b1)
                acks = acks + 1;
        end
    end

    initial begin
        cycle = -1;

        // Hold both resets for their minimum lengths, unless asked not to
        if ($test$plusargs("no_reset")) begin
            $display("xprop: running with no reset, which must fail");
            rst_n = 1'b1;
            cfg_rst_n = 1'b1;
        end
        repeat (16) @(posedge clk);
        @(posedge cfg_clk);
        repeat (4) @(posedge cfg_clk);
        #0.1;
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        $display("xprop: resets released at %0t ps", $time);

        // Let the synchronizers settle, then watch every cycle
        repeat (4) @(posedge clk);
        cycle = 0;

        // Read STATUS through the control port
        @(posedge cfg_clk);
        cfg_addr <= 12'h801;
        cfg_we <= 1'b0;
        cfg_req <= 1'b1;
        wait (cfg_ack === 1'b1);
        @(posedge cfg_clk);
        cfg_req <= 1'b0;

        // Send one beat once the grant is up
        while (cycle < CHECK_CYCLES) begin
            @(posedge clk);
            cycle = cycle + 1;
            grid_in_valid <= (grid_in_grant === 1'b1) && (cycle < CHECK_CYCLES / 2);
        end

        if (acks != 1) begin
            failures = failures + 1;
            $display("xprop: %0d acknowledges for one request", acks);
        end
        if (grid_in_grant !== 1'b1) begin
            failures = failures + 1;
            $display("xprop: grant never rose");
        end
        if (failures == 0)
            $display("xprop: PASS, %0d checks of control outputs after reset, none unknown", checks);
        else
            $display("xprop: FAIL, %0d of %0d checks found an unknown control output", failures, checks);
        $finish;
    end

    initial begin
        #100000;
        $display("xprop: FAIL, watchdog");
        $finish;
    end

endmodule
