// Pending correction table

module correction_table #(
  parameter TABLE_DEPTH = 8
) (
  input            clk,
  input            rst_n,
  input      [7:0] read_ts,
  input            commit_apply,
  input      [1:0] commit_rotation,
  input      [7:0] commit_start,
  input            commit_late,
  output           entries_free,
  output reg       event_late,
  output     [1:0] rotation
);

  reg  [TABLE_DEPTH-1:0]   entry_valid;
  reg  [8*TABLE_DEPTH-1:0] entry_start;
  reg  [2*TABLE_DEPTH-1:0] entry_rotation;
  reg  [TABLE_DEPTH-1:0]   entry_due;
  reg  [TABLE_DEPTH-1:0]   entry_soon;
  reg  [1:0]               base;
  reg                      start_due;
  reg                      start_soon;
  wire [7:0]               later_ts;
  wire                     turning;
  wire                     at_read;
  wire                     at_next;
  wire                     bypass_hit;
  wire                     insert;
  wire [1:0]               base_bypass;
  wire [TABLE_DEPTH-1:0]   entry_free;
  wire [TABLE_DEPTH-1:0]   insert_slot;
  wire [TABLE_DEPTH-1:0]   entry_later;
  wire [31:0]              soon_terms;
  wire [1:0]               soon_sum;
  wire                     at_later;
  wire [1:0]               insert_due;
  wire [1:0]               due_sum;
  integer                  i;

  // classify the commit
  // The stored start is held from the proposal until its commit, at least three
  // cycles, so its compares with the read timestamp are registered two cycles early.
  assign turning = commit_apply & (commit_rotation != 2'd0);
  assign at_read = start_due;
  assign bypass_hit = turning & ~commit_late & at_read;
  assign insert = turning & ~commit_late & ~at_read;

  // select the rotation of the read word
  // The running rotation with the due entries added and the start compare are
  // registered a cycle ahead, so the commit only adds its rotation and drives a
  // 2:1 select.
  assign base_bypass = base + commit_rotation;
  assign rotation = bypass_hit ? base_bypass : base;

  // pick the lowest free entry
  assign entry_free = ~entry_valid;
  assign insert_slot = entry_free & (~entry_free + {{(TABLE_DEPTH-1){1'b0}}, 1'b1});
  assign entries_free = |entry_free;

  // find entries due two timestamps ahead
  // Matches are found two cycles early and summed one cycle early, so the compare
  // and the sum each take a cycle of their own.
  assign later_ts = read_ts + 8'd2;
  assign at_next = start_soon;
  assign at_later = commit_start == later_ts;

  genvar e;
  generate
    for (e = 0; e < 16; e = e + 1) begin : term
      if (e < TABLE_DEPTH) begin : used
        assign entry_later[e] = entry_valid[e] & (entry_start[8*e +: 8] == later_ts);
        assign soon_terms[2*e +: 2] = {2{entry_soon[e]}} & entry_rotation[2*e +: 2];
      end else begin : pad
        assign soon_terms[2*e +: 2] = 2'd0;
      end
    end
  endgenerate

  // add the rotations due next cycle as a balanced tree
  wire [15:0] level1;
  wire [7:0]  level2;
  wire [3:0]  level3;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : add1
      assign level1[2*k +: 2] = soon_terms[4*k +: 2] + soon_terms[4*k+2 +: 2];
    end
    for (k = 0; k < 4; k = k + 1) begin : add2
      assign level2[2*k +: 2] = level1[4*k +: 2] + level1[4*k+2 +: 2];
    end
    for (k = 0; k < 2; k = k + 1) begin : add3
      assign level3[2*k +: 2] = level2[4*k +: 2] + level2[4*k+2 +: 2];
    end
  endgenerate

  assign soon_sum = level3[1:0] + level3[3:2];

  // include an entry written at this edge for the next timestamp
  assign insert_due = {2{insert & at_next}} & commit_rotation;
  assign due_sum = soon_sum + insert_due;

  // update the table
  always @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= {TABLE_DEPTH{1'b0}};
      entry_start <= {(8*TABLE_DEPTH){1'b0}};
      entry_rotation <= {(2*TABLE_DEPTH){1'b0}};
      entry_due <= {TABLE_DEPTH{1'b0}};
      entry_soon <= {TABLE_DEPTH{1'b0}};
      base <= 2'd0;
      start_due <= 1'b0;
      start_soon <= 1'b0;
      event_late <= 1'b0;
    end else begin
      for (i = 0; i < TABLE_DEPTH; i = i + 1) begin
        if (insert & insert_slot[i]) begin
          entry_valid[i] <= 1'b1;
          entry_start[8*i +: 8] <= commit_start;
          entry_rotation[2*i +: 2] <= commit_rotation;
          entry_due[i] <= at_next;
          entry_soon[i] <= at_later;
        end else begin
          entry_valid[i] <= entry_valid[i] & ~entry_due[i];
          entry_due[i] <= entry_soon[i];
          entry_soon[i] <= entry_later[i];
        end
      end
      base <= rotation + due_sum;
      start_due <= at_next;
      start_soon <= at_later;
      event_late <= turning & commit_late;
    end
  end

  // a proposal waits for a free entry, so an insert always finds one
  always @(posedge clk) begin
    if (rst_n & insert) begin
      assert (entries_free);
    end
  end

endmodule
