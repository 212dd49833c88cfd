// Control and status registers on clk

module csr (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        access,
    input  wire        write,
    input  wire [11:0] address,
    input  wire [31:0] write_data,
    output reg  [31:0] read_data,

    input  wire [15:0] commit_valid,
    input  wire [31:0] commit_quadrant,
    input  wire [15:0] event_late,

    output wire [7:0]  cfg_enable,
    output wire [1:0]  cfg_window,
    output wire [2:0]  cfg_share,
    output wire [3:0]  cfg_offset_rate,
    output wire [3:0]  cfg_acquire_rate,
    output wire [11:0] cfg_acquire_length,
    output wire [10:0] cfg_flag_threshold,
    output reg         irq_pending
);

    localparam [11:0] ADDRESS_CTRL = 12'h000;
    localparam [11:0] ADDRESS_CONFIG = 12'h004;
    localparam [11:0] ADDRESS_FLAG = 12'h008;
    localparam [11:0] ADDRESS_IRQ_STATUS = 12'h00C;
    localparam [11:0] ADDRESS_IRQ_ENABLE = 12'h010;

    wire write_strobe = access & write;

    // configuration
    reg [7:0]  enable;
    reg [1:0]  window;
    reg [2:0]  share;
    reg [3:0]  offset_rate;
    reg [3:0]  acquire_rate;
    reg [11:0] acquire_length;
    reg [10:0] flag_threshold;
    reg [7:0]  irq_enable;
    reg [7:0]  irq_status;

    always @(posedge clk) begin
        if (~rst_n) begin
            enable <= 8'd0;
            window <= 2'd1;
            share <= 3'd6;
            offset_rate <= 4'd6;
            acquire_rate <= 4'd2;
            acquire_length <= 12'd256;
            flag_threshold <= 11'd512;
            irq_enable <= 8'd0;
        end else if (write_strobe) begin
            if (address == ADDRESS_CTRL) begin
                enable <= write_data[7:0];
            end
            if (address == ADDRESS_CONFIG) begin
                window <= write_data[1:0];
                share <= write_data[6:4];
                offset_rate <= write_data[11:8];
                acquire_rate <= write_data[15:12];
                acquire_length <= write_data[27:16];
            end
            if (address == ADDRESS_FLAG) begin
                flag_threshold <= write_data[10:0];
            end
            if (address == ADDRESS_IRQ_ENABLE) begin
                irq_enable <= write_data[7:0];
            end
        end
    end

    assign cfg_enable = enable;
    assign cfg_window = window;
    // Drive 5 while the field holds 1 to 4. The field reads back as written,
    // and a partition below five eighths could vote on a level other than its slip.
    assign cfg_share = ((share != 3'd0) & (share < 3'd5)) ? 3'd5 : share;
    assign cfg_offset_rate = offset_rate;
    assign cfg_acquire_rate = acquire_rate;
    assign cfg_acquire_length = acquire_length;
    assign cfg_flag_threshold = flag_threshold;

    // per-partition counters
    wire [127:0] committed_all;
    wire [127:0] late_all;
    wire [7:0]   late_counted;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : partition

`ifdef KANTELE_COUNT_STAGE
            // Register the increment, so that a commit is counted one cycle later. The spine
            // registers of the commit cannot reach the saturating adder within 0.889 ns.
            wire [1:0] slips_next = commit_valid[2*k+1:2*k] & {|commit_quadrant[4*k+3:4*k+2], |commit_quadrant[4*k+1:4*k]};
            reg  [1:0] slips;

            always @(posedge clk) begin
                if (~rst_n) begin
                    slips <= 2'b00;
                end else begin
                    slips <= slips_next;
                end
            end
`else
            wire [1:0] slips = commit_valid[2*k+1:2*k] & {|commit_quadrant[4*k+3:4*k+2], |commit_quadrant[4*k+1:4*k]};
`endif
            wire [1:0] lates = event_late[2*k+1:2*k];
            wire [16:0] committed_sum;
            wire [16:0] late_sum;
            reg  [15:0] committed;
            reg  [15:0] late;

            assign committed_sum = {1'b0, committed} + {15'd0, slips[1] & slips[0], slips[1] ^ slips[0]};
            assign late_sum = {1'b0, late} + {15'd0, lates[1] & lates[0], lates[1] ^ lates[0]};

            // saturate at 0xFFFF
            always @(posedge clk) begin
                if (~rst_n) begin
                    committed <= 16'd0;
                    late <= 16'd0;
                end else begin
                    committed <= committed_sum[16] ? 16'hFFFF : committed_sum[15:0];
                    late <= late_sum[16] ? 16'hFFFF : late_sum[15:0];
                end
            end

            assign committed_all[16*k+15:16*k] = committed;
            assign late_all[16*k+15:16*k] = late;
            assign late_counted[k] = (|lates) & (late != 16'hFFFF);

        end
    endgenerate

    // Set a status bit only when its late counter moves, and let a set win
    // over a write-one-to-clear in the same cycle.
    wire [7:0] status_clear = (write_strobe & (address == ADDRESS_IRQ_STATUS)) ? write_data[7:0] : 8'd0;

    always @(posedge clk) begin
        if (~rst_n) begin
            irq_status <= 8'd0;
            irq_pending <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~status_clear) | late_counted;
            irq_pending <= |(irq_status & irq_enable);
        end
    end

    // read back
    wire [2:0] counter_index = address[5:3];

    always @* begin
        read_data = 32'd0;
        case (address)
        ADDRESS_CTRL: read_data[7:0] = enable;
        ADDRESS_CONFIG: read_data = {4'd0, acquire_length, acquire_rate, offset_rate, 1'b0, share, 2'd0, window};
        ADDRESS_FLAG: read_data[10:0] = flag_threshold;
        ADDRESS_IRQ_STATUS: read_data[7:0] = irq_status;
        ADDRESS_IRQ_ENABLE: read_data[7:0] = irq_enable;
        default: begin
            if (address[11:6] == 6'b000001 && address[1:0] == 2'b00) begin
                if (address[2]) begin
                    read_data[15:0] = late_all[16*counter_index+:16];
                end else begin
                    read_data[15:0] = committed_all[16*counter_index+:16];
                end
            end
        end
        endcase
    end

endmodule
