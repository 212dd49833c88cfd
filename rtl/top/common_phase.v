// Common phase of the unflagged traces

module common_phase (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [191:0] trace_phase,
    input  wire [15:0]  trace_flag,
    input  wire [15:0]  trace_acquiring,
    input  wire [7:0]   cfg_enable,
    input  wire [10:0]  cfg_flag_threshold,
    output wire [23:0]  angle,
    output wire [1:0]   resolved
);

    // Quarter-wave cosine at the centre of each 16-LSB step, 127 full scale
    function signed [7:0] cosine;
        input [5:0] step;
        begin
            case (step)
            6'd0: cosine = 8'sd127;
            6'd1: cosine = 8'sd127;
            6'd2: cosine = 8'sd127;
            6'd3: cosine = 8'sd127;
            6'd4: cosine = 8'sd126;
            6'd5: cosine = 8'sd126;
            6'd6: cosine = 8'sd125;
            6'd7: cosine = 8'sd125;
            6'd8: cosine = 8'sd124;
            6'd9: cosine = 8'sd124;
            6'd10: cosine = 8'sd123;
            6'd11: cosine = 8'sd122;
            6'd12: cosine = 8'sd121;
            6'd13: cosine = 8'sd120;
            6'd14: cosine = 8'sd119;
            6'd15: cosine = 8'sd118;
            6'd16: cosine = 8'sd117;
            6'd17: cosine = 8'sd115;
            6'd18: cosine = 8'sd114;
            6'd19: cosine = 8'sd113;
            6'd20: cosine = 8'sd111;
            6'd21: cosine = 8'sd110;
            6'd22: cosine = 8'sd108;
            6'd23: cosine = 8'sd106;
            6'd24: cosine = 8'sd105;
            6'd25: cosine = 8'sd103;
            6'd26: cosine = 8'sd101;
            6'd27: cosine = 8'sd99;
            6'd28: cosine = 8'sd97;
            6'd29: cosine = 8'sd95;
            6'd30: cosine = 8'sd93;
            6'd31: cosine = 8'sd91;
            6'd32: cosine = 8'sd89;
            6'd33: cosine = 8'sd86;
            6'd34: cosine = 8'sd84;
            6'd35: cosine = 8'sd82;
            6'd36: cosine = 8'sd79;
            6'd37: cosine = 8'sd77;
            6'd38: cosine = 8'sd74;
            6'd39: cosine = 8'sd72;
            6'd40: cosine = 8'sd69;
            6'd41: cosine = 8'sd67;
            6'd42: cosine = 8'sd64;
            6'd43: cosine = 8'sd61;
            6'd44: cosine = 8'sd58;
            6'd45: cosine = 8'sd56;
            6'd46: cosine = 8'sd53;
            6'd47: cosine = 8'sd50;
            6'd48: cosine = 8'sd47;
            6'd49: cosine = 8'sd44;
            6'd50: cosine = 8'sd41;
            6'd51: cosine = 8'sd38;
            6'd52: cosine = 8'sd35;
            6'd53: cosine = 8'sd32;
            6'd54: cosine = 8'sd29;
            6'd55: cosine = 8'sd26;
            6'd56: cosine = 8'sd23;
            6'd57: cosine = 8'sd20;
            6'd58: cosine = 8'sd17;
            6'd59: cosine = 8'sd14;
            6'd60: cosine = 8'sd11;
            6'd61: cosine = 8'sd8;
            6'd62: cosine = 8'sd5;
            6'd63: cosine = 8'sd2;
            default: cosine = 8'sd0;
            endcase
        end
    endfunction

    // number of ones in eight bits
    function [3:0] count8;
        input [7:0] bits;
        integer b;
        begin
            count8 = 4'd0;
            for (b = 0; b < 8; b = b + 1)
                count8 = count8 + {3'd0, bits[b]};
        end
    endfunction

    // whether at least one ({.., 1}) and at least two ({1, ..}) of eight bits are set, as a balanced tree
    function [1:0] some2;
        input [1:0] a;
        input [1:0] b;
        begin
            some2 = {a[1] | b[1] | (a[0] & b[0]), a[0] | b[0]};
        end
    endfunction

    function [1:0] some8;
        input [7:0] bits;
        begin
            some8 = some2(some2({bits[0] & bits[1], bits[0] | bits[1]}, {bits[2] & bits[3], bits[2] | bits[3]}),
                          some2({bits[4] & bits[5], bits[4] | bits[5]}, {bits[6] & bits[7], bits[6] | bits[7]}));
        end
    endfunction

    wire [10:0] flag_limit = (cfg_flag_threshold > 11'd512) ? 11'd512 : cfg_flag_threshold;

    // half a quadrant: a trace that moves by more than this from one word to the next, beside the rotation, moves by
    // a slip
    localparam [11:0] JUMP_LIMIT = 12'd512;

    genvar p;
    genvar k;
    generate
        for (p = 0; p < 2; p = p + 1) begin : polarization

            wire [63:0] cos_all;
            wire [63:0] sin_all;

            // prediction of the common phase and its rotation, 7 fraction bits
            reg  [11:0] predicted;
            reg  [18:0] rotation;
            reg  [11:0] predicted_used;
            wire [11:0] rate = rotation[18:7];

            // The rate reaches the traces' move counts a cycle later, through registers of its own, so that its
            // wires to the sixteen counts along the spine have a cycle to themselves: rate_negated = -rate and
            // rate_window = 512 - rate, both modulo 4096.
            reg  [11:0] rate_negated;
            reg  [11:0] rate_window;

            wire [7:0]  near;
            wire [7:0]  steady;
            wire [7:0]  usable;
            wire [1:0]  near_some = some8(near);
            wire [1:0]  steady_some = some8(steady);

            // three or more usable traces, counted from the flags and registered with them
            wire [7:0]  flags = {trace_flag[14+p], trace_flag[12+p], trace_flag[10+p], trace_flag[8+p],
                                 trace_flag[6+p], trace_flag[4+p], trace_flag[2+p], trace_flag[p]};
            reg         usable_three_q;

            always @(posedge clk) begin
                if (~rst_n) begin
                    usable_three_q <= 1'b0;
                end else begin
                    usable_three_q <= count8(~flags) >= 4'd3;
                end
            end

            // none near, or a single one while three or more are usable; the same of the steady traces
            wire        lost = ~near_some[0] | (~near_some[1] & usable_three_q);
            wire        lost_steady = ~steady_some[0] | (~steady_some[1] & usable_three_q);
            wire [95:0] deviation_all;

            // comparison window of the prediction, (limit - P) and (-limit - 1 - P) mod 4096
            reg  [11:0] window;
            reg  [11:0] window_low;
            wire        below = window_low > window;

            for (k = 0; k < 8; k = k + 1) begin : partition

                wire [11:0] trace = trace_phase[24*k+12*p+11:24*k+12*p];
                wire        flag = trace_flag[2*k+p];

                // Compare the trace with the prediction. With x = (t - P + limit) mod 4096, |t - P| <= limit is
                // x <= 2 limit, because the limit is at most 512. The carries of t + window and t + window_low, with
                // window_low = window - 2 limit - 1, decide it without forming x: below says that window_low wrapped.
                wire [11:0] deviation = trace - predicted;
                wire [12:0] window_sum = {1'b0, trace} + {1'b0, window};
                wire [12:0] window_low_sum = {1'b0, trace} + {1'b0, window_low};
                wire        wrapped = window_sum[12];
                wire        in_window = (wrapped & below) | ((wrapped ^ below) & ~window_low_sum[12]);

                wire        acquiring = trace_acquiring[2*k+p];

                reg  [11:0] trace_q;
                reg  [11:0] deviation_q;
                reg         usable_q;
                reg         acquiring_q;
                reg         in_window_q;
                reg         steady_q;
                reg  [1:0]  quadrant_q;
                reg  [11:0] jump_window;
                reg         jump_known;

                // Count the quadrants by which the trace has moved from its last usable word advanced at the rate:
                // with x = (t - t_last - rate + 512) mod 4096, x[11:10] is the quadrant of the move, 0 for a move
                // of less than half a quadrant. jump_window = (512 - t_last - rate) mod 4096 advances by the rate in
                // every word, with the rate of the cycle before. The count starts again from 0 (restart) when every
                // usable trace was followed in the word before, or when this trace was then near the prediction while
                // steady traces were near it. An acquiring trace, and the first usable word since a reset (jump_known
                // 0), are not counted.
                wire        restart;
                wire [11:0] jump_sum = trace + jump_window;
                wire [1:0]  quadrant_base = restart ? 2'd0 : quadrant_q;
                wire [1:0]  quadrant_moved = quadrant_base + (jump_sum[11:10] & {2{jump_known}});

                always @(posedge clk) begin
                    trace_q <= trace;
                    deviation_q <= deviation;
                    if (~rst_n) begin
                        usable_q <= 1'b0;
                        acquiring_q <= 1'b0;
                        in_window_q <= 1'b0;
                        steady_q <= 1'b0;
                    end else begin
                        usable_q <= ~flag;
                        acquiring_q <= acquiring;
                        in_window_q <= ~flag & in_window;
                        steady_q <= ~flag & (acquiring | (quadrant_moved == 2'd0));
                    end
                end

                always @(posedge clk) begin
                    if (~rst_n | ~|cfg_enable) begin
                        quadrant_q <= 2'd0;
                        jump_window <= JUMP_LIMIT;
                        jump_known <= 1'b0;
                    end else begin
                        quadrant_q <= flag ? quadrant_base : (acquiring ? 2'd0 : quadrant_moved);
                        jump_window <= flag ? jump_window + rate_negated : rate_window - trace;
                        jump_known <= jump_known | ~flag;
                    end
                end

                assign near[k] = in_window_q & steady_q;
                assign steady[k] = steady_q;
                assign usable[k] = usable_q;
                assign deviation_all[12*k+11:12*k] = deviation_q;
                assign restart = usable_q & (lost_steady | (~lost & in_window_q));

                // Follow the steady traces near the prediction. When none is near, or a single one while three or
                // more are usable, follow every steady trace, and when none is steady, or a single one while three or
                // more are usable, every usable trace: the prediction then comes back to the traces after a common
                // slip or a change of the rotation, and a slipped trace that such a change brings near the prediction
                // is not followed. An acquiring trace has not learned its offset yet, so it is averaged but not
                // compared.
                wire        followed = near[k] | (lost & (lost_steady ? usable_q : steady_q));
                wire        kept = followed | (acquiring_q & usable_q);

                wire [7:0]  phase = trace_q[11:4];
                wire signed [7:0] cos_step = cosine(phase[5:0]);
                wire signed [7:0] sin_step = cosine(~phase[5:0]);
                reg  signed [7:0] cos_q;
                reg  signed [7:0] sin_q;

                // rotate by the quadrant, zero a trace that is not kept
                always @(posedge clk) begin
                    if (~rst_n | ~kept) begin
                        cos_q <= 8'sd0;
                        sin_q <= 8'sd0;
                    end else begin
                        case (phase[7:6])
                        2'd0: begin
                            cos_q <= cos_step;
                            sin_q <= sin_step;
                        end
                        2'd1: begin
                            cos_q <= -sin_step;
                            sin_q <= cos_step;
                        end
                        2'd2: begin
                            cos_q <= -cos_step;
                            sin_q <= -sin_step;
                        end
                        default: begin
                            cos_q <= sin_step;
                            sin_q <= -cos_step;
                        end
                        endcase
                    end
                end

                assign cos_all[8*k+7:8*k] = cos_q;
                assign sin_all[8*k+7:8*k] = sin_q;

            end

            // Add the followed deviations, those of the near traces, of the steady traces or of every usable trace.
            // The three sums are formed as balanced trees, and the one to follow is chosen after them.
            wire [95:0] near_terms;
            wire [95:0] steady_terms;
            wire [95:0] usable_terms;

            for (k = 0; k < 8; k = k + 1) begin : term
                assign near_terms[12*k+11:12*k] = near[k] ? deviation_all[12*k+11:12*k] : 12'd0;
                assign steady_terms[12*k+11:12*k] = steady[k] ? deviation_all[12*k+11:12*k] : 12'd0;
                assign usable_terms[12*k+11:12*k] = usable[k] ? deviation_all[12*k+11:12*k] : 12'd0;
            end

            wire [14:0] near_sum;
            wire [14:0] steady_sum;
            wire [14:0] usable_sum;
            reg  [14:0] deviation_sum;
            reg  [11:0] predicted_later;

            deviation_tree u_near_tree (
                .terms (near_terms),
                .sum   (near_sum)
            );

            deviation_tree u_steady_tree (
                .terms (steady_terms),
                .sum   (steady_sum)
            );

            deviation_tree u_usable_tree (
                .terms (usable_terms),
                .sum   (usable_sum)
            );

            // Correct the prediction by an eighth of the sum and advance it three words at the rotation, which moves
            // by a sixteenth of that correction. The prediction starts again from 0 while every partition is
            // disabled, as after a reset.
            wire [11:0] advance = deviation_sum[14:3] + {rate[10:0], 1'b0} + rate;
            wire [11:0] limit = {1'b0, flag_limit};

            always @(posedge clk) begin
                if (~rst_n | ~|cfg_enable) begin
                    deviation_sum <= 15'd0;
                    predicted_used <= 12'd0;
                    predicted_later <= 12'd0;
                    predicted <= 12'd0;
                    window <= limit;
                    window_low <= 12'd0 - limit - 12'd1;
                    rotation <= 19'd0;
                    rate_negated <= 12'd0;
                    rate_window <= JUMP_LIMIT;
                end else begin
                    deviation_sum <= ({15{~lost}} & near_sum) | ({15{lost & ~lost_steady}} & steady_sum)
                                   | ({15{lost & lost_steady}} & usable_sum);
                    predicted_used <= predicted;
                    predicted_later <= predicted_used;
                    predicted <= predicted_later + advance;
                    window <= limit - predicted_later - advance;
                    window_low <= 12'd0 - limit - 12'd1 - predicted_later - advance;
                    rotation <= rotation + {{4{deviation_sum[14]}}, deviation_sum};
                    rate_negated <= 12'd0 - rate;
                    rate_window <= JUMP_LIMIT - rate;
                end
            end

            // add the eight vectors
            reg signed [10:0] cos_total;
            reg signed [10:0] sin_total;
            reg signed [10:0] cos_sum;
            reg signed [10:0] sin_sum;
            integer i;

            always @* begin
                cos_total = 11'sd0;
                sin_total = 11'sd0;
                for (i = 0; i < 8; i = i + 1) begin
                    cos_total = cos_total + {{3{cos_all[8*i+7]}}, cos_all[8*i+:8]};
                    sin_total = sin_total + {{3{sin_all[8*i+7]}}, sin_all[8*i+:8]};
                end
            end

            always @(posedge clk) begin
                if (~rst_n) begin
                    cos_sum <= 11'sd0;
                    sin_sum <= 11'sd0;
                end else begin
                    cos_sum <= cos_total;
                    sin_sum <= sin_total;
                end
            end

            // take the angle of the sum
            cordic_atan u_cordic (
                .clk      (clk),
                .rst_n    (rst_n),
                .x_in     (cos_sum),
                .y_in     (sin_sum),
                .angle    (angle[12*p+11:12*p]),
                .resolved (resolved[p])
            );

        end
    endgenerate

endmodule

// Sum of eight deviations

module deviation_tree (
    input  wire [95:0] terms,
    output wire [14:0] sum
);

    // Reduce the eight terms to two by carry-save adders, then add the two with a Kogge-Stone carry tree. Written
    // out, because synthesis made the sum's last adder a ripple chain, and the sum is on the top's slowest paths.
    function [29:0] compress;
        input [14:0] a;
        input [14:0] b;
        input [14:0] c;
        begin
            compress = {(a & b | a & c | b & c) << 1, a ^ b ^ c};
        end
    endfunction

    wire [14:0] term [0:7];
    wire [29:0] level1_a;
    wire [29:0] level1_b;
    wire [29:0] level2_a;
    wire [29:0] level2_b;
    wire [29:0] level3;
    wire [29:0] level4;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : terms_15
            assign term[k] = {{3{terms[12*k+11]}}, terms[12*k+11:12*k]};
        end
    endgenerate

    // eight terms to six, four, three and two
    assign level1_a = compress(term[0], term[1], term[2]);
    assign level1_b = compress(term[3], term[4], term[5]);
    assign level2_a = compress(level1_a[14:0], level1_a[29:15], level1_b[14:0]);
    assign level2_b = compress(level1_b[29:15], term[6], term[7]);
    assign level3 = compress(level2_a[14:0], level2_a[29:15], level2_b[14:0]);
    assign level4 = compress(level3[14:0], level3[29:15], level2_b[29:15]);

    // add the last two
    wire [14:0] left = level4[14:0];
    wire [14:0] right = level4[29:15];
    wire [14:0] propagate = left ^ right;
    wire [14:0] generate_0 = left & right;
    wire [14:0] propagate_0 = propagate;
    wire [14:0] generate_1 = generate_0 | (propagate_0 & {generate_0[13:0], 1'b0});
    wire [14:0] propagate_1 = propagate_0 & {propagate_0[13:0], 1'b0};
    wire [14:0] generate_2 = generate_1 | (propagate_1 & {generate_1[12:0], 2'b0});
    wire [14:0] propagate_2 = propagate_1 & {propagate_1[12:0], 2'b0};
    wire [14:0] generate_4 = generate_2 | (propagate_2 & {generate_2[10:0], 4'b0});
    wire [14:0] propagate_4 = propagate_2 & {propagate_2[10:0], 4'b0};
    wire [14:0] generate_8 = generate_4 | (propagate_4 & {generate_4[6:0], 8'b0});

    assign sum = propagate ^ {generate_8[13:0], 1'b0};

endmodule
