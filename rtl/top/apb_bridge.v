// APB slave and clock-domain bridge

module apb_bridge (
    input  wire        pclk,
    input  wire        prst_n,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,
    output wire        irq,

    output wire        monitor_write,
    output wire [1:0]  monitor_write_data,
    input  wire        monitor_enable,
    input  wire        monitor_valid,
    input  wire [9:0]  monitor_temperature,

    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_reset,
    input  wire        irq_pending,
    output wire        csr_access,
    output wire        csr_write,
    output wire [11:0] csr_address,
    output wire [31:0] csr_write_data,
    input  wire [31:0] csr_read_data
);

    localparam [11:0] ADDRESS_MON_CTRL = 12'h080;
    localparam [11:0] ADDRESS_MON_STATUS = 12'h084;

    reg        ack;
    reg [31:0] csr_read_data_hold;

    // pclk side

    wire ack_sync;
    wire in_reset_sync;
    wire irq_sync;

    synchronizer u_ack_sync (
        .clk (pclk),
        .d   (ack),
        .q   (ack_sync)
    );

    synchronizer u_in_reset_sync (
        .clk (pclk),
        .d   (in_reset),
        .q   (in_reset_sync)
    );

    synchronizer u_irq_sync (
        .clk (pclk),
        .d   (irq_pending),
        .q   (irq_sync)
    );

    // decode in the setup phase
    wire setup = apb_psel & ~apb_penable;
    wire hit_base = (apb_paddr[11:5] == 7'd0) & (apb_paddr[4:2] <= 3'd4);
    wire hit_counter = apb_paddr[11:6] == 6'b000001;
    wire hit_clk = (hit_base | hit_counter) & (apb_paddr[1:0] == 2'b00);
    wire hit_monitor = (apb_paddr == ADDRESS_MON_CTRL) | (apb_paddr == ADDRESS_MON_STATUS);
    wire [31:0] monitor_read_data = (apb_paddr == ADDRESS_MON_CTRL) ? {31'd0, monitor_enable} : {6'd0, monitor_temperature, 15'd0, monitor_valid};

    reg        pending;
    reg        req;
    reg        ready_q;
    reg        error_q;
    reg [31:0] read_data_q;
    reg        irq_q;

    // The held request is not reset. It only changes in a setup phase, so a
    // reset of either domain can never change it while the clk side samples it.
    reg [11:0] address_hold;
    reg        write_hold;
    reg [31:0] write_data_hold;

    always @(posedge pclk) begin
        if (setup & ~pending) begin
            address_hold <= apb_paddr;
            write_hold <= apb_pwrite;
            write_data_hold <= apb_pwdata;
        end
    end

    always @(posedge pclk) begin
        if (~prst_n) begin
            pending <= 1'b0;
            req <= 1'b0;
            ready_q <= 1'b0;
            error_q <= 1'b0;
            read_data_q <= 32'd0;
        end else begin
            ready_q <= 1'b0;
            error_q <= 1'b0;
            read_data_q <= 32'd0;

            // complete local and unmapped accesses in the first access cycle
            if (setup & ~pending) begin
                if (hit_monitor) begin
                    ready_q <= 1'b1;
                    if (~apb_pwrite) begin
                        read_data_q <= monitor_read_data;
                    end
                end else if (~hit_clk | in_reset_sync) begin
                    ready_q <= 1'b1;
                    error_q <= 1'b1;
                end else begin
                    pending <= 1'b1;
                end
            end

            // An access phase without a recorded setup phase follows a setup
            // that fell into the reset synchronizer's release. End it with an
            // error so that the master does not wait forever.
            if (apb_psel & apb_penable & ~pending & ~ready_q) begin
                ready_q <= 1'b1;
                error_q <= 1'b1;
            end

            // hand a clk access across and wait for its acknowledge
            if (pending) begin
                if (in_reset_sync) begin
                    pending <= 1'b0;
                    req <= 1'b0;
                    ready_q <= 1'b1;
                    error_q <= 1'b1;
                end else if (req & ack_sync) begin
                    pending <= 1'b0;
                    req <= 1'b0;
                    ready_q <= 1'b1;
                    if (~write_hold) begin
                        read_data_q <= csr_read_data_hold;
                    end
                end else if (~req & ~ack_sync) begin
                    req <= 1'b1;
                end
            end
        end
    end

    assign apb_prdata = read_data_q;
    assign apb_pready = ready_q;
    assign apb_pslverr = error_q;

    // Write the monitor control when the access completes without an error. An access phase that is ended with an
    // error has no recorded setup phase, so the held request may be one loaded during the reset.
    assign monitor_write = apb_psel & apb_penable & ready_q & ~error_q & write_hold & (address_hold == ADDRESS_MON_CTRL);
    assign monitor_write_data = write_data_hold[1:0];

    always @(posedge pclk) begin
        if (~prst_n) begin
            irq_q <= 1'b0;
        end else begin
            irq_q <= irq_sync;
        end
    end

    assign irq = irq_q;

    // clk side

    wire req_sync;

    synchronizer u_req_sync (
        .clk (clk),
        .d   (req),
        .q   (req_sync)
    );

    reg        armed;
    reg        go;
    reg [11:0] address_q;
    reg        write_q;
    reg [31:0] write_data_q;

    // accept a request only after req was seen low since the clk reset
    wire accept = req_sync & armed & ~ack & ~go;

    always @(posedge clk) begin
        if (~rst_n) begin
            armed <= 1'b0;
            go <= 1'b0;
            ack <= 1'b0;
        end else begin
            if (~req_sync) begin
                armed <= 1'b1;
            end
            go <= accept;
            if (go) begin
                ack <= 1'b1;
            end else if (~req_sync) begin
                ack <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (~rst_n) begin
            address_q <= 12'd0;
            write_q <= 1'b0;
            write_data_q <= 32'd0;
        end else if (accept) begin
            address_q <= address_hold;
            write_q <= write_hold;
            write_data_q <= write_data_hold;
        end
    end

    assign csr_access = go;
    assign csr_write = write_q;
    assign csr_address = address_q;
    assign csr_write_data = write_data_q;

    // Keep the read data out of reset for the same reason as the held request.
    always @(posedge clk) begin
        if (go) begin
            csr_read_data_hold <= csr_read_data;
        end
    end

endmodule
