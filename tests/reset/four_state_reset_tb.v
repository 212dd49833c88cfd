// Four-state reset testbench
`timescale 1ns/1ps

module four_state_reset_tb;

    localparam integer CHECK_CYCLES = 600;
    localparam integer ERROR_LIMIT = 20;

    // clocks
    reg clk = 1'b0;
    reg pclk = 1'b0;

    always begin
        #0.470 clk = 1'b1;
        #0.471 clk = 1'b0;
    end

    always begin
        #2.0 pclk = ~pclk;
    end

    // inputs at known values from time 0
    reg          rst_n = 1'b0;
    reg          presetn = 1'b0;
    reg  [383:0] cr_symbols = 384'd0;
    reg  [23:0]  cr_phase = 24'd0;
    reg  [7:0]   cr_valid = 8'd0;
    reg          apb_psel = 1'b0;
    reg          apb_penable = 1'b0;
    reg          apb_pwrite = 1'b0;
    reg  [11:0]  apb_paddr = 12'd0;
    reg  [31:0]  apb_pwdata = 32'd0;
    reg          scan_en = 1'b0;
    reg          test_mode = 1'b0;
    reg  [51:0]  scan_in = 52'd0;

    wire [383:0] dm_symbols [0:7];
    wire [7:0]   dm_valid;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire         irq;
    wire [51:0]  scan_out;

    kantele_csd dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .cr0_symbols (cr_symbols),
        .cr0_phase   (cr_phase),
        .cr0_valid   (cr_valid[0]),
        .dm0_symbols (dm_symbols[0]),
        .dm0_valid   (dm_valid[0]),
        .cr1_symbols (cr_symbols),
        .cr1_phase   (cr_phase),
        .cr1_valid   (cr_valid[1]),
        .dm1_symbols (dm_symbols[1]),
        .dm1_valid   (dm_valid[1]),
        .cr2_symbols (cr_symbols),
        .cr2_phase   (cr_phase),
        .cr2_valid   (cr_valid[2]),
        .dm2_symbols (dm_symbols[2]),
        .dm2_valid   (dm_valid[2]),
        .cr3_symbols (cr_symbols),
        .cr3_phase   (cr_phase),
        .cr3_valid   (cr_valid[3]),
        .dm3_symbols (dm_symbols[3]),
        .dm3_valid   (dm_valid[3]),
        .cr4_symbols (cr_symbols),
        .cr4_phase   (cr_phase),
        .cr4_valid   (cr_valid[4]),
        .dm4_symbols (dm_symbols[4]),
        .dm4_valid   (dm_valid[4]),
        .cr5_symbols (cr_symbols),
        .cr5_phase   (cr_phase),
        .cr5_valid   (cr_valid[5]),
        .dm5_symbols (dm_symbols[5]),
        .dm5_valid   (dm_valid[5]),
        .cr6_symbols (cr_symbols),
        .cr6_phase   (cr_phase),
        .cr6_valid   (cr_valid[6]),
        .dm6_symbols (dm_symbols[6]),
        .dm6_valid   (dm_valid[6]),
        .cr7_symbols (cr_symbols),
        .cr7_phase   (cr_phase),
        .cr7_valid   (cr_valid[7]),
        .dm7_symbols (dm_symbols[7]),
        .dm7_valid   (dm_valid[7]),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .irq         (irq),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Count every unknown output and print the first few.
    integer errors = 0;
    integer checks = 0;
    reg     check_clk = 1'b0;
    reg     check_pclk = 1'b0;

    // Check the clk outputs on the falling edge, away from every register update.
    always @(negedge clk) begin
        if (check_clk) begin
            checks = checks + 1;
            if (^dm_valid === 1'bx) begin
                errors = errors + 1;
                if (errors <= ERROR_LIMIT) begin
                    $display("four-state: X at %0.3f ns on dm_valid[7:0] = %b", $realtime, dm_valid);
                end
            end
            if (^scan_out === 1'bx) begin
                errors = errors + 1;
                if (errors <= ERROR_LIMIT) begin
                    $display("four-state: X at %0.3f ns on scan_out[51:0] = %h", $realtime, scan_out);
                end
            end
        end
    end

    always @(negedge pclk) begin
        if (check_pclk) begin
            checks = checks + 1;
            if (apb_pready === 1'bx) begin
                errors = errors + 1;
                if (errors <= ERROR_LIMIT) begin
                    $display("four-state: X at %0.3f ns on apb_pready = %b", $realtime, apb_pready);
                end
            end
            if (apb_pslverr === 1'bx) begin
                errors = errors + 1;
                if (errors <= ERROR_LIMIT) begin
                    $display("four-state: X at %0.3f ns on apb_pslverr = %b", $realtime, apb_pslverr);
                end
            end
            if (irq === 1'bx) begin
                errors = errors + 1;
                if (errors <= ERROR_LIMIT) begin
                    $display("four-state: X at %0.3f ns on irq = %b", $realtime, irq);
                end
            end
            if (apb_pready === 1'b1 && ^apb_prdata === 1'bx) begin
                errors = errors + 1;
                if (errors <= ERROR_LIMIT) begin
                    $display("four-state: X at %0.3f ns on apb_prdata = %h", $realtime, apb_prdata);
                end
            end
        end
    end

    // The monitor has no reset and samples start and enable at every pclk edge, in reset too, so both must be 0
    // at each edge from time 0 until MON_CTRL is first written.
    reg monitor_idle = 1'b1;

    always @(posedge pclk) begin
        if (monitor_idle) begin
            checks = checks + 1;
            if (dut.u_thermal_monitor.start !== 1'b0 || dut.u_thermal_monitor.enable !== 1'b0) begin
                errors = errors + 1;
                if (errors <= ERROR_LIMIT) begin
                    $display("four-state: the monitor samples start %b and enable %b at %0.3f ns, before MON_CTRL is written",
                             dut.u_thermal_monitor.start, dut.u_thermal_monitor.enable, $realtime);
                end
            end
        end
    end

    // APB access with a bounded wait
    reg [31:0] read_data;
    reg        read_error;

    task apb_access(input write, input [11:0] address, input [31:0] data);
        integer wait_cycles;
        begin
            @(posedge pclk);
            #0.5;
            apb_psel = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite = write;
            apb_paddr = address;
            apb_pwdata = data;
            @(posedge pclk);
            #0.5;
            apb_penable = 1'b1;
            wait_cycles = 0;
            @(posedge pclk);
            while (apb_pready !== 1'b1 && wait_cycles < 64) begin
                wait_cycles = wait_cycles + 1;
                @(posedge pclk);
            end
            read_data = apb_prdata;
            read_error = apb_pslverr;
            if (apb_pready !== 1'b1) begin
                errors = errors + 1;
                $display("four-state: no pready for %0s 0x%03h after 64 pclk cycles (pready = %b)",
                         write ? "write" : "read", address, apb_pready);
            end else begin
                $display("four-state: %0s 0x%03h data 0x%08h pslverr %b after %0d pclk cycles",
                         write ? "write" : "read ", address, write ? data : read_data, read_error,
                         wait_cycles + 1);
            end
            #0.5;
            apb_psel = 1'b0;
            apb_penable = 1'b0;
            apb_pwrite = 1'b0;
        end
    endtask

    // count clk cycles after the release
    integer cycle = 0;

    always @(posedge clk) begin
        if (check_clk) begin
            cycle = cycle + 1;
            if (cycle % 100 == 0) begin
                $display("four-state: cycle %0d at %0.3f ns, %0d checks, %0d failures",
                         cycle, $realtime, checks, errors);
            end
        end
    end

    // reset, release and traffic
    initial begin
        $display("four-state: rst_n and presetn low at 0 ns, every register starts unknown");

        #12.0;
        presetn = 1'b1;
        check_pclk = 1'b1;
        $display("four-state: presetn released at %0.3f ns", $realtime);

        #12.0;
        rst_n = 1'b1;
        check_clk = 1'b1;
        $display("four-state: rst_n released at %0.3f ns, checking outputs for %0d clk cycles",
                 $realtime, CHECK_CYCLES);

        // wait out the clk reset pipeline before the first access
        repeat (16) @(posedge clk);

        // enable every partition, the interrupts and the monitor
        apb_access(1'b0, 12'h000, 32'd0);
        apb_access(1'b1, 12'h000, 32'h0000_00FF);
        apb_access(1'b1, 12'h010, 32'h0000_00FF);
        monitor_idle = 1'b0;
        apb_access(1'b1, 12'h080, 32'h0000_0003);

        // read every register class once
        apb_access(1'b0, 12'h000, 32'd0);
        apb_access(1'b0, 12'h004, 32'd0);
        apb_access(1'b0, 12'h008, 32'd0);
        apb_access(1'b0, 12'h00C, 32'd0);
        apb_access(1'b0, 12'h010, 32'd0);
        apb_access(1'b0, 12'h040, 32'd0);
        apb_access(1'b0, 12'h07C, 32'd0);
        apb_access(1'b0, 12'h080, 32'd0);
        apb_access(1'b0, 12'h084, 32'd0);
        apb_access(1'b0, 12'h100, 32'd0);

        // run out the check window
        wait (cycle >= CHECK_CYCLES);
        apb_access(1'b0, 12'h084, 32'd0);

        $display("four-state: %0d checks over %0d clk cycles after reset, %0d failures",
                 checks, CHECK_CYCLES, errors);
        if (errors == 0) begin
            $display("FOUR-STATE PASS");
            $finish;
        end else begin
            $display("FOUR-STATE FAIL");
            $fatal(1);
        end
    end

endmodule
