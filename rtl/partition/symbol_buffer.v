// Symbol buffer

module symbol_buffer (
  input              clk,
  input              rst_n,
  input              scan_en,
  input      [383:0] capture_symbols,
  input              capture_valid,
  input      [6:0]   capture_slot,
  input      [7:0]   word_count,
  output     [383:0] read_symbols,
  output reg         read_valid,
  output reg [7:0]   read_ts
);

  wire [383:0] write_symbols;
  reg          write_valid;
  reg  [6:0]   write_slot;
  reg  [127:0] valid_array;
  reg          sram_valid;
  reg  [6:0]   read_slot;
  reg          slot_valid;
  wire [6:0]   next_read_slot;
  wire [383:0] sram_data;
  wire         write_enable;
  wire         read_enable;
  wire [1:0]   write_clk;
  wire [1:0]   read_clk;

  // gate the symbol registers by the stage valid
  assign write_enable = capture_valid | ~rst_n;
  assign read_enable = sram_valid | ~rst_n;

  // one gate per polarization
  genvar half;
  generate
    for (half = 0; half < 2; half = half + 1) begin : gate
      clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (write_clk[half])
      );

      clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (scan_en),
        .gated_clk   (read_clk[half])
      );

      reg [191:0] write_half;
      reg [191:0] read_half;

      always @(posedge write_clk[half]) begin
        if (!rst_n) begin
          write_half <= 192'd0;
        end else begin
          write_half <= capture_symbols[192*half +: 192];
        end
      end

      always @(posedge read_clk[half]) begin
        if (!rst_n) begin
          read_half <= 192'd0;
        end else begin
          read_half <= sram_data[192*half +: 192];
        end
      end

      assign write_symbols[192*half +: 192] = write_half;
      assign read_symbols[192*half +: 192] = read_half;
    end
  endgenerate

  // write register control
  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_slot <= 7'd0;
    end else begin
      write_valid <= capture_valid;
      write_slot <= capture_slot;
    end
  end

  // record every word, bubbles too
  always @(posedge clk) begin
    if (!rst_n) begin
      valid_array <= 128'd0;
    end else begin
      valid_array[write_slot] <= write_valid;
    end
  end

  // read one slot ahead of the write
  // Address and enable are registered with the write register so that the SRAM pins
  // are driven straight from flops. The enable looks past a valid bit written at the
  // same edge.
  assign next_read_slot = capture_slot + 7'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= 7'd1;
      slot_valid <= 1'b0;
    end else begin
      read_slot <= next_read_slot;
      if (write_slot == next_read_slot) begin
        slot_valid <= write_valid;
      end else begin
        slot_valid <= valid_array[next_read_slot];
      end
    end
  end

  // store the word in six lanes of 64 bits
  genvar lane;
  generate
    for (lane = 0; lane < 6; lane = lane + 1) begin : ram
      symbol_buffer_ram u_ram (
        .clk           (clk),
        .write_enable  (write_valid),
        .write_address (write_slot),
        .write_data    (write_symbols[64*lane +: 64]),
        .read_enable   (slot_valid),
        .read_address  (read_slot),
        .read_data     (sram_data[64*lane +: 64])
      );
    end
  endgenerate

  // read side valid and timestamp
  // Form the timestamp from the word counter so that it equals the capture timestamp
  // less 130 in every cycle, also while the capture timestamp repeats after a reset.
  always @(posedge clk) begin
    if (!rst_n) begin
      sram_valid <= 1'b0;
      read_valid <= 1'b0;
      read_ts <= 8'd126;
    end else begin
      sram_valid <= slot_valid;
      read_valid <= sram_valid;
      read_ts <= word_count - 8'd130;
    end
  end

endmodule
