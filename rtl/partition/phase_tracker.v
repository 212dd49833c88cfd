// Phase tracker, one polarization

module phase_tracker (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [11:0] cap_phase,
  input  wire        cap_valid,
  input  wire [7:0]  cap_ts,
  input  wire [7:0]  read_ts,
  input  wire [11:0] common_phase,
  input  wire        common_valid,
  input  wire        commit_valid,
  input  wire [1:0]  commit_quadrant,
  input  wire        cfg_enable,
  input  wire [1:0]  cfg_window,
  input  wire [2:0]  cfg_share,
  input  wire [3:0]  cfg_offset_rate,
  input  wire [3:0]  cfg_acquire_rate,
  input  wire [11:0] cfg_acquire_length,
  input  wire [10:0] cfg_flag_threshold,
  input  wire        entries_free,
  output reg  [11:0] trace_phase,
  output reg         trace_flag,
  output reg         trace_acquiring,
  output reg         proposal_valid,
  output reg  [1:0]  proposal_quadrant,
  output wire        commit_apply,
  output wire [1:0]  commit_rotation,
  output wire [7:0]  commit_start,
  output wire        commit_late
);

  // tracking state
  reg  [1:0]  committed;
  reg  [19:0] offset;
  reg  [11:0] acquire_left;
  reg         acquiring;
  wire        outstanding;

  wire        propose;
  wire [1:0]  propose_quadrant;

  // remove committed quadrants and learned offset
  wire [11:0] correction = {committed, 10'd0} + offset[19:8];
  wire [11:0] trace_next = cap_phase - correction;

  wire [10:0] flag_limit = (cfg_flag_threshold > 11'd512) ? 11'd512 : cfg_flag_threshold;

  // form the trace
  always @(posedge clk) begin
    trace_phase <= trace_next;
    trace_acquiring <= acquiring;
    if (!rst_n) begin
      trace_flag <= 1'b1;
    end else begin
      trace_flag <= ~cap_valid | ~cfg_enable | outstanding;
    end
  end

  // Eighteen stages line each sample up with its common phase, which arrives in the capture register
  // seventeen cycles after the trace register. The trace register doubles as the first stage of the flag.
  reg  [215:0] line_phase;
  reg  [17:0]  line_valid;
  reg  [16:0]  line_flag;

  always @(posedge clk) begin
    line_phase <= {line_phase[203:0], cap_phase};
    line_flag <= {line_flag[15:0], trace_flag};
    if (!rst_n) begin
      line_valid <= 18'd0;
    end else begin
      line_valid <= {line_valid[16:0], cap_valid};
    end
  end

  wire [11:0] aligned_phase = line_phase[215:204];
  wire        aligned_valid = line_valid[17];
  wire        aligned_flag = line_flag[16];

  // capture spine inputs
  reg  [11:0] common_q;
  reg         common_valid_q;
  reg         commit_valid_q;
  reg  [1:0]  commit_quadrant_q;

  always @(posedge clk) begin
    common_q <= common_phase;
    commit_quadrant_q <= commit_quadrant;
    if (!rst_n) begin
      common_valid_q <= 1'b0;
      commit_valid_q <= 1'b0;
    end else begin
      common_valid_q <= common_valid;
      commit_valid_q <= commit_valid;
    end
  end

  // apply a commit only to an outstanding proposal
  wire        apply = commit_valid_q & outstanding & cfg_enable;
  wire [1:0]  offset_turn = propose_quadrant - commit_quadrant_q;

  assign commit_apply = apply & (commit_quadrant_q != 2'd0);
  assign commit_rotation = commit_quadrant_q;

  // Form the residual. A sample without a valid common phase is taken against the held one, but only by the
  // acquisition, so that offsets whose vectors cancel in the mean are still learned.
  reg  [11:0] residual;
  reg         residual_valid;
  reg         residual_held;
  reg         residual_flag;

  wire        sample_valid = aligned_valid & cfg_enable & ~apply;

  always @(posedge clk) begin
    residual <= aligned_phase - correction - common_q;
    residual_flag <= aligned_flag;
    if (!rst_n) begin
      residual_valid <= 1'b0;
      residual_held <= 1'b0;
    end else begin
      residual_valid <= sample_valid & common_valid_q;
      residual_held <= sample_valid & ~common_valid_q;
    end
  end

  // The timestamp advances every cycle, bubbles included, so the sample in the residual register has the
  // capture timestamp of nineteen cycles ago and the delay line does not carry it.
  wire [7:0]  residual_ts = cap_ts - 8'd19;

  // quadrant of the residual
  wire [1:0]  residual_quadrant = residual[11:10] + {1'b0, residual[9]};

  // scale the loop step
  wire signed [19:0] acquire_error = {residual, 8'd0};
  wire signed [19:0] track_error = {{2{residual[9]}}, residual[9:0], 8'd0};
  wire signed [19:0] acquire_step = acquire_error >>> cfg_acquire_rate;
  wire signed [19:0] track_step = track_error >>> cfg_offset_rate;
  wire [19:0]        loop_step = acquiring ? acquire_step : track_step;
  wire [11:0]        residual_magnitude = residual[11] ? (12'd0 - residual) : residual;
  wire               residual_near = residual_magnitude <= {1'b0, flag_limit};

  // While tracking, only a sample within the flag limit of its common phase moves the offset, so that a slipped
  // or wild sample is not learned.
  wire               loop_update = (residual_valid | (residual_held & acquiring)) & ~residual_flag & ~outstanding
                                   & (acquiring | residual_near);

  // The step is registered before the add because residual, shift and add do not fit in one cycle. A step
  // in flight is dropped when the partition is disabled, as the offset itself is.
  reg  [19:0] offset_step;
  reg         step_valid;
  reg         step_acquire;

  always @(posedge clk) begin
    if (!rst_n || !cfg_enable || !loop_update) begin
      offset_step <= 20'd0;
      step_valid <= 1'b0;
      step_acquire <= 1'b0;
    end else begin
      offset_step <= loop_step;
      step_valid <= 1'b1;
      step_acquire <= acquiring;
    end
  end

  // Update the learned offset. It is held while the partition is disabled, like the committed quadrants, because
  // the table keeps turning the words by the slips already committed.
  wire offset_clk;

  clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (step_valid | apply | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  // No step is formed while a proposal is outstanding, and the last one lands before any commit returns,
  // so a commit and a step share the adder.
  wire [19:0] offset_addend = apply ? {offset_turn, 18'd0} : offset_step;
  wire [19:0] offset_sum = offset + offset_addend;

  always @(posedge offset_clk) begin
    if (!rst_n) begin
      offset <= 20'd0;
    end else if (cfg_enable) begin
      offset <= offset_sum;
    end
  end

  // Count down the acquisition with the add. A step formed in the cycle before acquisition ends still
  // carries the acquisition rate but no longer counts.
  always @(posedge clk) begin
    if (!rst_n || !cfg_enable) begin
      acquire_left <= cfg_acquire_length;
      acquiring <= cfg_acquire_length != 12'd0;
    end else if (step_acquire && acquiring) begin
      acquire_left <= acquire_left - 12'd1;
      if (acquire_left == 12'd1) begin
        acquiring <= 1'b0;
      end
    end
  end

  // update committed quadrants
  always @(posedge clk) begin
    if (!rst_n) begin
      committed <= 2'd0;
    end else if (apply) begin
      committed <= committed + commit_quadrant_q;
    end
  end

  // register the proposal outputs
  wire [1:0] level;

  always @(posedge clk) begin
    if (!rst_n || !cfg_enable) begin
      proposal_valid <= 1'b0;
      proposal_quadrant <= 2'd0;
    end else begin
      proposal_valid <= propose;
      proposal_quadrant <= level;
    end
  end

  // window, counts, proposal and start
  slip_window u_slip_window (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_enable       (cfg_enable),
    .cfg_window       (cfg_window),
    .cfg_share        (cfg_share),
    .read_ts          (read_ts),
    .sample_valid     (residual_valid),
    .sample_quadrant  (residual_quadrant),
    .sample_ts        (residual_ts),
    .acquiring        (acquiring),
    .clear            (apply),
    .entries_free     (entries_free),
    .level            (level),
    .propose          (propose),
    .outstanding      (outstanding),
    .propose_quadrant (propose_quadrant),
    .start_ts         (commit_start),
    .start_expired    (commit_late)
  );

endmodule
