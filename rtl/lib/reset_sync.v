// Reset synchronizer

module reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_sync_n
);

    wire first_qn;
    wire second_qn;

    // Clear the first stage and set the second, so that QN of the second
    // stage is the active-low output without an inverter between stages.
    DFFASRHQNx1_ASAP7_75t_R u_first (
        .CLK    (clk),
        .D      (1'b1),
        .RESETN (rst_n),
        .SETN   (1'b1),
        .QN     (first_qn)
    );

    DFFASRHQNx1_ASAP7_75t_R u_second (
        .CLK    (clk),
        .D      (first_qn),
        .RESETN (1'b1),
        .SETN   (rst_n),
        .QN     (second_qn)
    );

    // bypass in test mode
    assign rst_sync_n = test_mode ? rst_n : second_qn;

endmodule
