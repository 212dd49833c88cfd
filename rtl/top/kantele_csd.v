// KANTELE-CSD top level

module kantele_csd (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,

    input  wire [383:0] cr0_symbols,
    input  wire [23:0]  cr0_phase,
    input  wire         cr0_valid,
    output wire [383:0] dm0_symbols,
    output wire         dm0_valid,

    input  wire [383:0] cr1_symbols,
    input  wire [23:0]  cr1_phase,
    input  wire         cr1_valid,
    output wire [383:0] dm1_symbols,
    output wire         dm1_valid,

    input  wire [383:0] cr2_symbols,
    input  wire [23:0]  cr2_phase,
    input  wire         cr2_valid,
    output wire [383:0] dm2_symbols,
    output wire         dm2_valid,

    input  wire [383:0] cr3_symbols,
    input  wire [23:0]  cr3_phase,
    input  wire         cr3_valid,
    output wire [383:0] dm3_symbols,
    output wire         dm3_valid,

    input  wire [383:0] cr4_symbols,
    input  wire [23:0]  cr4_phase,
    input  wire         cr4_valid,
    output wire [383:0] dm4_symbols,
    output wire         dm4_valid,

    input  wire [383:0] cr5_symbols,
    input  wire [23:0]  cr5_phase,
    input  wire         cr5_valid,
    output wire [383:0] dm5_symbols,
    output wire         dm5_valid,

    input  wire [383:0] cr6_symbols,
    input  wire [23:0]  cr6_phase,
    input  wire         cr6_valid,
    output wire [383:0] dm6_symbols,
    output wire         dm6_valid,

    input  wire [383:0] cr7_symbols,
    input  wire [23:0]  cr7_phase,
    input  wire         cr7_valid,
    output wire [383:0] dm7_symbols,
    output wire         dm7_valid,

    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,
    output wire         irq,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [51:0]  scan_in,
    output wire [51:0]  scan_out
);

    // clk reset: synchronizer and two distribution stages
    wire      reset_sync_n;
    reg [1:0] reset_pipe;
    reg       in_reset;

    reset_sync u_clk_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (reset_sync_n)
    );

    // The distribution stages have no reset of their own. They carry it.
    always @(posedge clk) begin
        reset_pipe <= {reset_pipe[0], reset_sync_n};
    end

    wire partition_rst_n = reset_pipe[1];
    wire top_rst_n = reset_pipe[1];

    // Hold in_reset one cycle past the last stage, which covers the
    // partition's own reset register.
    always @(posedge clk) begin
        in_reset <= ~(reset_sync_n & reset_pipe[0] & reset_pipe[1]);
    end

    // pclk reset
    wire preset_sync_n;

    reset_sync u_pclk_reset_sync (
        .clk        (pclk),
        .rst_n      (presetn),
        .test_mode  (test_mode),
        .rst_sync_n (preset_sync_n)
    );

    // partition outputs
    wire [191:0] trace_phase;
    wire [15:0]  trace_flag;
    wire [15:0]  trace_acquiring;
    wire [15:0]  proposal_valid;
    wire [31:0]  proposal_quadrant;
    wire [15:0]  event_late;

    // Spine capture registers. The trace flags reset to 1, as in the partitions, so that no common phase is
    // formed from the reset values.
    reg [191:0] trace_phase_q;
    reg [15:0]  trace_flag_q;
    reg [15:0]  trace_acquiring_q;
    reg [15:0]  proposal_valid_q;
    reg [31:0]  proposal_quadrant_q;
    reg [15:0]  event_late_q;

    always @(posedge clk) begin
        if (~top_rst_n) begin
            trace_phase_q <= 192'd0;
            trace_flag_q <= 16'hffff;
            trace_acquiring_q <= 16'd0;
            proposal_valid_q <= 16'd0;
            proposal_quadrant_q <= 32'd0;
            event_late_q <= 16'd0;
        end else begin
            trace_phase_q <= trace_phase;
            trace_flag_q <= trace_flag;
            trace_acquiring_q <= trace_acquiring;
            proposal_valid_q <= proposal_valid;
            proposal_quadrant_q <= proposal_quadrant;
            event_late_q <= event_late;
        end
    end

    // common phase
    wire [7:0]  cfg_enable;
    wire [10:0] cfg_flag_threshold;
    wire [23:0] angle;
    wire [1:0]  resolved;

    common_phase u_common_phase (
        .clk                (clk),
        .rst_n              (top_rst_n),
        .trace_phase        (trace_phase_q),
        .trace_flag         (trace_flag_q),
        .trace_acquiring    (trace_acquiring_q),
        .cfg_enable         (cfg_enable),
        .cfg_flag_threshold (cfg_flag_threshold),
        .angle              (angle),
        .resolved           (resolved)
    );

    // vote
    wire [15:0] commit_valid;
    wire [31:0] commit_quadrant;

    slip_vote u_slip_vote (
        .clk               (clk),
        .rst_n             (top_rst_n),
        .proposal_valid    (proposal_valid_q),
        .proposal_quadrant (proposal_quadrant_q),
        .commit_valid      (commit_valid),
        .commit_quadrant   (commit_quadrant)
    );

    // registers
    wire        csr_access;
    wire        csr_write;
    wire [11:0] csr_address;
    wire [31:0] csr_write_data;
    wire [31:0] csr_read_data;
    wire        irq_pending;
    wire [1:0]  cfg_window;
    wire [2:0]  cfg_share;
    wire [3:0]  cfg_offset_rate;
    wire [3:0]  cfg_acquire_rate;
    wire [11:0] cfg_acquire_length;

    reg  [23:0] common_phase_q;
    reg  [1:0]  common_valid_q;
    reg  [15:0] commit_valid_q;
    reg  [31:0] commit_quadrant_q;

    csr u_csr (
        .clk                (clk),
        .rst_n              (top_rst_n),
        .access             (csr_access),
        .write              (csr_write),
        .address            (csr_address),
        .write_data         (csr_write_data),
        .read_data          (csr_read_data),
        .commit_valid       (commit_valid_q),
        .commit_quadrant    (commit_quadrant_q),
        .event_late         (event_late_q),
        .cfg_enable         (cfg_enable),
        .cfg_window         (cfg_window),
        .cfg_share          (cfg_share),
        .cfg_offset_rate    (cfg_offset_rate),
        .cfg_acquire_rate   (cfg_acquire_rate),
        .cfg_acquire_length (cfg_acquire_length),
        .cfg_flag_threshold (cfg_flag_threshold),
        .irq_pending        (irq_pending)
    );

    // APB and thermal monitor
    wire       monitor_write;
    wire [1:0] monitor_write_data;
    wire       monitor_enable;
    wire       monitor_start;
    wire       monitor_ready;
    wire [9:0] monitor_temperature;
    wire       status_valid;
    wire [9:0] status_temperature;

    apb_bridge u_apb_bridge (
        .pclk                (pclk),
        .prst_n              (preset_sync_n),
        .apb_psel            (apb_psel),
        .apb_penable         (apb_penable),
        .apb_pwrite          (apb_pwrite),
        .apb_paddr           (apb_paddr),
        .apb_pwdata          (apb_pwdata),
        .apb_prdata          (apb_prdata),
        .apb_pready          (apb_pready),
        .apb_pslverr         (apb_pslverr),
        .irq                 (irq),
        .monitor_write       (monitor_write),
        .monitor_write_data  (monitor_write_data),
        .monitor_enable      (monitor_enable),
        .monitor_valid       (status_valid),
        .monitor_temperature (status_temperature),
        .clk                 (clk),
        .rst_n               (top_rst_n),
        .in_reset            (in_reset),
        .irq_pending         (irq_pending),
        .csr_access          (csr_access),
        .csr_write           (csr_write),
        .csr_address         (csr_address),
        .csr_write_data      (csr_write_data),
        .csr_read_data       (csr_read_data)
    );

    monitor_if u_monitor_if (
        .pclk               (pclk),
        .prst_n             (preset_sync_n),
        .control_write      (monitor_write),
        .control_data       (monitor_write_data),
        .enable             (monitor_enable),
        .start              (monitor_start),
        .ready              (monitor_ready),
        .temperature        (monitor_temperature),
        .status_valid       (status_valid),
        .status_temperature (status_temperature)
    );

    thermal_monitor u_thermal_monitor (
        .clk         (pclk),
        .enable      (monitor_enable),
        .start       (monitor_start),
        .temperature (monitor_temperature),
        .ready       (monitor_ready)
    );

    // spine registers towards the partitions
    reg [7:0]  cfg_enable_q;
    reg [1:0]  cfg_window_q;
    reg [2:0]  cfg_share_q;
    reg [3:0]  cfg_offset_rate_q;
    reg [3:0]  cfg_acquire_rate_q;
    reg [11:0] cfg_acquire_length_q;
    reg [10:0] cfg_flag_threshold_q;

    always @(posedge clk) begin
        if (~top_rst_n) begin
            common_phase_q <= 24'd0;
            common_valid_q <= 2'b00;
            commit_valid_q <= 16'd0;
            commit_quadrant_q <= 32'd0;
            cfg_enable_q <= 8'd0;
            cfg_window_q <= 2'd1;
            cfg_share_q <= 3'd6;
            cfg_offset_rate_q <= 4'd6;
            cfg_acquire_rate_q <= 4'd2;
            cfg_acquire_length_q <= 12'd256;
            cfg_flag_threshold_q <= 11'd512;
        end else begin
            common_valid_q <= resolved;
            if (resolved[0]) begin
                common_phase_q[11:0] <= angle[11:0];
            end
            if (resolved[1]) begin
                common_phase_q[23:12] <= angle[23:12];
            end
            commit_valid_q <= commit_valid;
            commit_quadrant_q <= commit_quadrant;
            cfg_enable_q <= cfg_enable;
            cfg_window_q <= cfg_window;
            cfg_share_q <= cfg_share;
            cfg_offset_rate_q <= cfg_offset_rate;
            cfg_acquire_rate_q <= cfg_acquire_rate;
            cfg_acquire_length_q <= cfg_acquire_length;
            cfg_flag_threshold_q <= cfg_flag_threshold;
        end
    end

    // partitions
    subcarrier_partition partition_0 (
        .clk                (clk),
        .rst_n              (partition_rst_n),
        .cr_symbols         (cr0_symbols),
        .cr_phase           (cr0_phase),
        .cr_valid           (cr0_valid),
        .dm_symbols         (dm0_symbols),
        .dm_valid           (dm0_valid),
        .trace_phase        (trace_phase[23:0]),
        .trace_flag         (trace_flag[1:0]),
        .trace_acquiring    (trace_acquiring[1:0]),
        .common_phase       (common_phase_q),
        .common_valid       (common_valid_q),
        .proposal_valid     (proposal_valid[1:0]),
        .proposal_quadrant  (proposal_quadrant[3:0]),
        .commit_valid       (commit_valid_q[1:0]),
        .commit_quadrant    (commit_quadrant_q[3:0]),
        .cfg_enable         (cfg_enable_q[0]),
        .cfg_window         (cfg_window_q),
        .cfg_share          (cfg_share_q),
        .cfg_offset_rate    (cfg_offset_rate_q),
        .cfg_acquire_rate   (cfg_acquire_rate_q),
        .cfg_acquire_length (cfg_acquire_length_q),
        .cfg_flag_threshold (cfg_flag_threshold_q),
        .event_late         (event_late[1:0]),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in[5:0]),
        .scan_out           (scan_out[5:0])
    );

    subcarrier_partition partition_1 (
        .clk                (clk),
        .rst_n              (partition_rst_n),
        .cr_symbols         (cr1_symbols),
        .cr_phase           (cr1_phase),
        .cr_valid           (cr1_valid),
        .dm_symbols         (dm1_symbols),
        .dm_valid           (dm1_valid),
        .trace_phase        (trace_phase[47:24]),
        .trace_flag         (trace_flag[3:2]),
        .trace_acquiring    (trace_acquiring[3:2]),
        .common_phase       (common_phase_q),
        .common_valid       (common_valid_q),
        .proposal_valid     (proposal_valid[3:2]),
        .proposal_quadrant  (proposal_quadrant[7:4]),
        .commit_valid       (commit_valid_q[3:2]),
        .commit_quadrant    (commit_quadrant_q[7:4]),
        .cfg_enable         (cfg_enable_q[1]),
        .cfg_window         (cfg_window_q),
        .cfg_share          (cfg_share_q),
        .cfg_offset_rate    (cfg_offset_rate_q),
        .cfg_acquire_rate   (cfg_acquire_rate_q),
        .cfg_acquire_length (cfg_acquire_length_q),
        .cfg_flag_threshold (cfg_flag_threshold_q),
        .event_late         (event_late[3:2]),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in[11:6]),
        .scan_out           (scan_out[11:6])
    );

    subcarrier_partition partition_2 (
        .clk                (clk),
        .rst_n              (partition_rst_n),
        .cr_symbols         (cr2_symbols),
        .cr_phase           (cr2_phase),
        .cr_valid           (cr2_valid),
        .dm_symbols         (dm2_symbols),
        .dm_valid           (dm2_valid),
        .trace_phase        (trace_phase[71:48]),
        .trace_flag         (trace_flag[5:4]),
        .trace_acquiring    (trace_acquiring[5:4]),
        .common_phase       (common_phase_q),
        .common_valid       (common_valid_q),
        .proposal_valid     (proposal_valid[5:4]),
        .proposal_quadrant  (proposal_quadrant[11:8]),
        .commit_valid       (commit_valid_q[5:4]),
        .commit_quadrant    (commit_quadrant_q[11:8]),
        .cfg_enable         (cfg_enable_q[2]),
        .cfg_window         (cfg_window_q),
        .cfg_share          (cfg_share_q),
        .cfg_offset_rate    (cfg_offset_rate_q),
        .cfg_acquire_rate   (cfg_acquire_rate_q),
        .cfg_acquire_length (cfg_acquire_length_q),
        .cfg_flag_threshold (cfg_flag_threshold_q),
        .event_late         (event_late[5:4]),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in[17:12]),
        .scan_out           (scan_out[17:12])
    );

    subcarrier_partition partition_3 (
        .clk                (clk),
        .rst_n              (partition_rst_n),
        .cr_symbols         (cr3_symbols),
        .cr_phase           (cr3_phase),
        .cr_valid           (cr3_valid),
        .dm_symbols         (dm3_symbols),
        .dm_valid           (dm3_valid),
        .trace_phase        (trace_phase[95:72]),
        .trace_flag         (trace_flag[7:6]),
        .trace_acquiring    (trace_acquiring[7:6]),
        .common_phase       (common_phase_q),
        .common_valid       (common_valid_q),
        .proposal_valid     (proposal_valid[7:6]),
        .proposal_quadrant  (proposal_quadrant[15:12]),
        .commit_valid       (commit_valid_q[7:6]),
        .commit_quadrant    (commit_quadrant_q[15:12]),
        .cfg_enable         (cfg_enable_q[3]),
        .cfg_window         (cfg_window_q),
        .cfg_share          (cfg_share_q),
        .cfg_offset_rate    (cfg_offset_rate_q),
        .cfg_acquire_rate   (cfg_acquire_rate_q),
        .cfg_acquire_length (cfg_acquire_length_q),
        .cfg_flag_threshold (cfg_flag_threshold_q),
        .event_late         (event_late[7:6]),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in[23:18]),
        .scan_out           (scan_out[23:18])
    );

    subcarrier_partition partition_4 (
        .clk                (clk),
        .rst_n              (partition_rst_n),
        .cr_symbols         (cr4_symbols),
        .cr_phase           (cr4_phase),
        .cr_valid           (cr4_valid),
        .dm_symbols         (dm4_symbols),
        .dm_valid           (dm4_valid),
        .trace_phase        (trace_phase[119:96]),
        .trace_flag         (trace_flag[9:8]),
        .trace_acquiring    (trace_acquiring[9:8]),
        .common_phase       (common_phase_q),
        .common_valid       (common_valid_q),
        .proposal_valid     (proposal_valid[9:8]),
        .proposal_quadrant  (proposal_quadrant[19:16]),
        .commit_valid       (commit_valid_q[9:8]),
        .commit_quadrant    (commit_quadrant_q[19:16]),
        .cfg_enable         (cfg_enable_q[4]),
        .cfg_window         (cfg_window_q),
        .cfg_share          (cfg_share_q),
        .cfg_offset_rate    (cfg_offset_rate_q),
        .cfg_acquire_rate   (cfg_acquire_rate_q),
        .cfg_acquire_length (cfg_acquire_length_q),
        .cfg_flag_threshold (cfg_flag_threshold_q),
        .event_late         (event_late[9:8]),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in[29:24]),
        .scan_out           (scan_out[29:24])
    );

    subcarrier_partition partition_5 (
        .clk                (clk),
        .rst_n              (partition_rst_n),
        .cr_symbols         (cr5_symbols),
        .cr_phase           (cr5_phase),
        .cr_valid           (cr5_valid),
        .dm_symbols         (dm5_symbols),
        .dm_valid           (dm5_valid),
        .trace_phase        (trace_phase[143:120]),
        .trace_flag         (trace_flag[11:10]),
        .trace_acquiring    (trace_acquiring[11:10]),
        .common_phase       (common_phase_q),
        .common_valid       (common_valid_q),
        .proposal_valid     (proposal_valid[11:10]),
        .proposal_quadrant  (proposal_quadrant[23:20]),
        .commit_valid       (commit_valid_q[11:10]),
        .commit_quadrant    (commit_quadrant_q[23:20]),
        .cfg_enable         (cfg_enable_q[5]),
        .cfg_window         (cfg_window_q),
        .cfg_share          (cfg_share_q),
        .cfg_offset_rate    (cfg_offset_rate_q),
        .cfg_acquire_rate   (cfg_acquire_rate_q),
        .cfg_acquire_length (cfg_acquire_length_q),
        .cfg_flag_threshold (cfg_flag_threshold_q),
        .event_late         (event_late[11:10]),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in[35:30]),
        .scan_out           (scan_out[35:30])
    );

    subcarrier_partition partition_6 (
        .clk                (clk),
        .rst_n              (partition_rst_n),
        .cr_symbols         (cr6_symbols),
        .cr_phase           (cr6_phase),
        .cr_valid           (cr6_valid),
        .dm_symbols         (dm6_symbols),
        .dm_valid           (dm6_valid),
        .trace_phase        (trace_phase[167:144]),
        .trace_flag         (trace_flag[13:12]),
        .trace_acquiring    (trace_acquiring[13:12]),
        .common_phase       (common_phase_q),
        .common_valid       (common_valid_q),
        .proposal_valid     (proposal_valid[13:12]),
        .proposal_quadrant  (proposal_quadrant[27:24]),
        .commit_valid       (commit_valid_q[13:12]),
        .commit_quadrant    (commit_quadrant_q[27:24]),
        .cfg_enable         (cfg_enable_q[6]),
        .cfg_window         (cfg_window_q),
        .cfg_share          (cfg_share_q),
        .cfg_offset_rate    (cfg_offset_rate_q),
        .cfg_acquire_rate   (cfg_acquire_rate_q),
        .cfg_acquire_length (cfg_acquire_length_q),
        .cfg_flag_threshold (cfg_flag_threshold_q),
        .event_late         (event_late[13:12]),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in[41:36]),
        .scan_out           (scan_out[41:36])
    );

    subcarrier_partition partition_7 (
        .clk                (clk),
        .rst_n              (partition_rst_n),
        .cr_symbols         (cr7_symbols),
        .cr_phase           (cr7_phase),
        .cr_valid           (cr7_valid),
        .dm_symbols         (dm7_symbols),
        .dm_valid           (dm7_valid),
        .trace_phase        (trace_phase[191:168]),
        .trace_flag         (trace_flag[15:14]),
        .trace_acquiring    (trace_acquiring[15:14]),
        .common_phase       (common_phase_q),
        .common_valid       (common_valid_q),
        .proposal_valid     (proposal_valid[15:14]),
        .proposal_quadrant  (proposal_quadrant[31:28]),
        .commit_valid       (commit_valid_q[15:14]),
        .commit_quadrant    (commit_quadrant_q[31:28]),
        .cfg_enable         (cfg_enable_q[7]),
        .cfg_window         (cfg_window_q),
        .cfg_share          (cfg_share_q),
        .cfg_offset_rate    (cfg_offset_rate_q),
        .cfg_acquire_rate   (cfg_acquire_rate_q),
        .cfg_acquire_length (cfg_acquire_length_q),
        .cfg_flag_threshold (cfg_flag_threshold_q),
        .event_late         (event_late[15:14]),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .scan_in            (scan_in[47:42]),
        .scan_out           (scan_out[47:42])
    );

    // The top's own chains are inserted with scan, so their outputs are tied low here.
    assign scan_out[51:48] = 4'b0000;

endmodule
