// Thermal monitor behavioural model

module thermal_monitor (
    input  wire       clk,
    input  wire       enable,
    input  wire       start,
    output reg  [9:0] temperature = 10'd0,
    output reg        ready = 1'b0
);

    // The macro has no reset pin, so the model starts from declared values.
    reg       busy = 1'b0;
    reg [2:0] countdown = 3'd0;
    reg [9:0] completed = 10'd0;

    // A start sampled at edge n gives ready in the cycle after edge n+7,
    // which is the eighth cycle after the cycle in which start was high.
    // A start during a conversion begins it again.
    always @(posedge clk) begin
        ready <= 1'b0;
        if (start & enable) begin
            busy <= 1'b1;
            countdown <= 3'd7;
        end else if (busy) begin
            countdown <= countdown - 3'd1;
            if (countdown == 3'd1) begin
                busy <= 1'b0;
                ready <= 1'b1;
                temperature <= 10'd400 + completed;
                completed <= completed + 10'd1;
            end
        end

        // Clear the conversion count while disabled, so the first result
        // after enabling is 400 also when a gate-level run starts from
        // random state.
        if (~enable) begin
            completed <= 10'd0;
        end
    end

endmodule
