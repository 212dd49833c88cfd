// Deviation tree against a plain sum

`timescale 1ns / 1ps

module deviation_tree_tb;

    reg  [95:0] terms;
    wire [29:0] rows;
    wire [14:0] sum;
    reg  [14:0] expected;
    integer     vector;
    integer     k;
    integer     failures;

    deviation_tree dut_tree (
        .terms (terms),
        .rows  (rows)
    );

    deviation_add dut_add (
        .rows (rows),
        .sum  (sum)
    );

    // random terms, and every term at its most negative and most positive value
    initial begin
        failures = 0;
        for (vector = 0; vector < 200000; vector = vector + 1) begin
            case (vector % 4)
            0: terms = {$random, $random, $random};
            1: terms = {8{12'h800}};
            2: terms = {8{12'h7ff}};
            default: terms = {$random, $random, $random} & {8{12'hf00}};
            endcase
            expected = 15'd0;
            for (k = 0; k < 8; k = k + 1)
                expected = expected + {{3{terms[12*k+11]}}, terms[12*k+:12]};
            #1;
            if (sum !== expected) begin
                failures = failures + 1;
                if (failures <= 5)
                    $display("deviation tree: terms %h gave %h, expected %h", terms, sum, expected);
            end
            if (vector % 50000 == 49999)
                $display("deviation tree: %0d vectors, %0d failures", vector + 1, failures);
        end
        if (failures == 0)
            $display("DEVIATION TREE PASS");
        else
            $display("DEVIATION TREE FAIL: %0d of %0d vectors", failures, vector);
        $finish;
    end

endmodule
