// Count stage of the CSR block against the released counters

module csr_count_stage #(
    parameter integer SHIFT = 1
) (
    input wire        clk,
    input wire        rst_n,
    input wire        access,
    input wire        write,
    input wire [11:0] address,
    input wire [31:0] write_data,
    input wire [15:0] commit_valid,
    input wire [31:0] commit_quadrant,
    input wire [15:0] event_late
);

    wire [31:0]  staged_read_data;
    wire [31:0]  plain_read_data;
    wire [43:0]  staged_cfg;
    wire [43:0]  plain_cfg;
    wire         staged_irq_pending;
    wire         plain_irq_pending;

    // The counters, IRQ_STATUS, IRQ_ENABLE and the share field are internal. The proof script exposes them as ports
    // of both modules, so that the induction sees every register.
    wire [127:0] staged_committed;
    wire [127:0] plain_committed;
    wire [127:0] staged_late;
    wire [127:0] plain_late;
    wire [7:0]   staged_irq_status;
    wire [7:0]   plain_irq_status;
    wire [7:0]   staged_irq_enable;
    wire [7:0]   plain_irq_enable;
    wire [2:0]   staged_share;
    wire [2:0]   plain_share;

    csr_staged u_staged (
        .clk                (clk),
        .rst_n              (rst_n),
        .access             (access),
        .write              (write),
        .address            (address),
        .write_data         (write_data),
        .read_data          (staged_read_data),
        .commit_valid       (commit_valid),
        .commit_quadrant    (commit_quadrant),
        .event_late         (event_late),
        .cfg_enable         (staged_cfg[7:0]),
        .cfg_window         (staged_cfg[9:8]),
        .cfg_share          (staged_cfg[12:10]),
        .cfg_offset_rate    (staged_cfg[16:13]),
        .cfg_acquire_rate   (staged_cfg[20:17]),
        .cfg_acquire_length (staged_cfg[32:21]),
        .cfg_flag_threshold (staged_cfg[43:33]),
        .irq_pending        (staged_irq_pending),
        .committed_all      (staged_committed),
        .late_all           (staged_late),
        .irq_status         (staged_irq_status),
        .irq_enable         (staged_irq_enable),
        .share              (staged_share)
    );

    csr u_plain (
        .clk                (clk),
        .rst_n              (rst_n),
        .access             (access),
        .write              (write),
        .address            (address),
        .write_data         (write_data),
        .read_data          (plain_read_data),
        .commit_valid       (commit_valid),
        .commit_quadrant    (commit_quadrant),
        .event_late         (event_late),
        .cfg_enable         (plain_cfg[7:0]),
        .cfg_window         (plain_cfg[9:8]),
        .cfg_share          (plain_cfg[12:10]),
        .cfg_offset_rate    (plain_cfg[16:13]),
        .cfg_acquire_rate   (plain_cfg[20:17]),
        .cfg_acquire_length (plain_cfg[32:21]),
        .cfg_flag_threshold (plain_cfg[43:33]),
        .irq_pending        (plain_irq_pending),
        .committed_all      (plain_committed),
        .late_all           (plain_late),
        .irq_status         (plain_irq_status),
        .irq_enable         (plain_irq_enable),
        .share              (plain_share)
    );

    // start in reset
    reg started = 1'b0;
    reg reset_q;
    reg [127:0] plain_committed_q;

    always @(posedge clk) begin
        started <= 1'b1;
        reset_q <= ~rst_n;
        plain_committed_q <= plain_committed;
    end

    always @* begin
        if (~started) begin
            assume (~rst_n);
        end
    end

    // select the released count the staged one must equal
    wire [127:0] expected_committed = (SHIFT == 0) ? plain_committed : (reset_q ? 128'd0 : plain_committed_q);

    wire counter_address = (address[11:6] == 6'b000001) & (address[1:0] == 2'b00);
    wire committed_address = counter_address & ~address[2];
    wire [15:0] expected_read = expected_committed[16*address[5:3]+:16];

    // compare counters, status and read data
    always @* begin
        if (started) begin
            assert (staged_committed == expected_committed);
            assert (staged_late == plain_late);
            assert (staged_irq_status == plain_irq_status);
            assert (staged_irq_enable == plain_irq_enable);
            assert (staged_irq_pending == plain_irq_pending);
            assert (staged_share == plain_share);
            assert (staged_cfg == plain_cfg);
            if (committed_address) begin
                assert (staged_read_data == {16'd0, expected_read});
            end else begin
                assert (staged_read_data == plain_read_data);
            end
        end
    end

endmodule
