// Slip vote and commit answers

module slip_vote (
    input  wire [15:0] proposal_valid,
    input  wire [31:0] proposal_quadrant,
    output wire [15:0] commit_valid,
    output wire [31:0] commit_quadrant
);

    function majority;
        input [7:0] bits;
        integer i;
        reg [3:0] count;
        begin
            count = 4'd0;
            for (i = 0; i < 8; i = i + 1) begin
                count = count + {3'b000, bits[i]};
            end
            majority = count >= 4'd5;
        end
    endfunction

    genvar p;
    genvar k;
    generate
        for (p = 0; p < 2; p = p + 1) begin : polarization

            // gather each level bit across the partitions
            wire [7:0] low_bits;
            wire [7:0] high_bits;

            for (k = 0; k < 8; k = k + 1) begin : gather
                assign low_bits[k] = proposal_quadrant[4*k+2*p];
                assign high_bits[k] = proposal_quadrant[4*k+2*p+1];
            end

            wire [1:0] vote = {majority(high_bits), majority(low_bits)};

            // answer every proposal with its distance from the vote
            for (k = 0; k < 8; k = k + 1) begin : answer
                wire       valid = proposal_valid[2*k+p];
                wire [1:0] level = proposal_quadrant[4*k+2*p+1:4*k+2*p];

                assign commit_valid[2*k+p] = valid;
                assign commit_quadrant[4*k+2*p+1:4*k+2*p] = valid ? level - vote : 2'd0;
            end

        end
    endgenerate

endmodule
