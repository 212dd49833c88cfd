// Trace agreement against the difference's top bits, and the sorting of eight bits against their count

`timescale 1ns / 1ps

module agree_tb;

    reg  [11:0] a;
    reg  [11:0] b;
    reg  [11:0] difference;
    reg         expected;
    integer     first;
    integer     second;
    integer     failures;
    integer     ones;

    common_phase dut (
        .clk                (1'b0),
        .rst_n              (1'b0),
        .trace_phase        (192'd0),
        .trace_flag         (16'hffff),
        .trace_acquiring    (16'd0),
        .cfg_enable         (8'd0),
        .cfg_flag_threshold (11'd0),
        .angle              (),
        .resolved           ()
    );

    task check;
        begin
            difference = a - b;
            expected = (difference[11:9] == 3'b000) | (difference[11:9] == 3'b111);
            if (dut.agree_pair(a, b) !== expected) begin
                failures = failures + 1;
                if (failures <= 5)
                    $display("agreement: %0d and %0d gave %b, expected %b", a, b, dut.agree_pair(a, b), expected);
            end
        end
    endtask

    // every first angle against the angles around the edges of the window and 200 random ones
    initial begin
        failures = 0;
        for (first = 0; first < 4096; first = first + 1) begin
            a = first;
            for (second = -514; second <= 514; second = second + 1) begin
                if (second < -509 || second > 509 || (second > -3 && second < 3)) begin
                    b = first - second;
                    check;
                end
            end
            for (second = 0; second < 200; second = second + 1) begin
                b = $random;
                check;
            end
            if (first % 1024 == 1023)
                $display("agreement: %0d of 4096 first angles, %0d failures", first + 1, failures);
        end
        for (first = 0; first < 256; first = first + 1) begin
            ones = 0;
            for (second = 0; second < 8; second = second + 1)
                ones = ones + ((first >> second) & 1);
            if (dut.sort8(first) !== (8'hff >> (8 - ones)) & 8'hff) begin
                failures = failures + 1;
                $display("sorting: %b gave %b for %0d ones", first[7:0], dut.sort8(first), ones);
            end
        end
        $display("sorting: 256 words of eight bits, %0d failures in all", failures);
        if (failures == 0)
            $display("AGREEMENT PASS");
        else
            $display("AGREEMENT FAIL: %0d failures", failures);
        $finish;
    end

endmodule
