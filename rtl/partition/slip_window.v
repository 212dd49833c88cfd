// Slip window and start search

module slip_window (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       scan_en,
  input  wire       cfg_enable,
  input  wire [1:0] cfg_window,
  input  wire [2:0] cfg_share,
  input  wire [7:0] read_ts,
  input  wire       sample_valid,
  input  wire [1:0] sample_quadrant,
  input  wire [7:0] sample_ts,
  input  wire       acquiring,
  input  wire       clear,
  input  wire       entries_free,
  output reg  [1:0] level,
  output reg        propose,
  output reg        outstanding,
  output reg  [1:0] propose_quadrant,
  output reg  [7:0] start_ts,
  output reg        start_expired
);

  genvar k;

  // window size and proposal threshold
  wire [6:0] window_size = 7'd8 << cfg_window;
  wire [6:0] share_count = {4'd0, cfg_share} << cfg_window;
  wire [6:0] threshold = (cfg_share == 3'd0) ? window_size : share_count;

  // shift control
  wire flush = ~cfg_enable | acquiring | clear;
  wire shift = sample_valid & ~flush;

  // window entries, newest at position 0
  reg  [127:0] entry_quadrant;
  reg  [511:0] entry_ts;
  reg  [63:0]  entry_expired;
  reg  [6:0]   fill;
  reg          entered;
  wire         window_clk;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (shift | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // The start search begins as a sample enters. Pairs and groups of four of the shifted window are scored
  // against the entering quadrant here, and each group keeps which of its entries is its candidate, so the
  // timestamp and expired bit are fetched one cycle later.
  wire [63:0] agrees_next;

  assign agrees_next[0] = 1'b1;

  generate
    for (k = 1; k < 64; k = k + 1) begin : agreement
      assign agrees_next[k] = entry_quadrant[2*k - 2 +: 2] == sample_quadrant;
    end
  endgenerate

  // Each node of the search covers a run of entries and holds their sum (total), the best running sum
  // counted from its newest entry (best), best minus total (gap), and which entry is the oldest to reach the
  // best sum. An older node wins when its best reaches the newer node's gap, so the comparison runs beside
  // the additions. The end nodes of each level leave some fields unread, and synthesis removes that logic.
  /* verilator lint_off UNUSEDSIGNAL */

  // score pairs of entries
  wire [95:0] pair_total;
  wire [95:0] pair_best;
  wire [31:0] pair_gap;
  wire [31:0] pair_pick;

  generate
    for (k = 0; k < 32; k = k + 1) begin : pair
      wire newer_agrees = agrees_next[2*k];
      wire older_agrees = agrees_next[2*k + 1];

      assign pair_total[3*k +: 3] = (newer_agrees && older_agrees) ? 3'd2 :
                                    (!newer_agrees && !older_agrees) ? 3'b110 : 3'd0;
      assign pair_best[3*k +: 3] = older_agrees ? (newer_agrees ? 3'd2 : 3'd0) :
                                   (newer_agrees ? 3'd1 : 3'b111);
      assign pair_gap[k] = ~older_agrees;
      assign pair_pick[k] = older_agrees;
    end
  endgenerate

  // merge pairs into groups of four
  wire [63:0] quad_total;
  wire [63:0] quad_best;
  wire [31:0] quad_gap;
  wire [31:0] quad_pick;

  generate
    for (k = 0; k < 16; k = k + 1) begin : quad
      wire signed [3:0] newer_total = {pair_total[6*k + 2], pair_total[6*k +: 3]};
      wire signed [3:0] newer_best = {pair_best[6*k + 2], pair_best[6*k +: 3]};
      wire signed [3:0] newer_gap = {3'd0, pair_gap[2*k]};
      wire signed [3:0] older_total = {pair_total[6*k + 5], pair_total[6*k + 3 +: 3]};
      wire signed [3:0] older_best = {pair_best[6*k + 5], pair_best[6*k + 3 +: 3]};
      wire signed [3:0] older_gap = {3'd0, pair_gap[2*k + 1]};
      wire              take_older = older_best >= newer_gap;
      wire signed [3:0] reach = newer_total + older_best;
      wire signed [3:0] shortfall = newer_gap - older_total;

      assign quad_total[4*k +: 4] = newer_total + older_total;
      assign quad_best[4*k +: 4] = take_older ? reach : newer_best;
      assign quad_gap[2*k +: 2] = take_older ? older_gap[1:0] : shortfall[1:0];
      assign quad_pick[2*k +: 2] = take_older ? {1'b1, pair_pick[2*k + 1]} : {1'b0, pair_pick[2*k]};
    end
  endgenerate

  /* verilator lint_on UNUSEDSIGNAL */

  // shift the window
  reg [63:0] window_quad_total;
  reg [63:0] window_quad_best;
  reg [31:0] window_quad_gap;
  reg [31:0] window_quad_pick;

  always @(posedge window_clk) begin
    entry_quadrant <= {entry_quadrant[125:0], sample_quadrant};
    entry_ts <= {entry_ts[503:0], sample_ts};
    window_quad_total <= quad_total;
    window_quad_best <= quad_best;
    window_quad_gap <= quad_gap;
    window_quad_pick <= quad_pick;
  end

  // mark entries whose word is in the read register
  wire [63:0] aged;

  generate
    for (k = 0; k < 64; k = k + 1) begin : age
      assign aged[k] = entry_expired[k] | (entry_ts[8*k +: 8] == read_ts);
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_expired <= 64'd0;
    end else if (shift) begin
      entry_expired <= {aged[62:0], 1'b0};
    end else begin
      entry_expired <= aged;
    end
  end

  // fill level
  wire full = fill >= window_size;

  always @(posedge clk) begin
    if (!rst_n) begin
      fill <= 7'd0;
      entered <= 1'b0;
    end else begin
      entered <= shift;
      if (flush) begin
        fill <= 7'd0;
      end else if (shift && fill != 7'd64) begin
        fill <= fill + 7'd1;
      end
    end
  end

  // pick the entry that leaves the counted range
  reg [1:0] leaving_quadrant;

  always @(*) begin
    case (cfg_window)
      2'd0: leaving_quadrant = entry_quadrant[15:14];
      2'd1: leaving_quadrant = entry_quadrant[31:30];
      2'd2: leaving_quadrant = entry_quadrant[63:62];
      default: leaving_quadrant = entry_quadrant[127:126];
    endcase
  end

  // update quadrant counts
  reg [27:0] count;

  generate
    for (k = 0; k < 4; k = k + 1) begin : counter
      wire gain = shift & (sample_quadrant == k);
      wire loss = shift & full & (leaving_quadrant == k);

      always @(posedge clk) begin
        if (!rst_n || flush) begin
          count[7*k +: 7] <= 7'd0;
        end else if (gain && !loss) begin
          count[7*k +: 7] <= count[7*k +: 7] + 7'd1;
        end else if (loss && !gain) begin
          count[7*k +: 7] <= count[7*k +: 7] - 7'd1;
        end
      end
    end
  endgenerate

  wire [6:0] count0 = count[6:0];
  wire [6:0] count1 = count[13:7];
  wire [6:0] count2 = count[20:14];
  wire [6:0] count3 = count[27:21];

  // find the largest count, ties to the lower quadrant
  wire       pick1 = count1 > count0;
  wire       pick3 = count3 > count2;
  wire [6:0] low_best = pick1 ? count1 : count0;
  wire [6:0] high_best = pick3 ? count3 : count2;
  wire [1:0] majority = (high_best > low_best) ? {1'b1, pick3} : {1'b0, pick1};

  always @(posedge clk) begin
    if (!rst_n) begin
      level <= 2'd0;
    end else begin
      level <= majority;
    end
  end

  // decide on the window after a sample entered
  wire [1:0] newest_quadrant = entry_quadrant[1:0];
  reg  [6:0] newest_count;

  always @(*) begin
    case (newest_quadrant)
      2'd0: newest_count = count0;
      2'd1: newest_count = count1;
      2'd2: newest_count = count2;
      default: newest_count = count3;
    endcase
  end

  wire proposal_ready = entered & cfg_enable & ~acquiring & ~outstanding & entries_free & full &
                        (newest_quadrant != 2'd0) & (newest_count >= threshold);

  always @(posedge clk) begin
    if (!rst_n) begin
      propose <= 1'b0;
      propose_quadrant <= 2'd0;
    end else begin
      propose <= proposal_ready;
      if (proposal_ready) begin
        propose_quadrant <= newest_quadrant;
      end
    end
  end

  // wait for the answer to a proposal
  always @(posedge clk) begin
    if (!rst_n || !cfg_enable || clear) begin
      outstanding <= 1'b0;
    end else if (proposal_ready) begin
      outstanding <= 1'b1;
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */

  // fetch the candidate of each group of four
  wire [143:0] quad_data;

  generate
    for (k = 0; k < 16; k = k + 1) begin : fetch
      reg [8:0] candidate;

      always @(*) begin
        case (window_quad_pick[2*k +: 2])
          2'd0: candidate = {entry_ts[32*k +: 8], aged[4*k]};
          2'd1: candidate = {entry_ts[32*k + 8 +: 8], aged[4*k + 1]};
          2'd2: candidate = {entry_ts[32*k + 16 +: 8], aged[4*k + 2]};
          default: candidate = {entry_ts[32*k + 24 +: 8], aged[4*k + 3]};
        endcase
      end

      assign quad_data[9*k +: 9] = candidate;
    end
  endgenerate

  // merge into groups of eight
  wire [39:0] octet_total;
  wire [39:0] octet_best;
  wire [23:0] octet_gap;
  wire [71:0] octet_data;

  generate
    for (k = 0; k < 8; k = k + 1) begin : octet
      wire signed [4:0] newer_total = {window_quad_total[8*k + 3], window_quad_total[8*k +: 4]};
      wire signed [4:0] newer_best = {window_quad_best[8*k + 3], window_quad_best[8*k +: 4]};
      wire signed [4:0] newer_gap = {3'd0, window_quad_gap[4*k +: 2]};
      wire signed [4:0] older_total = {window_quad_total[8*k + 7], window_quad_total[8*k + 4 +: 4]};
      wire signed [4:0] older_best = {window_quad_best[8*k + 7], window_quad_best[8*k + 4 +: 4]};
      wire signed [4:0] older_gap = {3'd0, window_quad_gap[4*k + 2 +: 2]};
      wire              take_older = older_best >= newer_gap;
      wire signed [4:0] reach = newer_total + older_best;
      wire signed [4:0] shortfall = newer_gap - older_total;

      assign octet_total[5*k +: 5] = newer_total + older_total;
      assign octet_best[5*k +: 5] = take_older ? reach : newer_best;
      assign octet_gap[3*k +: 3] = take_older ? older_gap[2:0] : shortfall[2:0];
      assign octet_data[9*k +: 9] = take_older ? quad_data[18*k + 9 +: 9] : quad_data[18*k +: 9];
    end
  endgenerate

  // merge into groups of sixteen
  wire [23:0] sixteen_total;
  wire [23:0] sixteen_best;
  wire [15:0] sixteen_gap;
  wire [3:0]  sixteen_pick;

  generate
    for (k = 0; k < 4; k = k + 1) begin : sixteen
      wire signed [5:0] newer_total = {octet_total[10*k + 4], octet_total[10*k +: 5]};
      wire signed [5:0] newer_best = {octet_best[10*k + 4], octet_best[10*k +: 5]};
      wire signed [5:0] newer_gap = {3'd0, octet_gap[6*k +: 3]};
      wire signed [5:0] older_total = {octet_total[10*k + 9], octet_total[10*k + 5 +: 5]};
      wire signed [5:0] older_best = {octet_best[10*k + 9], octet_best[10*k + 5 +: 5]};
      wire signed [5:0] older_gap = {3'd0, octet_gap[6*k + 3 +: 3]};
      wire              take_older = older_best >= newer_gap;
      wire signed [5:0] reach = newer_total + older_best;
      wire signed [5:0] shortfall = newer_gap - older_total;

      assign sixteen_total[6*k +: 6] = newer_total + older_total;
      assign sixteen_best[6*k +: 6] = take_older ? reach : newer_best;
      assign sixteen_gap[4*k +: 4] = take_older ? older_gap[3:0] : shortfall[3:0];
      assign sixteen_pick[k] = take_older;
    end
  endgenerate

  /* verilator lint_on UNUSEDSIGNAL */

  // Hold the groups of sixteen for the next cycle. Their candidates are picked from the groups of eight in
  // that cycle, which keeps the wide select off the end of this one.
  reg  [23:0] held_sixteen_total;
  reg  [23:0] held_sixteen_best;
  reg  [15:0] held_sixteen_gap;
  reg  [3:0]  held_sixteen_pick;
  reg  [71:0] held_octet_data;
  wire        sixteen_clk;

  clock_gate u_sixteen_gate (
    .clk         (clk),
    .enable      (proposal_ready | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sixteen_clk)
  );

  always @(posedge sixteen_clk) begin
    held_sixteen_total <= sixteen_total;
    held_sixteen_best <= sixteen_best;
    held_sixteen_gap <= sixteen_gap;
    held_sixteen_pick <= sixteen_pick;
    held_octet_data <= octet_data;
  end

  /* verilator lint_off UNUSEDSIGNAL */

  // pick the candidates of the groups of sixteen
  wire [35:0] sixteen_data;

  generate
    for (k = 0; k < 4; k = k + 1) begin : sixteen_fetch
      assign sixteen_data[9*k +: 9] = held_sixteen_pick[k] ? held_octet_data[18*k + 9 +: 9] : held_octet_data[18*k +: 9];
    end
  endgenerate

  // merge into halves of the full window
  wire [13:0] half_total;
  wire [13:0] half_best;
  wire [9:0]  half_gap;
  wire [17:0] half_data;

  generate
    for (k = 0; k < 2; k = k + 1) begin : half
      wire signed [6:0] newer_total = {held_sixteen_total[12*k + 5], held_sixteen_total[12*k +: 6]};
      wire signed [6:0] newer_best = {held_sixteen_best[12*k + 5], held_sixteen_best[12*k +: 6]};
      wire signed [6:0] newer_gap = {3'd0, held_sixteen_gap[8*k +: 4]};
      wire signed [6:0] older_total = {held_sixteen_total[12*k + 11], held_sixteen_total[12*k + 6 +: 6]};
      wire signed [6:0] older_best = {held_sixteen_best[12*k + 11], held_sixteen_best[12*k + 6 +: 6]};
      wire signed [6:0] older_gap = {3'd0, held_sixteen_gap[8*k + 4 +: 4]};
      wire              take_older = older_best >= newer_gap;
      wire signed [6:0] reach = newer_total + older_best;
      wire signed [6:0] shortfall = newer_gap - older_total;

      assign half_total[7*k +: 7] = newer_total + older_total;
      assign half_best[7*k +: 7] = take_older ? reach : newer_best;
      assign half_gap[5*k +: 5] = take_older ? older_gap[4:0] : shortfall[4:0];
      assign half_data[9*k +: 9] = take_older ? sixteen_data[18*k + 9 +: 9] : sixteen_data[18*k +: 9];
    end
  endgenerate

  /* verilator lint_on UNUSEDSIGNAL */

  // merge the halves and select by window size
  wire signed [7:0] root_newer_gap = {3'd0, half_gap[4:0]};
  wire signed [7:0] root_older_best = {half_best[13], half_best[13:7]};
  wire [8:0]        full_data = (root_older_best >= root_newer_gap) ? half_data[17:9] : half_data[8:0];
  reg  [8:0]        found_data;

  always @(*) begin
    case (cfg_window)
      2'd0: found_data = held_octet_data[8:0];
      2'd1: found_data = sixteen_data[8:0];
      2'd2: found_data = half_data[8:0];
      default: found_data = full_data;
    endcase
  end

  // hold the found start for the next cycle
  reg  [7:0] found_ts;
  reg        found_expired;
  reg        searched;
  wire       found_clk;

  clock_gate u_found_gate (
    .clk         (clk),
    .enable      (propose | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (found_clk)
  );

  always @(posedge found_clk) begin
    found_ts <= found_data[8:1];
    found_expired <= found_data[0];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      searched <= 1'b0;
    end else begin
      searched <= propose;
    end
  end

  // The found expired bit covers the read timestamps up to the cycle in which the proposal was decided. The
  // two read timestamps after it are compared with the registered start, which keeps the compare out of the
  // search.
  reg  [7:0] last_read_ts;

  always @(posedge clk) begin
    last_read_ts <= read_ts;
  end

  wire found_aged = found_expired | (found_ts == last_read_ts) | (found_ts == read_ts);

  // store the start and keep aging it
  always @(posedge clk) begin
    if (!rst_n) begin
      start_ts <= 8'd0;
      start_expired <= 1'b0;
    end else if (searched) begin
      start_ts <= found_ts;
      start_expired <= found_aged;
    end else begin
      start_expired <= start_expired | (start_ts == read_ts);
    end
  end

endmodule
