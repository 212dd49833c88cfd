// Thermal monitor control and result

module monitor_if (
    input  wire       pclk,
    input  wire       prst_n,
    input  wire       control_write,
    input  wire [1:0] control_data,
    output wire       enable,
    output wire       start,
    input  wire       ready,
    input  wire [9:0] temperature,
    output wire       status_valid,
    output wire [9:0] status_temperature
);

    reg       enable_q;
    reg       start_q;
    reg       valid_q;
    reg [9:0] temperature_q;

    wire start_request = control_write & control_data[1];

    always @(posedge pclk) begin
        if (~prst_n) begin
            enable_q <= 1'b0;
            start_q <= 1'b0;
            valid_q <= 1'b0;
            temperature_q <= 10'd0;
        end else begin
            start_q <= start_request;
            if (control_write) begin
                enable_q <= control_data[0];
            end

            // a new conversion invalidates the last result
            if (start_request) begin
                valid_q <= 1'b0;
            end else if (ready) begin
                valid_q <= 1'b1;
            end

            if (ready) begin
                temperature_q <= temperature;
            end
        end
    end

    // The monitor has no reset and samples its inputs at every pclk edge, also at the first edge of a reset, when
    // the registers still hold what they had before it. The reset level therefore masks them at once.
    assign enable = enable_q & prst_n;
    assign start = start_q & prst_n;
    assign status_valid = valid_q;
    assign status_temperature = temperature_q;

endmodule
