// Vectoring CORDIC arctangent

module cordic_atan (
    input  wire               clk,
    input  wire               rst_n,
    input  wire signed [10:0] x_in,
    input  wire signed [10:0] y_in,
    output wire        [11:0] angle,
    output wire               resolved
);

    // micro-rotation angles, 4096 per turn
    function [11:0] arctangent;
        input integer iteration;
        begin
            case (iteration)
            0: arctangent = 12'd512;
            1: arctangent = 12'd302;
            2: arctangent = 12'd160;
            3: arctangent = 12'd81;
            4: arctangent = 12'd41;
            5: arctangent = 12'd20;
            6: arctangent = 12'd10;
            7: arctangent = 12'd5;
            8: arctangent = 12'd3;
            9: arctangent = 12'd1;
            10: arctangent = 12'd1;
            default: arctangent = 12'd0;
            endcase
        end
    endfunction

    // fold the left half plane onto the right
    wire signed [17:0] x_scaled = {{3{x_in[10]}}, x_in, 4'b0000};
    wire signed [17:0] y_scaled = {{3{y_in[10]}}, y_in, 4'b0000};
    wire               left = x_in[10];

    // The last y is not read, and synthesis removes its register.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [18*12-1:0] y_chain;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [18*12-1:0] x_chain;
    wire [12*12-1:0] z_chain;

    assign x_chain[17:0] = left ? -x_scaled : x_scaled;
    assign y_chain[17:0] = left ? -y_scaled : y_scaled;
    assign z_chain[11:0] = left ? 12'd2048 : 12'd0;

    // One iteration per stage, and the last two in the last stage, where the shifts leave a few bits to add. The
    // stage saved makes room for the trace selection ahead of the lookup.
    genvar s;
    generate
        for (s = 0; s < 11; s = s + 1) begin : stage

            localparam [11:0] ANGLE = arctangent(s);

            wire signed [17:0] x_start = x_chain[18*s+17:18*s];
            wire signed [17:0] y_start = y_chain[18*s+17:18*s];
            wire        [11:0] z_start = z_chain[12*s+11:12*s];

            reg signed [17:0] x_next;
            reg signed [17:0] y_next;
            reg        [11:0] z_next;
            reg signed [17:0] x_last;
            reg signed [17:0] y_last;
            reg        [11:0] z_last;

            always @* begin
                if (~y_start[17]) begin
                    x_next = x_start + (y_start >>> s);
                    y_next = y_start - (x_start >>> s);
                    z_next = z_start + ANGLE;
                end else begin
                    x_next = x_start - (y_start >>> s);
                    y_next = y_start + (x_start >>> s);
                    z_next = z_start - ANGLE;
                end
                x_last = x_next;
                y_last = y_next;
                z_last = z_next;
                if (s == 10) begin
                    if (~y_next[17]) begin
                        x_last = x_next + (y_next >>> 11);
                        y_last = y_next - (x_next >>> 11);
                        z_last = z_next + arctangent(11);
                    end else begin
                        x_last = x_next - (y_next >>> 11);
                        y_last = y_next + (x_next >>> 11);
                        z_last = z_next - arctangent(11);
                    end
                end
            end

            reg signed [17:0] x_q;
            reg signed [17:0] y_q;
            reg        [11:0] z_q;

            always @(posedge clk) begin
                if (~rst_n) begin
                    x_q <= 18'sd0;
                    y_q <= 18'sd0;
                    z_q <= 12'd0;
                end else begin
                    x_q <= x_last;
                    y_q <= y_last;
                    z_q <= z_last;
                end
            end

            assign x_chain[18*s+35:18*s+18] = x_q;
            assign y_chain[18*s+35:18*s+18] = y_q;
            assign z_chain[12*s+23:12*s+12] = z_q;

        end
    endgenerate

    // too short a resultant gives no angle
    wire signed [17:0] x_final = x_chain[18*11+17:18*11];

    assign angle = z_chain[12*11+11:12*11];
    assign resolved = x_final >= 18'sd1024;

endmodule
