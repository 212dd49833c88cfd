// Thermal monitor black box

(* blackbox *)
module thermal_monitor (
    input  wire       clk,
    input  wire       enable,
    input  wire       start,
    output wire [9:0] temperature,
    output wire       ready
);

endmodule
