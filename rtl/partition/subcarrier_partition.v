// Subcarrier partition

module subcarrier_partition #(
  parameter TABLE_DEPTH = 8
) (
  input          clk,
  input          rst_n,
  input  [383:0] cr_symbols,
  input  [23:0]  cr_phase,
  input          cr_valid,
  output [383:0] dm_symbols,
  output reg     dm_valid,
  output [23:0]  trace_phase,
  output [1:0]   trace_flag,
  output [1:0]   trace_acquiring,
  input  [23:0]  common_phase,
  input  [1:0]   common_valid,
  output [1:0]   proposal_valid,
  output [3:0]   proposal_quadrant,
  input  [1:0]   commit_valid,
  input  [3:0]   commit_quadrant,
  input          cfg_enable,
  input  [1:0]   cfg_window,
  input  [2:0]   cfg_share,
  input  [3:0]   cfg_offset_rate,
  input  [3:0]   cfg_acquire_rate,
  input  [11:0]  cfg_acquire_length,
  input  [10:0]  cfg_flag_threshold,
  output [1:0]   event_late,
  input          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input          test_mode,
  input  [5:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [5:0]   scan_out
);

  reg          rst_n_q;
  reg  [7:0]   word_count;
  reg  [23:0]  capture_phase;
  reg          capture_valid;
  reg  [7:0]   capture_ts;
  wire [383:0] capture_symbols;
  reg          cfg_enable_q;
  reg  [1:0]   cfg_window_q;
  reg  [2:0]   cfg_share_q;
  reg  [3:0]   cfg_offset_rate_q;
  reg  [3:0]   cfg_acquire_rate_q;
  reg  [11:0]  cfg_acquire_length_q;
  reg  [10:0]  cfg_flag_threshold_q;
  wire [383:0] read_symbols;
  wire         read_valid;
  wire [7:0]   read_ts;
  wire [383:0] rotated_symbols;
  wire         rotated_valid;
  wire [1:0]   entries_free;
  wire [1:0]   commit_apply;
  wire [3:0]   commit_rotation;
  wire [15:0]  commit_start;
  wire [1:0]   commit_late;
  wire [3:0]   rotation;
  wire         capture_enable;
  wire         output_enable;
  wire [1:0]   capture_clk;
  wire [1:0]   output_clk;

  assign scan_out = 6'd0;

  // register the reset once more
  always @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // capture the configuration
  // These registers only retime static levels and carry no reset, so the partition
  // sees the configuration one cycle after the port also across a reset.
  always @(posedge clk) begin
    cfg_enable_q <= cfg_enable;
    cfg_window_q <= cfg_window;
    cfg_share_q <= cfg_share;
    cfg_offset_rate_q <= cfg_offset_rate;
    cfg_acquire_rate_q <= cfg_acquire_rate;
    cfg_acquire_length_q <= cfg_acquire_length;
    cfg_flag_threshold_q <= cfg_flag_threshold;
  end

  // count words and capture phase, valid and timestamp
  always @(posedge clk) begin
    if (!rst_n_q) begin
      word_count <= 8'd0;
      capture_phase <= 24'd0;
      capture_valid <= 1'b0;
      capture_ts <= 8'd0;
    end else begin
      word_count <= word_count + 8'd1;
      capture_phase <= cr_phase;
      capture_valid <= cr_valid;
      capture_ts <= word_count;
    end
  end

  // capture and output symbol registers, gated by the stage valid
  assign capture_enable = cr_valid | ~rst_n_q;
  assign output_enable = rotated_valid | ~rst_n_q;

  genvar half;
  generate
    for (half = 0; half < 2; half = half + 1) begin : gate
      reg [191:0] capture_half;
      reg [191:0] output_half;

      clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture_enable),
        .test_enable (scan_en),
        .gated_clk   (capture_clk[half])
      );

      clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_enable),
        .test_enable (scan_en),
        .gated_clk   (output_clk[half])
      );

      always @(posedge capture_clk[half]) begin
        if (!rst_n_q) begin
          capture_half <= 192'd0;
        end else begin
          capture_half <= cr_symbols[192*half +: 192];
        end
      end

      always @(posedge output_clk[half]) begin
        if (!rst_n_q) begin
          output_half <= 192'd0;
        end else begin
          output_half <= rotated_symbols[192*half +: 192];
        end
      end

      assign capture_symbols[192*half +: 192] = capture_half;
      assign dm_symbols[192*half +: 192] = output_half;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n_q) begin
      dm_valid <= 1'b0;
    end else begin
      dm_valid <= rotated_valid;
    end
  end

  // hold the words for 128 cycles
  symbol_buffer u_buffer (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .capture_symbols (capture_symbols),
    .capture_valid   (capture_valid),
    .capture_slot    (capture_ts[6:0]),
    .word_count      (word_count),
    .read_symbols    (read_symbols),
    .read_valid      (read_valid),
    .read_ts         (read_ts)
  );

  // track each polarization
  genvar p;
  generate
    for (p = 0; p < 2; p = p + 1) begin : polarization
      phase_tracker u_tracker (
        .clk                (clk),
        .rst_n              (rst_n_q),
        .scan_en            (scan_en),
        .cap_phase          (capture_phase[12*p +: 12]),
        .cap_valid          (capture_valid),
        .cap_ts             (capture_ts),
        .read_ts            (read_ts),
        .common_phase       (common_phase[12*p +: 12]),
        .common_valid       (common_valid[p]),
        .commit_valid       (commit_valid[p]),
        .commit_quadrant    (commit_quadrant[2*p +: 2]),
        .cfg_enable         (cfg_enable_q),
        .cfg_window         (cfg_window_q),
        .cfg_share          (cfg_share_q),
        .cfg_offset_rate    (cfg_offset_rate_q),
        .cfg_acquire_rate   (cfg_acquire_rate_q),
        .cfg_acquire_length (cfg_acquire_length_q),
        .cfg_flag_threshold (cfg_flag_threshold_q),
        .entries_free       (entries_free[p]),
        .trace_phase        (trace_phase[12*p +: 12]),
        .trace_flag         (trace_flag[p]),
        .trace_acquiring    (trace_acquiring[p]),
        .proposal_valid     (proposal_valid[p]),
        .proposal_quadrant  (proposal_quadrant[2*p +: 2]),
        .commit_apply       (commit_apply[p]),
        .commit_rotation    (commit_rotation[2*p +: 2]),
        .commit_start       (commit_start[8*p +: 8]),
        .commit_late        (commit_late[p])
      );

      correction_table #(
        .TABLE_DEPTH (TABLE_DEPTH)
      ) u_table (
        .clk             (clk),
        .rst_n           (rst_n_q),
        .read_ts         (read_ts),
        .commit_apply    (commit_apply[p]),
        .commit_rotation (commit_rotation[2*p +: 2]),
        .commit_start    (commit_start[8*p +: 8]),
        .commit_late     (commit_late[p]),
        .entries_free    (entries_free[p]),
        .event_late      (event_late[p]),
        .rotation        (rotation[2*p +: 2])
      );
    end
  endgenerate

  // turn the read word
  rotator u_rotator (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .read_symbols    (read_symbols),
    .read_valid      (read_valid),
    .rotation_x      (rotation[1:0]),
    .rotation_y      (rotation[3:2]),
    .rotated_symbols (rotated_symbols),
    .rotated_valid   (rotated_valid)
  );

endmodule
