// Symbol rotator

module rotator (
  input          clk,
  input          rst_n,
  input          scan_en,
  input  [383:0] read_symbols,
  input          read_valid,
  input  [1:0]   rotation_x,
  input  [1:0]   rotation_y,
  output [383:0] rotated_symbols,
  output reg     rotated_valid
);

  wire [383:0] turned;
  wire         stage_enable;
  wire [1:0]   stage_clk;

  // turn each symbol by its polarization's rotation
  // Both negations are formed from the read register in parallel with the table,
  // so the late rotation only drives a 4:1 select.
  genvar j;
  generate
    for (j = 0; j < 32; j = j + 1) begin : symbol
      wire [5:0] in_i;
      wire [5:0] in_q;
      wire [5:0] neg_i;
      wire [5:0] neg_q;
      wire [1:0] turn;
      reg  [5:0] out_i;
      reg  [5:0] out_q;

      assign in_i = read_symbols[12*j+6 +: 6];
      assign in_q = read_symbols[12*j +: 6];
      assign turn = (j < 16) ? rotation_x : rotation_y;

      // negate with saturation of -32 to +31
      assign neg_i = (in_i == 6'b100000) ? 6'b011111 : (~in_i + 6'd1);
      assign neg_q = (in_q == 6'b100000) ? 6'b011111 : (~in_q + 6'd1);

      always @* begin
        case (turn)
          2'd0: begin
            out_i = in_i;
            out_q = in_q;
          end
          2'd1: begin
            out_i = neg_q;
            out_q = in_i;
          end
          2'd2: begin
            out_i = neg_i;
            out_q = neg_q;
          end
          default: begin
            out_i = in_q;
            out_q = neg_i;
          end
        endcase
      end

      assign turned[12*j +: 12] = {out_i, out_q};
    end
  endgenerate

  // register the turned word, gated by the read valid
  assign stage_enable = read_valid | ~rst_n;

  genvar half;
  generate
    for (half = 0; half < 2; half = half + 1) begin : gate
      reg [191:0] rotated_half;

      clock_gate u_rotated_gate (
        .clk         (clk),
        .enable      (stage_enable),
        .test_enable (scan_en),
        .gated_clk   (stage_clk[half])
      );

      always @(posedge stage_clk[half]) begin
        if (!rst_n) begin
          rotated_half <= 192'd0;
        end else begin
          rotated_half <= turned[192*half +: 192];
        end
      end

      assign rotated_symbols[192*half +: 192] = rotated_half;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      rotated_valid <= 1'b0;
    end else begin
      rotated_valid <= read_valid;
    end
  end

endmodule
