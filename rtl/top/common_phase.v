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

    // number of ones in eight bits, as a balanced tree
    function [3:0] count8;
        input [7:0] bits;
        reg   [1:0] pair0;
        reg   [1:0] pair1;
        reg   [1:0] pair2;
        reg   [1:0] pair3;
        reg   [2:0] half0;
        reg   [2:0] half1;
        begin
            pair0 = {1'b0, bits[0]} + {1'b0, bits[1]};
            pair1 = {1'b0, bits[2]} + {1'b0, bits[3]};
            pair2 = {1'b0, bits[4]} + {1'b0, bits[5]};
            pair3 = {1'b0, bits[6]} + {1'b0, bits[7]};
            half0 = {1'b0, pair0} + {1'b0, pair1};
            half1 = {1'b0, pair2} + {1'b0, pair3};
            count8 = {1'b0, half0} + {1'b0, half1};
        end
    endfunction

    // Sort eight bits, ones first, by Batcher's odd-even merge network: bit m - 1 of the result says that m or more
    // bits are set. Its six levels of AND and OR are shorter than a count and a comparison.
    function [7:0] sort8;
        input [7:0] bits;
        reg   [7:0] s;
        begin
            s = bits;
            s = {s[7] & s[6], s[7] | s[6], s[5] & s[4], s[5] | s[4], s[3] & s[2], s[3] | s[2], s[1] & s[0], s[1] | s[0]};
            s = {s[7] & s[5], s[6] & s[4], s[7] | s[5], s[6] | s[4], s[3] & s[1], s[2] & s[0], s[3] | s[1], s[2] | s[0]};
            s = {s[7], s[6] & s[5], s[6] | s[5], s[4], s[3], s[2] & s[1], s[2] | s[1], s[0]};
            s = {s[7] & s[3], s[6] & s[2], s[5] & s[1], s[4] & s[0], s[7] | s[3], s[6] | s[2], s[5] | s[1], s[4] | s[0]};
            s = {s[7], s[6], s[5] & s[3], s[4] & s[2], s[5] | s[3], s[4] | s[2], s[1], s[0]};
            s = {s[7], s[6] & s[5], s[6] | s[5], s[4] & s[3], s[4] | s[3], s[2] & s[1], s[2] | s[1], s[0]};
            sort8 = s;
        end
    endfunction

    // Whether two angles lie within half a quadrant: (a - b) mod 4096 has its top three bits at 000 or 111. Those
    // bits are the difference of the top three bits less the borrow of the low nine, so the borrow is formed as a
    // comparison tree, not through a subtraction.
    function less9;
        input [8:0] a;
        input [8:0] b;
        reg   [8:0] less;
        reg   [8:0] equal;
        reg   [4:0] less_2;
        reg   [4:0] equal_2;
        reg   [2:0] less_4;
        reg   [2:0] equal_4;
        reg   [1:0] less_8;
        begin
            less = ~a & b;
            equal = ~(a ^ b);
            less_2 = {less[8], less[7] | (equal[7] & less[6]), less[5] | (equal[5] & less[4]),
                      less[3] | (equal[3] & less[2]), less[1] | (equal[1] & less[0])};
            equal_2 = {equal[8], equal[7] & equal[6], equal[5] & equal[4], equal[3] & equal[2], equal[1] & equal[0]};
            less_4 = {less_2[4], less_2[3] | (equal_2[3] & less_2[2]), less_2[1] | (equal_2[1] & less_2[0])};
            equal_4 = {equal_2[4], equal_2[3] & equal_2[2], equal_2[1] & equal_2[0]};
            less_8 = {less_4[2], less_4[1] | (equal_4[1] & less_4[0])};
            less9 = less_8[1] | (equal_4[2] & less_8[0]);
        end
    endfunction

    function agree_pair;
        input [11:0] a;
        input [11:0] b;
        reg         borrow;
        reg   [2:0] top;
        begin
            borrow = less9(a[8:0], b[8:0]);
            top = a[11:9] - b[11:9];
            agree_pair = (top == 3'd0) | (borrow ? (top == 3'd1) : (top == 3'd7));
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

    genvar p;
    genvar k;
    genvar j;
    generate
        for (p = 0; p < 2; p = p + 1) begin : polarization

            wire [63:0] cos_all;
            wire [63:0] sin_all;

            // prediction of the common phase and its rotation, 7 fraction bits
            reg  [11:0] predicted;
            reg  [18:0] rotation;
            reg  [11:0] predicted_used;
            wire [11:0] rate = rotation[18:7];

            // Count the usable traces from the flags and register the counts with them: three or more, and the
            // agreeing traces that make more than half. More than half of the enabled partitions is registered too.
            wire [7:0]  flags = {trace_flag[14+p], trace_flag[12+p], trace_flag[10+p], trace_flag[8+p],
                                 trace_flag[6+p], trace_flag[4+p], trace_flag[2+p], trace_flag[p]};
            // Each need is one-hot: bit m - 1 for m agreeing traces.
            wire [3:0]  usable_count = count8(~flags);
            wire [3:0]  enabled_count = count8(cfg_enable);
            reg         usable_three_q;
            reg  [7:0]  usable_need_q;
            reg  [7:0]  steady_need_q;

            always @(posedge clk) begin
                if (~rst_n) begin
                    usable_three_q <= 1'b0;
                    usable_need_q <= 8'd1;
                    steady_need_q <= 8'd1;
                end else begin
                    usable_three_q <= usable_count >= 4'd3;
                    usable_need_q <= 8'd1 << usable_count[3:1];
                    steady_need_q <= 8'd1 << enabled_count[3:1];
                end
            end

            // Two traces agree when they lie within half a quadrant of each other: the lower-numbered trace less the
            // other is in -512 to 511. The matrix is symmetric, with ones on its diagonal.
            wire [63:0] agree_q;

            for (k = 0; k < 8; k = k + 1) begin : row
                for (j = 0; j < 8; j = j + 1) begin : column
                    if (j == k) begin : diagonal
                        assign agree_q[8*k+j] = 1'b1;
                    end else if (k < j) begin : pair
                        reg         agree_pair_q;

                        always @(posedge clk) begin
                            agree_pair_q <= agree_pair(trace_phase[24*k+12*p+11:24*k+12*p],
                                                       trace_phase[24*j+12*p+11:24*j+12*p]);
                        end

                        assign agree_q[8*k+j] = agree_pair_q;
                    end else begin : mirror
                        assign agree_q[8*k+j] = agree_q[8*j+k];
                    end
                end
            end

            // The steady set formed from the word before, and the usable traces of this word. A majority of the
            // steady traces is more than half of the enabled partitions, usable in this word or not, so that traces
            // that slip while steady ones are in bubbles do not outvote them.
            wire [7:0]  steady_state;
            wire [7:0]  usable;
            wire [7:0]  steady_now = steady_state & usable;

            wire [7:0]  near;
            wire [7:0]  steady_majority;
            wire [7:0]  usable_majority;
            wire [7:0]  near_steady_majority;
            wire [7:0]  near_usable_majority;
            wire [95:0] deviation_all;
            wire [7:0]  followed_set;
            wire        some_followed;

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
                reg         steady_state_q;

                always @(posedge clk) begin
                    trace_q <= trace;
                    deviation_q <= deviation;
                    if (~rst_n) begin
                        usable_q <= 1'b0;
                        acquiring_q <= 1'b0;
                        in_window_q <= 1'b0;
                    end else begin
                        usable_q <= ~flag;
                        acquiring_q <= acquiring;
                        in_window_q <= ~flag & in_window;
                    end
                end

                // sort the traces that agree with this one, itself included, to compare them with the needs
                wire [7:0]  steady_agree = sort8(agree_q[8*k+7:8*k] & steady_now);
                wire [7:0]  usable_agree = sort8(agree_q[8*k+7:8*k] & usable);

                assign usable[k] = usable_q;
                assign near[k] = steady_now[k] & in_window_q;
                assign steady_majority[k] = steady_now[k] & |(steady_agree & steady_need_q);
                assign usable_majority[k] = usable_q & |(usable_agree & usable_need_q);
                assign near_steady_majority[k] = steady_majority[k] & in_window_q;
                assign near_usable_majority[k] = usable_majority[k] & in_window_q;
                assign deviation_all[12*k+11:12*k] = deviation_q;

                // A usable trace is steady from here on when it agrees with a followed trace. An acquiring trace is
                // always steady, and the others keep their state while no trace is followed.
                wire        followed = followed_set[k];
                wire        joins = |(followed_set & agree_q[8*k+7:8*k]);

                always @(posedge clk) begin
                    if (~rst_n | ~|cfg_enable) begin
                        steady_state_q <= 1'b1;
                    end else if (acquiring_q) begin
                        steady_state_q <= 1'b1;
                    end else if (usable_q & some_followed) begin
                        steady_state_q <= joins;
                    end
                end

                assign steady_state[k] = steady_state_q;

                // An acquiring trace has not learned its offset yet, so it is averaged but not compared.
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

            // Follow the majority of the steady traces, only those near the prediction when enough of them are near.
            // Enough is two, or one while fewer than three traces are usable. Without a majority, follow the steady
            // traces near the prediction when enough are near, and else the majority of every usable trace in the
            // same way as the steady one. Without any of these, follow no trace.
            wire [1:0]  near_some = some8(near);
            wire [1:0]  near_steady_majority_some = some8(near_steady_majority);
            wire [1:0]  near_usable_majority_some = some8(near_usable_majority);
            wire        steady_majority_any = |steady_majority;
            wire        usable_majority_any = |usable_majority;
            wire        near_enough = near_some[1] | (near_some[0] & ~usable_three_q);
            wire        near_steady_majority_enough = near_steady_majority_some[1]
                                                    | (near_steady_majority_some[0] & ~usable_three_q);
            wire        near_usable_majority_enough = near_usable_majority_some[1]
                                                    | (near_usable_majority_some[0] & ~usable_three_q);

            wire        follow_near_steady_majority = steady_majority_any & near_steady_majority_enough;
            wire        follow_steady_majority = steady_majority_any & ~near_steady_majority_enough;
            wire        follow_near = ~steady_majority_any & near_enough;
            wire        follow_usable = ~steady_majority_any & ~near_enough & usable_majority_any;
            wire        follow_near_usable_majority = follow_usable & near_usable_majority_enough;
            wire        follow_usable_majority = follow_usable & ~near_usable_majority_enough;
            assign some_followed = steady_majority_any | near_enough | usable_majority_any;

            assign followed_set = ({8{follow_near_steady_majority}} & near_steady_majority)
                                     | ({8{follow_steady_majority}} & steady_majority)
                                     | ({8{follow_near}} & near)
                                     | ({8{follow_near_usable_majority}} & near_usable_majority)
                                     | ({8{follow_usable_majority}} & usable_majority);

            // Add the followed deviations in the cycle after the choice: reduce them to two rows and add those.
            wire [95:0] followed_terms;
            reg  [95:0] followed_terms_q;
            wire [29:0] rows;
            wire [14:0] rows_sum;
            reg  [14:0] deviation_sum;
            reg  [11:0] predicted_held;
            reg  [11:0] predicted_later;

            for (k = 0; k < 8; k = k + 1) begin : term
                assign followed_terms[12*k+11:12*k] = followed_set[k] ? deviation_all[12*k+11:12*k] : 12'd0;
            end

            deviation_tree u_tree (
                .terms (followed_terms_q),
                .rows  (rows)
            );

            deviation_add u_add (
                .rows (rows),
                .sum  (rows_sum)
            );

            // Correct the prediction by an eighth of the sum and advance it four words at the rotation, which moves
            // by a sixteenth of that correction. The prediction starts again from 0 while every partition is
            // disabled, as after a reset.
            wire [11:0] advance = deviation_sum[14:3] + {rate[9:0], 2'b0};
            wire [11:0] limit = {1'b0, flag_limit};

            always @(posedge clk) begin
                if (~rst_n | ~|cfg_enable) begin
                    followed_terms_q <= 96'd0;
                    deviation_sum <= 15'd0;
                    predicted_used <= 12'd0;
                    predicted_held <= 12'd0;
                    predicted_later <= 12'd0;
                    predicted <= 12'd0;
                    window <= limit;
                    window_low <= 12'd0 - limit - 12'd1;
                    rotation <= 19'd0;
                end else begin
                    followed_terms_q <= followed_terms;
                    deviation_sum <= rows_sum;
                    predicted_used <= predicted;
                    predicted_held <= predicted_used;
                    predicted_later <= predicted_held;
                    predicted <= predicted_later + advance;
                    window <= limit - predicted_later - advance;
                    window_low <= 12'd0 - limit - 12'd1 - predicted_later - advance;
                    rotation <= rotation + {{4{deviation_sum[14]}}, deviation_sum};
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

// Sum of eight deviations as two rows

module deviation_tree (
    input  wire [95:0] terms,
    output wire [29:0] rows
);

    // reduce eight terms to two by carry-save adders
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
    assign rows = compress(level3[14:0], level3[29:15], level2_b[29:15]);

endmodule

// Sum of two rows

module deviation_add (
    input  wire [29:0] rows,
    output wire [14:0] sum
);

    // Add the two rows with a Kogge-Stone carry tree, written out because synthesis made this adder a ripple chain
    wire [14:0] left = rows[14:0];
    wire [14:0] right = rows[29:15];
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
