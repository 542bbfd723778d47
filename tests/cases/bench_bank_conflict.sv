// Forced bank conflict

module bench_bank_conflict;

    pme_tb bench ();

    // Force a read and a write onto bank 1 of channel 0 for one cycle, well after the first reset
    initial begin
        wait (bench.cycle == 5000);
        @(negedge bench.clk);
        $display("bench_bank_conflict: forcing a read and a write onto bank 1 of channel 0");
        force bench.dut.u_channel_0.read_hit = 4'b0010;
        force bench.dut.u_channel_0.write_hit = 4'b0010;
        @(negedge bench.clk);
        release bench.dut.u_channel_0.read_hit;
        release bench.dut.u_channel_0.write_hit;
    end

endmodule
