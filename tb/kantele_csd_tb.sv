// KANTELE-CSD top-level testbench
`timescale 1ns/1ps

module kantele_csd_tb;

  localparam int PARTITIONS = 8;
  localparam int MAX_WORDS = 32768;
  localparam int RING = 256;
  localparam int MAX_ERRORS = 5;
  localparam int GRACE_CYCLES = 8;
  localparam int OVERDUE_CYCLES = 250;
  localparam int DRAIN_CYCLES = 48;
  localparam int APB_TIMEOUT = 64;
  localparam real PCLK_HALF = 2.0;
  localparam real PCLK_PHASE = 1.237;
  localparam real RST_N_MIN_NS = 24.0;
  localparam real PRESETN_MIN_NS = 12.0;
  localparam int COMMIT_LATENCY_LIMIT = 28;
  localparam int DISABLE_ROUNDS = 24;
  localparam int DRIFT_SLIP_WORDS = 16;
  localparam int LEARN_WORDS = 128;
  localparam logic [31:0] CONFIG_DRIFT = 32'h0000_2650;
  localparam int SHARE_SETTLE_CYCLES = 60;
  localparam int SHARE_WAIT_CYCLES = 120;
  localparam int SHARE_ACQUIRE_CYCLES = 200;
  localparam logic [31:0] CONFIG_STEP = 32'h0000_2660;
  localparam int STEP_WORD = 400;
  localparam int STEP_SETTLE_WORDS = 200;
  localparam int STEP_HOLD_WORDS = 600;
  localparam real PRESETN_START_NS = 14.0;
  localparam int CASE_OVERHEAD_CYCLES = 5000;

  // register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_FLAG = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_COMMITTED = 12'h040;
  localparam logic [11:0] ADDR_LATE = 12'h044;
  localparam logic [11:0] ADDR_MON_CTRL = 12'h080;
  localparam logic [11:0] ADDR_MON_STATUS = 12'h084;
  localparam logic [31:0] CONFIG_RESET = 32'h0100_2661;
  localparam logic [31:0] FLAG_RESET = 32'h0000_0200;
  localparam logic [31:0] CTRL_MASK = 32'h0000_00FF;
  localparam logic [31:0] CONFIG_MASK = 32'h0FFF_FF73;
  localparam logic [31:0] FLAG_MASK = 32'h0000_07FF;
  localparam int CLK_REGISTERS = 21;

  // drive modes
  localparam int DRIVE_IDLE = 0;
  localparam int DRIVE_CASE = 1;
  localparam int DRIVE_STEADY = 2;
  localparam int DRIVE_RANDOM = 3;
  localparam int DRIVE_DRIFT = 4;
  localparam int DRIVE_SHARE = 5;
  localparam int DRIVE_STEP = 6;

  // transfer outcomes
  localparam int XFER_DONE = 0;
  localparam int XFER_TIMEOUT = 1;
  localparam int XFER_ABORTED = 2;

  // clocks and resets
  real period_ns = 0.941;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // symbol ports
  logic [383:0] cr_symbols [PARTITIONS];
  logic [23:0] cr_phase [PARTITIONS];
  logic [PARTITIONS-1:0] cr_valid = '0;
  wire [383:0] dm_symbols [PARTITIONS];
  wire [PARTITIONS-1:0] dm_valid;

  // APB and test ports
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [51:0] scan_in = '0;
  wire [51:0] scan_out;

  kantele_csd dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .cr0_symbols(cr_symbols[0]), .cr0_phase(cr_phase[0]), .cr0_valid(cr_valid[0]),
    .cr1_symbols(cr_symbols[1]), .cr1_phase(cr_phase[1]), .cr1_valid(cr_valid[1]),
    .cr2_symbols(cr_symbols[2]), .cr2_phase(cr_phase[2]), .cr2_valid(cr_valid[2]),
    .cr3_symbols(cr_symbols[3]), .cr3_phase(cr_phase[3]), .cr3_valid(cr_valid[3]),
    .cr4_symbols(cr_symbols[4]), .cr4_phase(cr_phase[4]), .cr4_valid(cr_valid[4]),
    .cr5_symbols(cr_symbols[5]), .cr5_phase(cr_phase[5]), .cr5_valid(cr_valid[5]),
    .cr6_symbols(cr_symbols[6]), .cr6_phase(cr_phase[6]), .cr6_valid(cr_valid[6]),
    .cr7_symbols(cr_symbols[7]), .cr7_phase(cr_phase[7]), .cr7_valid(cr_valid[7]),
    .dm0_symbols(dm_symbols[0]), .dm0_valid(dm_valid[0]),
    .dm1_symbols(dm_symbols[1]), .dm1_valid(dm_valid[1]),
    .dm2_symbols(dm_symbols[2]), .dm2_valid(dm_valid[2]),
    .dm3_symbols(dm_symbols[3]), .dm3_valid(dm_valid[3]),
    .dm4_symbols(dm_symbols[4]), .dm4_valid(dm_valid[4]),
    .dm5_symbols(dm_symbols[5]), .dm5_valid(dm_valid[5]),
    .dm6_symbols(dm_symbols[6]), .dm6_valid(dm_valid[6]),
    .dm7_symbols(dm_symbols[7]), .dm7_valid(dm_valid[7]),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // generate clk from the period given on the command line
  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      #(period_ns - high);
    end
  end

  // pclk runs with an offset that no multiple of the clk period meets
  initial begin
    #(PCLK_PHASE);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF);
      pclk = 1'b0;
      #(PCLK_HALF);
    end
  end

  // case data
  string case_name = "";
  string test_name = "";
  string after_name = "";
  string then_names [$];
  logic [199:0] stimulus [MAX_WORDS];
  logic [31:0] expected_rotation [MAX_WORDS];
  logic [15:0] expected_counts [16];
  logic [31:0] case_config [3];
  logic [31:0] probe [PARTITIONS];
  bit has_probe = 1'b0;
  int case_length = 0;
  string file_lines [$];

  // run state
  int error_count = 0;
  bit finished = 1'b0;
  int cycle = 0;
  int drive_mode = DRIVE_IDLE;
  int case_position = 0;
  bit monitor_on = 1'b0;
  bit in_clk_reset = 1'b0;
  int reset_cycle = -1000;
  int latency_reference = 0;
  int latency_largest = 0;
  logic [1:0] base_rotation_x [PARTITIONS];
  logic [1:0] base_rotation_y [PARTITIONS];
  logic [31:0] symbol_state [PARTITIONS];
  logic [31:0] phase_state = 32'h2545_F491;
  logic [31:0] bench_state = 32'h9E37_79B9;
  logic [31:0] irq_enable_shadow = '0;
  int drift_step = 0;
  int drift_slips = 0;
  bit drift_slipping = 1'b0;
  int learned_x [PARTITIONS];
  int learned_y [PARTITIONS];
  int learned_run [PARTITIONS];
  logic [15:0] counter_base [16];
  int share_slip_left = 0;
  int share_partition_x = 0;
  int share_partition_y = 0;
  logic [15:0] share_committed [PARTITIONS];
  int step_words = 0;

  // words in flight, per partition
  logic [383:0] flight_word [PARTITIONS][RING];
  int flight_cycle [PARTITIONS][RING];
  int flight_index [PARTITIONS][RING];
  logic [1:0] flight_rotation_x [PARTITIONS][RING];
  logic [1:0] flight_rotation_y [PARTITIONS][RING];
  bit flight_known [PARTITIONS][RING];
  int flight_head [PARTITIONS];
  int flight_tail [PARTITIONS];
  logic [383:0] last_output [PARTITIONS];
  bit has_last_output [PARTITIONS];

  // case statistics
  int words_checked = 0;
  int first_output [PARTITIONS];
  int last_output_cycle [PARTITIONS];
  int case_outputs [PARTITIONS];
  int seen_rotation [PARTITIONS][MAX_WORDS];

  // register snapshots
  logic [11:0] register_address [CLK_REGISTERS];
  logic [31:0] register_reset [CLK_REGISTERS];
  logic [31:0] snapshot [CLK_REGISTERS];

  initial begin
    for (int k = 0; k < PARTITIONS; k++) begin
      cr_symbols[k] = '0;
      cr_phase[k] = '0;
      base_rotation_x[k] = 2'd0;
      base_rotation_y[k] = 2'd0;
      symbol_state[k] = 32'h1234_5679 + 32'h0100_0193 * k;
      flight_head[k] = 0;
      flight_tail[k] = 0;
      last_output[k] = '0;
      has_last_output[k] = 1'b0;
      first_output[k] = -1;
      last_output_cycle[k] = -1;
      case_outputs[k] = 0;
      learned_x[k] = -2;
      learned_y[k] = -2;
      learned_run[k] = 0;
    end
    for (int i = 0; i < 16; i++) counter_base[i] = '0;
    register_address[0] = ADDR_CTRL;
    register_address[1] = ADDR_CONFIG;
    register_address[2] = ADDR_FLAG;
    register_address[3] = ADDR_IRQ_STATUS;
    register_address[4] = ADDR_IRQ_ENABLE;
    register_reset[0] = '0;
    register_reset[1] = CONFIG_RESET;
    register_reset[2] = FLAG_RESET;
    register_reset[3] = '0;
    register_reset[4] = '0;
    for (int k = 0; k < PARTITIONS; k++) begin
      register_address[5 + k] = ADDR_COMMITTED + 12'(8 * k);
      register_address[13 + k] = ADDR_LATE + 12'(8 * k);
      register_reset[5 + k] = '0;
      register_reset[13 + k] = '0;
    end
  end

  // verdict
  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    if (finished) return;
    error_count++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (error_count >= MAX_ERRORS) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  endfunction

  // xorshift32
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] bench_random();
    bench_state = next_random(bench_state);
    return bench_state;
  endfunction

  // rotation by quadrants, counterclockwise, saturating
  function automatic logic [5:0] negate(input logic [5:0] value);
    if (value == 6'b100000) return 6'b011111;
    return 6'(-value);
  endfunction

  function automatic logic [11:0] turn_symbol(input logic [11:0] symbol, input logic [1:0] rotation);
    logic [5:0] i;
    logic [5:0] q;
    i = symbol[11:6];
    q = symbol[5:0];
    case (rotation)
      2'd0: return {i, q};
      2'd1: return {negate(q), i};
      2'd2: return {negate(i), negate(q)};
      default: return {q, negate(i)};
    endcase
  endfunction

  function automatic logic [191:0] turn_half(input logic [191:0] half, input logic [1:0] rotation);
    logic [191:0] result;
    for (int j = 0; j < 16; j++) begin
      result[12*j +: 12] = turn_symbol(half[12*j +: 12], rotation);
    end
    return result;
  endfunction

  function automatic int find_rotation(input logic [191:0] sent, input logic [191:0] seen);
    for (int r = 0; r < 4; r++) begin
      if (turn_half(sent, 2'(r)) == seen) return r;
    end
    return -1;
  endfunction

  function automatic string rotation_text(input int rotation);
    if (rotation < 0) return "none of 0..3";
    return $sformatf("%0d", rotation);
  endfunction

  // string literals in a ?: are padded to one width, so pick strings here
  function automatic string choose(input bit condition, input string chosen, input string other);
    if (condition) return chosen;
    return other;
  endfunction

  // case files
  function automatic int read_lines(input string path);
    int fd;
    string line;
    file_lines.delete();
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    while ($fgets(line, fd)) begin
      int first;
      first = 0;
      while (first < line.len() && (line[first] == " " || line[first] == "\t")) first++;
      if (first >= line.len()) continue;
      if (line[first] == "\n" || line[first] == "\r") continue;
      if (first + 1 < line.len() && line[first] == "/" && line[first + 1] == "/") continue;
      file_lines.push_back(line);
    end
    $fclose(fd);
    return file_lines.size();
  endfunction

  function automatic bit load_case(input string name);
    string path;
    int count;
    logic [199:0] value;

    path = {"tests/cases/", name, ".stim.hex"};
    count = read_lines(path);
    if (count <= 0 || count > MAX_WORDS) begin
      fail($sformatf("cannot read %s (%0d lines)", path, count));
      return 1'b0;
    end
    case_length = count;
    for (int n = 0; n < count; n++) begin
      if ($sscanf(file_lines[n], "%h", value) != 1) begin
        fail($sformatf("%s line %0d is not hex", path, n));
        return 1'b0;
      end
      stimulus[n] = value;
    end

    path = {"tests/cases/", name, ".expect.hex"};
    count = read_lines(path);
    if (count != case_length) begin
      fail($sformatf("%s has %0d lines, the stimulus %0d", path, count, case_length));
      return 1'b0;
    end
    for (int n = 0; n < count; n++) begin
      if ($sscanf(file_lines[n], "%h", value) != 1) begin
        fail($sformatf("%s line %0d is not hex", path, n));
        return 1'b0;
      end
      expected_rotation[n] = value[31:0];
    end

    path = {"tests/cases/", name, ".counts.hex"};
    count = read_lines(path);
    if (count != 16) begin
      fail($sformatf("%s has %0d lines, not 16", path, count));
      return 1'b0;
    end
    for (int n = 0; n < 16; n++) begin
      void'($sscanf(file_lines[n], "%h", value));
      expected_counts[n] = value[15:0];
    end

    path = {"tests/cases/", name, ".config.hex"};
    count = read_lines(path);
    if (count != 3) begin
      fail($sformatf("%s has %0d lines, not 3", path, count));
      return 1'b0;
    end
    for (int n = 0; n < 3; n++) begin
      void'($sscanf(file_lines[n], "%h", value));
      case_config[n] = value[31:0];
    end

    path = {"tests/cases/", name, ".probe.hex"};
    count = read_lines(path);
    has_probe = (count == PARTITIONS);
    for (int n = 0; n < PARTITIONS && has_probe; n++) begin
      void'($sscanf(file_lines[n], "%h", value));
      probe[n] = value[31:0];
    end

    $display("case %s loaded: %0d cycles, CTRL %08h CONFIG %08h FLAG %08h, probe file %s", name, case_length,
             case_config[0], case_config[1], case_config[2], choose(has_probe, "read", "absent"));
    return 1'b1;
  endfunction

  // words in flight
  function automatic void flush_flight();
    for (int k = 0; k < PARTITIONS; k++) begin
      flight_head[k] = flight_tail[k];
      has_last_output[k] = 1'b0;
    end
  endfunction

  function automatic bit flight_empty();
    for (int k = 0; k < PARTITIONS; k++) begin
      if (flight_head[k] != flight_tail[k]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void push_word(input int k, input logic [383:0] word, input int index, input bit known,
                                    input logic [1:0] rotation_x, input logic [1:0] rotation_y);
    int slot;
    if (flight_tail[k] - flight_head[k] >= RING) begin
      fail($sformatf("partition %0d: more than %0d words in flight", k, RING));
      return;
    end
    slot = flight_tail[k] % RING;
    flight_word[k][slot] = word;
    flight_cycle[k][slot] = cycle;
    flight_index[k][slot] = index;
    flight_known[k][slot] = known;
    flight_rotation_x[k][slot] = rotation_x;
    flight_rotation_y[k][slot] = rotation_y;
    flight_tail[k]++;
  endfunction

  // output checks, one partition, one cycle
  function automatic void check_partition(input int k);
    int slot;
    int latency;
    logic [383:0] word;
    logic [383:0] wanted;
    int seen_x;
    int seen_y;

    if (dm_valid[k] === 1'b1) begin
      if (flight_head[k] == flight_tail[k]) begin
        fail($sformatf("partition %0d: dm_valid high with no word in flight", k));
      end else begin
        slot = flight_head[k] % RING;
        flight_head[k]++;
        latency = cycle - flight_cycle[k][slot];
        if (latency > latency_largest) latency_largest = latency;
        if (latency_reference == 0) begin
          latency_reference = latency;
          $display("first word out of partition %0d after %0d cycles", k, latency);
        end else if (latency != latency_reference) begin
          fail($sformatf("partition %0d word %0d: latency %0d cycles, earlier words %0d",
                         k, flight_index[k][slot], latency, latency_reference));
        end
        word = flight_word[k][slot];
        seen_x = find_rotation(word[191:0], dm_symbols[k][191:0]);
        seen_y = find_rotation(word[383:192], dm_symbols[k][383:192]);
        if (flight_index[k][slot] >= 0) begin
          seen_rotation[k][flight_index[k][slot]] = (seen_x < 0 || seen_y < 0) ? -1 : seen_y * 4 + seen_x;
          if (first_output[k] < 0) first_output[k] = cycle;
          last_output_cycle[k] = cycle;
          case_outputs[k]++;
        end
        if (flight_known[k][slot]) begin
          wanted[191:0] = turn_half(word[191:0], flight_rotation_x[k][slot]);
          wanted[383:192] = turn_half(word[383:192], flight_rotation_y[k][slot]);
          if (dm_symbols[k] !== wanted) begin
            if (dm_symbols[k][191:0] !== wanted[191:0]) begin
              fail($sformatf("mismatch partition %0d word %0d (in cycle %0d) polarization X: expected rotation %0d, seen %s",
                             k, flight_index[k][slot], flight_cycle[k][slot], flight_rotation_x[k][slot],
                             rotation_text(seen_x)));
            end
            if (dm_symbols[k][383:192] !== wanted[383:192]) begin
              fail($sformatf("mismatch partition %0d word %0d (in cycle %0d) polarization Y: expected rotation %0d, seen %s",
                             k, flight_index[k][slot], flight_cycle[k][slot], flight_rotation_y[k][slot],
                             rotation_text(seen_y)));
            end
          end
          words_checked++;
        end else begin
          if (seen_x != learned_x[k] || seen_y != learned_y[k]) begin
            learned_x[k] = seen_x;
            learned_y[k] = seen_y;
            learned_run[k] = 0;
          end
          learned_run[k]++;
        end
      end
      last_output[k] = dm_symbols[k];
      has_last_output[k] = 1'b1;
    end else if (dm_valid[k] !== 1'b0) begin
      fail($sformatf("partition %0d: dm_valid unknown", k));
    end else begin
      if (has_last_output[k] && dm_symbols[k] !== last_output[k]) begin
        fail($sformatf("partition %0d: dm_symbols changed while dm_valid was low", k));
        last_output[k] = dm_symbols[k];
      end
      if (flight_head[k] != flight_tail[k]) begin
        slot = flight_head[k] % RING;
        latency = cycle - flight_cycle[k][slot];
        if ((latency_reference > 0 && latency > latency_reference) || latency > OVERDUE_CYCLES) begin
          fail($sformatf("partition %0d word %0d (in cycle %0d): no dm_valid after %0d cycles",
                         k, flight_index[k][slot], flight_cycle[k][slot], latency));
          flight_head[k]++;
        end
      end
    end
  endfunction

  // inputs, one cycle
  function automatic logic [383:0] next_word(input int k);
    logic [383:0] word;
    logic [31:0] draw [6];
    logic [31:0] low_i;
    logic [31:0] low_q;
    for (int w = 0; w < 12; w++) begin
      symbol_state[k] = next_random(symbol_state[k]);
      word[32*w +: 32] = symbol_state[k];
    end

    // Put -32 into about one I and one Q in eight, because only a negated -32 shows the saturation.
    for (int d = 0; d < 6; d++) begin
      symbol_state[k] = next_random(symbol_state[k]);
      draw[d] = symbol_state[k];
    end
    low_i = draw[0] & draw[1] & draw[2];
    low_q = draw[3] & draw[4] & draw[5];
    for (int j = 0; j < 32; j++) begin
      if (low_i[j]) word[12*j + 6 +: 6] = 6'b100000;
      if (low_q[j]) word[12*j +: 6] = 6'b100000;
    end
    return word;
  endfunction

  function automatic void drive_inputs();
    logic [383:0] word;
    logic [1:0] rotation_x;
    logic [1:0] rotation_y;
    bit valid;
    int n;

    n = case_position;
    for (int k = 0; k < PARTITIONS; k++) begin
      word = next_word(k);
      phase_state = next_random(phase_state);
      cr_symbols[k] = word;
      case (drive_mode)
        DRIVE_CASE: begin
          valid = stimulus[n][192 + k];
          cr_phase[k] = stimulus[n][24*k +: 24];
          rotation_x = expected_rotation[n][4*k +: 2] + base_rotation_x[k];
          rotation_y = expected_rotation[n][4*k + 2 +: 2] + base_rotation_y[k];
          if (valid) push_word(k, word, n, 1'b1, rotation_x, rotation_y);
        end
        DRIVE_STEADY: begin
          valid = 1'b1;
          cr_phase[k] = phase_state[23:0];
          push_word(k, word, -1, 1'b1, base_rotation_x[k], base_rotation_y[k]);
        end
        DRIVE_DRIFT: begin
          valid = 1'b1;
          cr_phase[k][11:0] = 12'(drift_step * 5) + 12'(phase_state[4:0]) - 12'd16;
          cr_phase[k][23:12] = 12'(drift_step * 5) + 12'(phase_state[9:5]) - 12'd16;
          if (k == 0) cr_phase[k][23:12] += 12'(1024 * (drift_slips / DRIFT_SLIP_WORDS));
          push_word(k, word, -1, 1'b0, 2'd0, 2'd0);
        end
        DRIVE_SHARE: begin
          valid = 1'b1;
          cr_phase[k] = '0;
          if (share_slip_left > 0 && k == share_partition_x) cr_phase[k][11:0] = 12'd1024;
          if (share_slip_left > 0 && k == share_partition_y) cr_phase[k][23:12] = 12'd1024;
          push_word(k, word, -1, 1'b0, 2'd0, 2'd0);
        end
        DRIVE_STEP: begin
          valid = 1'b1;
          cr_phase[k][11:0] = 12'(phase_state[2:0]) - 12'd4;
          cr_phase[k][23:12] = 12'(phase_state[5:3]) - 12'd4;
          rotation_x = base_rotation_x[k];

          // slip X of partition 0: the estimate steps by a quadrant and the symbols arrive turned by -90 degrees
          if (k == 0 && step_words >= STEP_WORD) begin
            cr_phase[k][11:0] += 12'd1024;
            word[191:0] = turn_half(word[191:0], 2'd3);
            cr_symbols[k] = word;
            rotation_x += 2'd1;
          end
          push_word(k, word, step_words, 1'b1, rotation_x, base_rotation_y[k]);
        end
        DRIVE_RANDOM: begin
          valid = phase_state[31:29] != 3'd0;
          cr_phase[k] = phase_state[23:0];
          if (valid) push_word(k, word, -1, 1'b0, 2'd0, 2'd0);
        end
        default: begin
          valid = 1'b0;
          cr_phase[k] = phase_state[23:0];
        end
      endcase
      cr_valid[k] = valid;
    end

    if (drive_mode == DRIVE_SHARE && share_slip_left > 0) share_slip_left--;
    if (drive_mode == DRIVE_STEP) step_words++;
    if (drive_mode == DRIVE_DRIFT) begin
      drift_step++;
      if (drift_slipping) drift_slips++;
    end
    if (drive_mode == DRIVE_CASE) begin
      case_position++;
      if (case_position % 1000 == 0) begin
        $display("cycle %0d of %0d: %0d words checked, %0d errors", case_position, case_length, words_checked,
                 error_count);
      end
      if (case_position >= case_length) drive_mode = DRIVE_IDLE;
    end
  endfunction

  // clock-cycle engine: outputs of this cycle are checked and the next inputs driven at the falling edge
  always @(negedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      if (!in_clk_reset) begin
        in_clk_reset = 1'b1;
        reset_cycle = cycle;
        flush_flight();
      end
      if (cycle - reset_cycle >= GRACE_CYCLES) monitor_on = 1'b1;
    end else begin
      in_clk_reset = 1'b0;
    end
    if (monitor_on && cycle - reset_cycle >= GRACE_CYCLES && !finished) begin
      for (int k = 0; k < PARTITIONS; k++) check_partition(k);
    end
    drive_inputs();
  end

  // APB transfer, started while pclk is low
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output int status,
                              output int cycles);
    read_data = '0;
    error = 1'b0;
    cycles = 0;
    status = XFER_TIMEOUT;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : bench_random();
    @(negedge pclk);
    if (presetn !== 1'b1) begin
      status = XFER_ABORTED;
    end else begin
      apb_penable = 1'b1;
      forever begin
        cycles++;
        #(PCLK_HALF - 0.1);
        if (apb_pready === 1'b1) begin
          read_data = apb_prdata;
          error = apb_pslverr;
          status = XFER_DONE;
          @(negedge pclk);
          break;
        end
        @(negedge pclk);
        if (presetn !== 1'b1) begin
          status = XFER_ABORTED;
          break;
        end
        if (cycles >= APB_TIMEOUT) break;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    int status;
    int cycles;
    @(negedge pclk);
    apb_transfer(1'b1, address, data, read_data, error, status, cycles);
    if (status != XFER_DONE) begin
      fail($sformatf("APB write to %03h: no pready after %0d cycles", address, cycles));
    end else if (error) begin
      fail($sformatf("APB write to %03h: pslverr", address));
    end
  endtask

  // write whose pslverr the register map leaves open
  task automatic apb_write_any(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    int status;
    int cycles;
    @(negedge pclk);
    apb_transfer(1'b1, address, data, read_data, error, status, cycles);
    if (status != XFER_DONE) fail($sformatf("APB write to %03h: no pready after %0d cycles", address, cycles));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data, output bit error);
    int status;
    int cycles;
    @(negedge pclk);
    apb_transfer(1'b0, address, '0, read_data, error, status, cycles);
    if (status != XFER_DONE) begin
      fail($sformatf("APB read of %03h: no pready after %0d cycles", address, cycles));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] wanted, input string label);
    logic [31:0] read_data;
    bit error;
    apb_read(address, read_data, error);
    if (error) begin
      fail($sformatf("%s: read of %03h gave pslverr", label, address));
    end else if (read_data !== wanted) begin
      fail($sformatf("%s: %03h reads %08h, expected %08h", label, address, read_data, wanted));
    end
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address);
    logic [31:0] read_data;
    bit error;
    int status;
    int cycles;
    @(negedge pclk);
    apb_transfer(write, address, 32'hFFFF_FFFF, read_data, error, status, cycles);
    if (status != XFER_DONE) begin
      fail($sformatf("unmapped %s of %03h: no pready", choose(write, "write", "read"), address));
    end else if (!error) begin
      fail($sformatf("unmapped %s of %03h: no pslverr", choose(write, "write", "read"), address));
    end else if (!write && read_data !== '0) begin
      fail($sformatf("unmapped read of %03h: data %08h, expected 0", address, read_data));
    end
  endtask

  // waits
  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  // both resets from time 0
  task automatic reset_all(input real length_ns);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(length_ns);
    @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_pclk(12);
  endtask

  // configuration and case
  task automatic configure_case();
    apb_write(ADDR_CTRL, '0);
    apb_write(ADDR_CONFIG, case_config[1]);
    apb_write(ADDR_FLAG, case_config[2]);
    apb_write(ADDR_CTRL, case_config[0]);
    apb_expect(ADDR_CONFIG, case_config[1] & CONFIG_MASK, "configuration");
    apb_expect(ADDR_FLAG, case_config[2] & FLAG_MASK, "configuration");
    apb_expect(ADDR_CTRL, case_config[0] & CTRL_MASK, "configuration");
    wait_clk(40);
  endtask

  task automatic wait_drain();
    while (drive_mode != DRIVE_IDLE || !flight_empty()) @(posedge clk);
    wait_clk(DRAIN_CYCLES);
  endtask

  task automatic run_case();
    words_checked = 0;
    for (int k = 0; k < PARTITIONS; k++) begin
      first_output[k] = -1;
      last_output_cycle[k] = -1;
      case_outputs[k] = 0;
      for (int n = 0; n < case_length; n++) seen_rotation[k][n] = -1;
    end
    @(posedge clk);
    case_position = 0;
    drive_mode = DRIVE_CASE;
    $display("case %s: cycle 0 at %0.3f ns", case_name, $realtime);
    wait_drain();
    $display("case %s: %0d cycles run, %0d words checked, %0d errors", case_name, case_length, words_checked,
             error_count);
  endtask

  task automatic check_counters(input string label, input int runs = 1);
    logic [31:0] read_data;
    bit error;
    logic [7:0] late_seen;
    late_seen = '0;
    for (int k = 0; k < PARTITIONS; k++) begin
      apb_expect(ADDR_COMMITTED + 12'(8 * k), {16'd0, counter_after(expected_counts[k], runs, counter_base[k])},
                 label);
      apb_expect(ADDR_LATE + 12'(8 * k), {16'd0, counter_after(expected_counts[8 + k], runs, counter_base[8 + k])},
                 label);
      late_seen[k] = expected_counts[8 + k] != 16'd0;
    end
    apb_expect(ADDR_IRQ_STATUS, {24'd0, late_seen}, label);
    wait_pclk(8);
    if (irq !== |(late_seen & irq_enable_shadow[7:0])) begin
      fail($sformatf("%s: irq is %b with IRQ_STATUS %02h and IRQ_ENABLE %02h", label, irq, late_seen,
                     irq_enable_shadow[7:0]));
    end
    $display("%s: counters checked (committed %0d %0d %0d %0d %0d %0d %0d %0d, late %0d %0d %0d %0d %0d %0d %0d %0d)",
             label, expected_counts[0], expected_counts[1], expected_counts[2], expected_counts[3],
             expected_counts[4], expected_counts[5], expected_counts[6], expected_counts[7],
             expected_counts[8], expected_counts[9], expected_counts[10], expected_counts[11],
             expected_counts[12], expected_counts[13], expected_counts[14], expected_counts[15]);
  endtask

  // counter value after the same case has run several times on top of a base
  function automatic logic [15:0] counter_after(input logic [15:0] count, input int runs, input logic [15:0] base);
    int total;
    total = int'(base) + int'(count) * runs;
    if (total > 16'hFFFF) return 16'hFFFF;
    return 16'(total);
  endfunction

  // throughput over the case just run
  function automatic void print_throughput();
    int outputs;
    int span;
    outputs = 0;
    span = 0;
    for (int k = 0; k < PARTITIONS; k++) begin
      if (first_output[k] >= 0) begin
        outputs += case_outputs[k];
        span += last_output_cycle[k] - first_output[k] + 1;
      end
    end
    if (span == 0) begin
      fail("throughput cannot be measured");
    end else begin
      $display("FIGURE throughput_words_per_cycle %0.4f", real'(outputs) / real'(span));
    end
  endfunction

  function automatic void print_latency();
    if (latency_reference == 0) begin
      fail("no word left the design");
      return;
    end
    $display("FIGURE symbol_latency_cycles %0d", latency_largest);
  endfunction

  // commit latency from the probe slips: largest trigger gap still applied
  function automatic void measure_commit_latency();
    int gap [PARTITIONS];
    bit applied [PARTITIONS];
    int start;
    int largest_applied;
    int smallest_late;
    int latency;
    logic [3:0] previous;

    if (!has_probe) begin
      fail({"case ", case_name, " has no probe file"});
      return;
    end
    largest_applied = -1;
    smallest_late = 1 << 30;
    for (int k = 0; k < PARTITIONS; k++) begin
      start = int'(probe[k][31:16]);
      gap[k] = int'(probe[k][15:0]) - start;
      if (start < 1 || start >= case_length || seen_rotation[k][start] < 0) begin
        fail($sformatf("probe of partition %0d: start word %0d was not seen leaving", k, start));
        return;
      end
      previous = {expected_rotation[start - 1][4*k + 2 +: 2], expected_rotation[start - 1][4*k +: 2]};
      applied[k] = seen_rotation[k][start] != int'(previous);
      $display("probe partition %0d: start %0d, gap %0d, %s", k, start, gap[k], choose(applied[k], "applied", "late"));
      if (applied[k] && gap[k] > largest_applied) largest_applied = gap[k];
      if (!applied[k] && gap[k] < smallest_late) smallest_late = gap[k];
    end
    if (largest_applied < 0) begin
      fail("no probe slip was applied, so the commit latency cannot be measured");
      return;
    end
    if (smallest_late <= largest_applied) begin
      fail($sformatf("probe slips disagree: gap %0d applied, gap %0d late", largest_applied, smallest_late));
    end
    // The commit takes effect at the edge that loads the rotated register, so the last applied gap meets edge
    // (latency - 1) of the start word, and the trace register sits at edge 2 of the trigger word.
    latency = (latency_reference - 3) - largest_applied;
    $display("FIGURE commit_latency_cycles %0d", latency);
    if (latency > COMMIT_LATENCY_LIMIT) begin
      fail($sformatf("commit latency %0d cycles, limit %0d", latency, COMMIT_LATENCY_LIMIT));
    end
  endfunction

  // clk registers
  task automatic read_clk_registers();
    bit error;
    for (int i = 0; i < CLK_REGISTERS; i++) begin
      apb_read(register_address[i], snapshot[i], error);
      if (error) fail($sformatf("read of %03h gave pslverr", register_address[i]));
    end
  endtask

  task automatic expect_clk_registers(input bit reset_values, input string label);
    logic [31:0] wanted [CLK_REGISTERS];
    for (int i = 0; i < CLK_REGISTERS; i++) begin
      wanted[i] = reset_values ? register_reset[i] : snapshot[i];
    end
    for (int i = 0; i < CLK_REGISTERS; i++) begin
      apb_expect(register_address[i], wanted[i], label);
    end
  endtask

  // add the rotation that the case leaves in the running rotation registers
  function automatic void add_base_rotation_from_case();
    for (int k = 0; k < PARTITIONS; k++) begin
      base_rotation_x[k] += expected_rotation[case_length - 1][4*k +: 2];
      base_rotation_y[k] += expected_rotation[case_length - 1][4*k + 2 +: 2];
    end
  endfunction

  function automatic void clear_base_rotation();
    for (int k = 0; k < PARTITIONS; k++) begin
      base_rotation_x[k] = 2'd0;
      base_rotation_y[k] = 2'd0;
    end
  endfunction

  task automatic set_drive(input int mode);
    @(posedge clk);
    drive_mode = mode;
  endtask

  // reset pulses at a chosen point of a pclk low phase
  task automatic pulse_rst_n(input real phase_ns);
    @(negedge pclk);
    #(phase_ns);
    rst_n = 1'b0;
    #(RST_N_MIN_NS);
    rst_n = 1'b1;
  endtask

  task automatic pulse_presetn(input real phase_ns);
    @(negedge pclk);
    #(phase_ns);
    presetn = 1'b0;
    #(PRESETN_MIN_NS);
    presetn = 1'b1;
  endtask

  // an access right after a reset: pslverr with data 0, or the value wanted
  task automatic access_after_reset(input logic [11:0] address, input logic [31:0] wanted, input string label);
    logic [31:0] read_data;
    bit error;
    int status;
    int cycles;
    apb_transfer(1'b0, address, '0, read_data, error, status, cycles);
    if (status != XFER_DONE) begin
      fail($sformatf("%s: read of %03h in the first cycle after reset: no pready after %0d cycles", label, address,
                     cycles));
    end else if (error && read_data !== '0) begin
      fail($sformatf("%s: read of %03h with pslverr returned %08h", label, address, read_data));
    end else if (!error && read_data !== wanted) begin
      fail($sformatf("%s: read of %03h in the first cycle after reset gave %08h, expected %08h", label, address,
                     read_data, wanted));
    end else begin
      $display("%s: access in the first cycle after reset completed after %0d cycles, pslverr %0d", label, cycles,
               error);
    end
  endtask

  // +test=apb
  task automatic test_registers();
    logic [31:0] patterns [4];
    logic [11:0] unmapped [10];
    logic [31:0] read_data;
    bit error;
    int late_partition;
    int other_partition;
    logic [7:0] late_seen;

    $display("register reset values");
    for (int i = 0; i < CLK_REGISTERS; i++) apb_expect(register_address[i], register_reset[i], "reset value");
    apb_expect(ADDR_MON_CTRL, '0, "reset value");
    apb_expect(ADDR_MON_STATUS, '0, "reset value");

    $display("read and write");
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'hA5A5_A5A5;
    patterns[2] = 32'h5A5A_5A5A;
    patterns[3] = 32'h0000_0000;
    for (int p = 0; p < 4; p++) begin
      apb_write(ADDR_CONFIG, patterns[p]);
      apb_write(ADDR_FLAG, ~patterns[p]);
      apb_write(ADDR_IRQ_ENABLE, patterns[p] ^ 32'h0000_0033);
      apb_expect(ADDR_CONFIG, patterns[p] & CONFIG_MASK, "CONFIG");
      apb_expect(ADDR_FLAG, ~patterns[p] & FLAG_MASK, "FLAG");
      apb_expect(ADDR_IRQ_ENABLE, (patterns[p] ^ 32'h0000_0033) & 32'hFF, "IRQ_ENABLE");
    end
    for (int p = 0; p < 4; p++) begin
      apb_write(ADDR_CTRL, patterns[p] ^ 32'h0000_000F);
      apb_expect(ADDR_CTRL, (patterns[p] ^ 32'h0000_000F) & CTRL_MASK, "CTRL");
    end
    apb_write(ADDR_CTRL, '0);
    apb_write(ADDR_CONFIG, CONFIG_RESET);
    apb_write(ADDR_FLAG, FLAG_RESET);
    apb_write(ADDR_IRQ_ENABLE, '0);

    $display("read-only registers ignore writes");
    for (int k = 0; k < PARTITIONS; k++) begin
      apb_write_any(ADDR_COMMITTED + 12'(8 * k), 32'h0000_FFFF);
      apb_write_any(ADDR_LATE + 12'(8 * k), 32'h0000_FFFF);
    end
    apb_write_any(ADDR_MON_STATUS, 32'hFFFF_FFFF);
    apb_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    for (int i = 0; i < CLK_REGISTERS; i++) apb_expect(register_address[i], register_reset[i], "after writes");

    $display("unmapped addresses");
    unmapped[0] = 12'h014;
    unmapped[1] = 12'h018;
    unmapped[2] = 12'h03C;
    unmapped[3] = 12'h088;
    unmapped[4] = 12'h08C;
    unmapped[5] = 12'h0C0;
    unmapped[6] = 12'h100;
    unmapped[7] = 12'h404;
    unmapped[8] = 12'h808;
    unmapped[9] = 12'hFFC;
    for (int i = 0; i < 10; i++) begin
      apb_expect_error(1'b1, unmapped[i]);
      apb_expect_error(1'b0, unmapped[i]);
    end
    for (int i = 0; i < CLK_REGISTERS; i++) apb_expect(register_address[i], register_reset[i], "after unmapped writes");
    apb_expect(ADDR_MON_CTRL, '0, "after unmapped writes");

    test_monitor();
    test_release_writes();

    $display("counters and interrupt through case %s", case_name);
    configure_case();
    if (irq !== 1'b0) fail("irq high before any late event");
    run_case();
    check_counters({"case ", case_name});
    late_partition = -1;
    other_partition = -1;
    late_seen = '0;
    for (int k = 0; k < PARTITIONS; k++) begin
      late_seen[k] = expected_counts[8 + k] != 16'd0;
      if (late_seen[k] && late_partition < 0) late_partition = k;
      if (!late_seen[k] && other_partition < 0) other_partition = k;
    end
    if (late_partition < 0) begin
      fail({"case ", case_name, " has no late event, so IRQ_STATUS cannot be tested"});
      return;
    end

    // mask: an enable on a quiet partition only
    if (other_partition >= 0) begin
      apb_write(ADDR_IRQ_ENABLE, 32'(1 << other_partition));
      irq_enable_shadow = 32'(1 << other_partition);
      wait_pclk(8);
      if (irq !== 1'b0) fail("irq high with only a quiet partition enabled");
    end
    apb_write(ADDR_IRQ_ENABLE, 32'(1 << late_partition));
    irq_enable_shadow = 32'(1 << late_partition);
    wait_pclk(8);
    if (irq !== 1'b1) fail($sformatf("irq low with partition %0d late and enabled", late_partition));

    // clear on write of one
    apb_write(ADDR_IRQ_STATUS, '0);
    apb_expect(ADDR_IRQ_STATUS, {24'd0, late_seen}, "IRQ_STATUS after writing 0");
    apb_write(ADDR_IRQ_STATUS, 32'(1 << late_partition));
    late_seen[late_partition] = 1'b0;
    apb_expect(ADDR_IRQ_STATUS, {24'd0, late_seen}, "IRQ_STATUS after clearing one bit");
    wait_pclk(8);
    if (irq !== 1'b0) fail("irq still high after its status bit was cleared");
    apb_write(ADDR_IRQ_ENABLE, 32'h0000_00FF);
    irq_enable_shadow = 32'h0000_00FF;
    wait_pclk(8);
    if (irq !== (late_seen != 8'd0)) fail("irq does not follow the remaining status bits");
    apb_write(ADDR_IRQ_STATUS, 32'h0000_00FF);
    apb_expect(ADDR_IRQ_STATUS, '0, "IRQ_STATUS after clearing all");
    wait_pclk(8);
    if (irq !== 1'b0) fail("irq high with IRQ_STATUS clear");
    for (int k = 0; k < PARTITIONS; k++) begin
      apb_expect(ADDR_COMMITTED + 12'(8 * k), {16'd0, expected_counts[k]}, "counters after IRQ writes");
      apb_expect(ADDR_LATE + 12'(8 * k), {16'd0, expected_counts[8 + k]}, "counters after IRQ writes");
    end
  endtask

  // thermal monitor: 400, 401, then 400 again once presetn has dropped the enable
  task automatic wait_conversion(input logic [9:0] code, input string label);
    logic [31:0] read_data;
    bit error;
    int polls;
    polls = 0;
    do begin
      apb_read(ADDR_MON_STATUS, read_data, error);
      polls++;
    end while (read_data[0] !== 1'b1 && polls < 40);
    if (read_data[0] !== 1'b1) begin
      fail($sformatf("%s: no result after %0d polls", label, polls));
    end else if (read_data !== {6'd0, code, 15'd0, 1'b1}) begin
      fail($sformatf("%s: MON_STATUS %08h, expected code %0d", label, read_data, code));
    end else begin
      $display("%s: temperature code %0d", label, read_data[25:16]);
    end
  endtask

  task automatic test_monitor();
    logic [31:0] read_data;
    bit error;

    $display("thermal monitor");
    apb_write(ADDR_MON_CTRL, 32'h0000_0002);
    wait_pclk(20);
    apb_expect(ADDR_MON_STATUS, '0, "start while disabled");
    apb_write(ADDR_MON_CTRL, 32'h0000_0001);
    apb_expect(ADDR_MON_CTRL, 32'h0000_0001, "MON_CTRL");
    apb_write(ADDR_MON_CTRL, 32'h0000_0003);
    apb_expect(ADDR_MON_CTRL, 32'h0000_0001, "MON_CTRL start bit");
    wait_conversion(10'd400, "first conversion");
    apb_write(ADDR_MON_CTRL, 32'h0000_0003);
    apb_read(ADDR_MON_STATUS, read_data, error);
    if (read_data[0] !== 1'b0) fail("MON_STATUS result valid did not clear at a new start");
    wait_conversion(10'd401, "second conversion");
    wait_pclk(4);
    pulse_presetn(0.7);
    wait_pclk(6);
    apb_expect(ADDR_MON_CTRL, '0, "MON_CTRL after presetn");
    apb_expect(ADDR_MON_STATUS, '0, "MON_STATUS after presetn");
    apb_write(ADDR_MON_CTRL, 32'h0000_0001);
    apb_write(ADDR_MON_CTRL, 32'h0000_0003);
    wait_conversion(10'd400, "conversion after presetn");
    apb_write(ADDR_MON_CTRL, '0);
  endtask

  // Writes whose SETUP phase is sampled at the first or second pclk edge after presetn rises, while the pclk
  // logic is still in reset. Each must end with pslverr and leave its register alone.
  task automatic test_release_writes();
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    bit error;
    int status;
    int cycles;
    int round;
    string label;

    $display("writes in the release of presetn");
    apb_write(ADDR_IRQ_ENABLE, 32'h0000_005A);
    round = 0;
    for (int setup_edge = 1; setup_edge <= 2; setup_edge++) begin
      for (int target = 0; target < 3; target++) begin
        address = target == 2 ? ADDR_IRQ_ENABLE : ADDR_MON_CTRL;
        data = target == 0 ? 32'h0000_0001 : (target == 1 ? 32'h0000_0003 : 32'h0000_00A5);
        label = $sformatf("write of %08h to %03h with SETUP at edge %0d after presetn", data, address, setup_edge);

        // release presetn between edges after 12 to 20 ns, then start the transfer in a low phase
        @(negedge pclk);
        #(0.7);
        presetn = 1'b0;
        #(PRESETN_MIN_NS + 1.6 * round);
        presetn = 1'b1;
        if (pclk) @(negedge pclk);
        repeat (setup_edge - 1) @(negedge pclk);
        apb_transfer(1'b1, address, data, read_data, error, status, cycles);
        if (status != XFER_DONE) begin
          fail($sformatf("%s: no pready after %0d cycles", label, cycles));
        end else if (!error) begin
          fail($sformatf("%s: completed without pslverr", label));
        end else if (read_data !== '0) begin
          fail($sformatf("%s: pslverr with read data %08h", label, read_data));
        end

        // the write must not reach the register, and no conversion may start
        if (address == ADDR_MON_CTRL) begin
          apb_expect(ADDR_MON_CTRL, '0, label);
          wait_pclk(20);
          apb_expect(ADDR_MON_STATUS, '0, label);
          apb_write(ADDR_MON_CTRL, 32'h0000_0003);
          wait_conversion(10'd400, {"first conversion after a ", label});
          apb_write(ADDR_MON_CTRL, '0);
        end else begin
          apb_expect(ADDR_IRQ_ENABLE, 32'h0000_005A, label);
        end
        $display("%s: done", label);
        round++;
      end
    end
    apb_write(ADDR_IRQ_ENABLE, '0);
  endtask

  // The monitor must not convert on what its control flops held before or as presetn asserted. The first
  // access of the run enables it without a start.
  task automatic test_monitor_start();
    $display("thermal monitor enabled after power-up");
    apb_write(ADDR_MON_CTRL, 32'h0000_0001);
    wait_clk(200);
    apb_expect(ADDR_MON_STATUS, '0, "MON_STATUS after power-up and an enable");

    // assert presetn in the pclk cycle after a start was written, before the start reaches the monitor
    $display("presetn right after a start");
    apb_write(ADDR_MON_CTRL, 32'h0000_0003);
    #(0.3);
    presetn = 1'b0;
    #(PRESETN_MIN_NS);
    presetn = 1'b1;
    wait_pclk(4);
    apb_write(ADDR_MON_CTRL, 32'h0000_0001);
    wait_clk(200);
    apb_expect(ADDR_MON_STATUS, '0, "MON_STATUS after presetn caught a start");
    apb_write(ADDR_MON_CTRL, 32'h0000_0003);
    wait_conversion(10'd400, "first conversion after presetn caught a start");
    apb_write(ADDR_MON_CTRL, '0);
  endtask

  // +test=resets
  task automatic test_resets();
    logic [31:0] read_data;
    bit error;
    bit first_error;
    bit aborted;
    int status;
    int cycles;
    int transfer_cycles;
    int released;
    bit transfer_done;

    $display("case %s with a changed configuration", case_name);
    configure_case();
    apb_write(ADDR_IRQ_ENABLE, 32'h0000_00A5);
    irq_enable_shadow = 32'h0000_00A5;
    run_case();
    check_counters({"case ", case_name});

    // Disable and enable every partition, then run the case again. The trackers keep their committed
    // quadrants and offsets and acquire again, and the running rotations keep what the first pass left.
    $display("case %s again after disabling the partitions", case_name);
    apb_write(ADDR_CTRL, '0);
    wait_clk(200);
    add_base_rotation_from_case();
    configure_case();
    run_case();
    check_counters({"case ", case_name, " after disable and enable"}, 2);

    // presetn alone in steady traffic
    $display("presetn alone in traffic");
    apb_write(ADDR_CTRL, '0);
    apb_write(ADDR_MON_CTRL, 32'h0000_0001);
    read_clk_registers();
    add_base_rotation_from_case();
    set_drive(DRIVE_STEADY);
    wait_clk(200);
    fork
      pulse_presetn(0.9);
      begin
        @(negedge presetn);
        wait_pclk(2);
        if (irq !== 1'b0) fail("irq high during presetn");
      end
    join
    access_after_reset(ADDR_CONFIG, snapshot[1], "presetn");
    wait_pclk(4);
    expect_clk_registers(1'b0, "after presetn");
    apb_expect(ADDR_MON_CTRL, '0, "MON_CTRL after presetn");
    wait_clk(200);

    // rst_n alone, cr_valid low through the reset
    $display("rst_n alone in traffic");
    set_drive(DRIVE_IDLE);
    wait_clk(3);
    pulse_rst_n(1.3);
    access_after_reset(ADDR_CONFIG, CONFIG_RESET, "rst_n");
    released = cycle;
    wait_pclk(10);
    expect_clk_registers(1'b1, "after rst_n");
    while (cycle - released < 140) @(posedge clk);
    $display("dm_valid low for %0d cycles after rst_n", cycle - released);
    clear_base_rotation();
    set_drive(DRIVE_STEADY);
    wait_clk(300);
    set_drive(DRIVE_IDLE);
    wait_drain();

    $display("case %s after rst_n", case_name);
    irq_enable_shadow = '0;
    configure_case();
    run_case();
    check_counters({"case ", case_name, " after rst_n"});
    apb_write(ADDR_CTRL, '0);

    // length of an undisturbed transfer across the bridge
    @(negedge pclk);
    apb_transfer(1'b1, ADDR_FLAG, 32'h0000_0155, read_data, error, status, transfer_cycles);
    if (status != XFER_DONE || error) fail("undisturbed write to FLAG failed");
    transfer_cycles = transfer_cycles + 1;
    $display("a transfer across the bridge takes %0d pclk cycles", transfer_cycles);

    // rst_n in each cycle of a write and of a read
    for (int i = 0; i <= transfer_cycles; i++) begin
      for (int write = 1; write >= 0; write--) begin
        apb_write(ADDR_FLAG, 32'h0000_0155);
        apb_expect(ADDR_FLAG, 32'h0000_0155, "FLAG before rst_n");
        @(negedge pclk);
        transfer_done = 1'b0;
        fork
          begin
            apb_transfer(write[0], ADDR_FLAG, 32'h0000_02AA, read_data, error, status, cycles);
            transfer_done = 1'b1;
          end
          begin
            repeat (i) @(negedge pclk);
            #(0.4 + 0.3 * (i % 4));
            rst_n = 1'b0;
            #(RST_N_MIN_NS);
            rst_n = 1'b1;
            if (transfer_done) access_after_reset(ADDR_FLAG, FLAG_RESET, "rst_n");
          end
        join
        if (status != XFER_DONE) begin
          fail($sformatf("rst_n in cycle %0d of a %s: no pready after %0d cycles", i, choose(write, "write", "read"),
                         cycles));
        end else if (!write && error && read_data !== '0) begin
          fail($sformatf("rst_n in cycle %0d of a read: pslverr with data %08h", i, read_data));
        end else if (!write && !error && read_data !== 32'h0000_0155) begin
          fail($sformatf("rst_n in cycle %0d of a read: data %08h, expected 00000155", i, read_data));
        end
        wait_pclk(10);
        apb_expect(ADDR_FLAG, FLAG_RESET, $sformatf("FLAG after rst_n in cycle %0d of a %s", i,
                                                     choose(write, "write", "read")));
        wait_pclk(20);
        apb_expect(ADDR_FLAG, FLAG_RESET, "FLAG later");
      end
    end
    $display("rst_n in each of %0d cycles of a transfer: done", transfer_cycles + 1);

    // presetn in each cycle of a write; the master drops the transfer under reset
    for (int i = 0; i <= transfer_cycles; i++) begin
      apb_write(ADDR_FLAG, 32'h0000_0155);
      @(negedge pclk);
      transfer_done = 1'b0;
      fork
        begin
          apb_transfer(1'b1, ADDR_FLAG, 32'h0000_02AA, read_data, error, status, cycles);
          transfer_done = 1'b1;
        end
        begin
          repeat (i) @(negedge pclk);
          #(0.4 + 0.3 * (i % 4));
          presetn = 1'b0;
          #(PRESETN_MIN_NS);
          presetn = 1'b1;
        end
      join
      if (status == XFER_TIMEOUT) fail($sformatf("presetn in cycle %0d of a write: no pready", i));
      if (status == XFER_DONE && error) fail($sformatf("presetn in cycle %0d of a write: pslverr", i));
      aborted = status == XFER_ABORTED;

      // write in the first cycle after the reset, then make sure the dropped write does not come back
      apb_transfer(1'b1, ADDR_FLAG, 32'h0000_00F0, read_data, first_error, status, cycles);
      if (status != XFER_DONE) fail($sformatf("write in the first cycle after presetn (cycle %0d): no pready", i));
      wait_pclk(10);
      apb_read(ADDR_FLAG, read_data, error);
      if (error) begin
        fail($sformatf("FLAG read after presetn in cycle %0d gave pslverr", i));
      end else if (!first_error && read_data !== 32'h0000_00F0) begin
        fail($sformatf("FLAG after presetn in cycle %0d reads %08h, written 000000f0", i, read_data));
      end else if (first_error && read_data !== 32'h0000_02AA && !(aborted && read_data === 32'h0000_0155)) begin
        fail($sformatf("FLAG after presetn in cycle %0d reads %08h, the write under reset %s", i, read_data,
                       choose(aborted, "was dropped", "completed")));
      end
      wait_pclk(30);
      apb_expect(ADDR_FLAG, read_data, $sformatf("FLAG later after presetn in cycle %0d", i));
    end
    $display("presetn in each of %0d cycles of a transfer: done", transfer_cycles + 1);

    // both resets together from a disturbed state
    $display("both resets together in random traffic");
    apb_write(ADDR_CONFIG, {4'd0, 12'd24, 4'd3, 4'd5, 1'b0, 3'd4, 2'd0, 2'(bench_random() % 4)});
    apb_write(ADDR_FLAG, 32'h0000_0100);
    apb_write(ADDR_IRQ_ENABLE, 32'h0000_00FF);
    apb_write(ADDR_CTRL, 32'h0000_00FF);
    apb_write(ADDR_MON_CTRL, 32'h0000_0003);
    set_drive(DRIVE_RANDOM);
    wait_clk(1500);
    @(negedge pclk);
    fork
      apb_transfer(1'b1, ADDR_IRQ_ENABLE, 32'h0000_0011, read_data, error, status, cycles);
      begin
        @(negedge pclk);
        #(1.1);
        drive_mode = DRIVE_IDLE;
        rst_n = 1'b0;
        presetn = 1'b0;
        #(PRESETN_MIN_NS);
        presetn = 1'b1;
        #(RST_N_MIN_NS - PRESETN_MIN_NS);
        rst_n = 1'b1;
      end
    join
    if (status == XFER_TIMEOUT) fail("transfer under both resets: no pready");
    access_after_reset(ADDR_CTRL, '0, "both resets");
    released = cycle;
    wait_pclk(10);
    expect_clk_registers(1'b1, "after both resets");
    apb_expect(ADDR_MON_CTRL, '0, "MON_CTRL after both resets");
    if (irq !== 1'b0) fail("irq high after both resets");
    while (cycle - released < 140) @(posedge clk);
    $display("dm_valid low for %0d cycles after both resets", cycle - released);
    clear_base_rotation();
    set_drive(DRIVE_STEADY);
    wait_clk(400);
    set_drive(DRIVE_IDLE);
    wait_drain();
  endtask

  // hold the slip for length words, then read COMMITTED of both slipping partitions
  task automatic share_slip(input int share, input int threshold, input int length, input int commits);
    logic [31:0] read_data;
    bit error;
    int partition;

    @(posedge clk);
    share_slip_left = length;
    wait_clk(length + SHARE_WAIT_CYCLES);
    for (int p = 0; p < 2; p++) begin
      partition = p == 0 ? share_partition_x : share_partition_y;
      share_committed[partition] += 16'(commits);
      apb_read(ADDR_COMMITTED + 12'(8 * partition), read_data, error);
      if (error || read_data !== {16'd0, share_committed[partition]}) begin
        fail($sformatf("share %0d (threshold %0d of 8): a slip of %0d words on partition %0d %s %s %0d, expected %0d",
                       share, threshold, length, partition, choose(p == 0, "X", "Y"),
                       $sformatf("leaves COMMITTED_%0d at", partition), read_data[15:0], share_committed[partition]));
        share_committed[partition] = read_data[15:0];
      end
    end
  endtask

  // share field: every value reads back, and 1 to 4 reach the partitions as 5
  task automatic test_share();
    logic [31:0] config_word;
    logic [31:0] read_data;
    bit error;
    logic [15:0] late [PARTITIONS];
    int threshold;

    $display("share field: threshold at W = 8 for shares 0 to 7");
    apb_write(ADDR_CTRL, '0);
    apb_write(ADDR_FLAG, FLAG_RESET);
    set_drive(DRIVE_SHARE);

    // Disabling keeps the committed quadrants and offsets of the traffic before, so let one acquisition learn
    // them away against the steady phase of this traffic before anything is counted.
    apb_write(ADDR_CONFIG, CONFIG_DRIFT | 32'h0040_0000);
    apb_write(ADDR_CTRL, 32'h0000_00FF);
    wait_clk(SHARE_ACQUIRE_CYCLES);
    apb_write(ADDR_CTRL, '0);
    for (int k = 0; k < PARTITIONS; k++) begin
      apb_read(ADDR_COMMITTED + 12'(8 * k), read_data, error);
      if (error) fail($sformatf("share field: read of COMMITTED_%0d gave pslverr", k));
      share_committed[k] = read_data[15:0];
      apb_read(ADDR_LATE + 12'(8 * k), read_data, error);
      if (error) fail($sformatf("share field: read of LATE_%0d gave pslverr", k));
      late[k] = read_data[15:0];
    end

    for (int share = 0; share < 8; share++) begin
      threshold = share == 0 ? 8 : (share < 5 ? 5 : share);
      share_partition_x = share;
      share_partition_y = (share + 4) % PARTITIONS;
      config_word = (CONFIG_DRIFT & ~32'h0000_0070) | 32'(share << 4);
      apb_write(ADDR_CTRL, '0);
      apb_write(ADDR_CONFIG, config_word);
      apb_expect(ADDR_CONFIG, config_word, $sformatf("share %0d", share));
      apb_write(ADDR_CTRL, 32'h0000_00FF);
      wait_clk(SHARE_SETTLE_CYCLES);

      // One word short of the threshold must not propose. At the threshold the slip and the return
      // to phase 0 are each committed once.
      share_slip(share, threshold, threshold - 1, 0);
      share_slip(share, threshold, threshold, 2);
      $display("share %0d: CONFIG reads %08h, threshold %0d of 8 (partition %0d X, partition %0d Y)", share,
               config_word, threshold, share_partition_x, share_partition_y);
    end

    // check that no other partition committed and nothing was late
    apb_write(ADDR_CTRL, '0);
    set_drive(DRIVE_IDLE);
    wait_drain();
    for (int k = 0; k < PARTITIONS; k++) begin
      apb_expect(ADDR_COMMITTED + 12'(8 * k), {16'd0, share_committed[k]}, "share field");
      apb_expect(ADDR_LATE + 12'(8 * k), {16'd0, late[k]}, "share field");
    end
    apb_write(ADDR_CONFIG, CONFIG_RESET);
    $display("share field: 8 values checked, COMMITTED %0d %0d %0d %0d %0d %0d %0d %0d",
             share_committed[0], share_committed[1], share_committed[2], share_committed[3], share_committed[4],
             share_committed[5], share_committed[6], share_committed[7]);
  endtask

  // take the running rotations from the words that left last
  task automatic learn_base_rotation();
    for (int k = 0; k < PARTITIONS; k++) begin
      if (learned_x[k] < 0 || learned_y[k] < 0 || learned_run[k] < LEARN_WORDS) begin
        fail($sformatf("partition %0d: no steady rotation to learn (X %s, Y %s over the last %0d words)", k,
                       rotation_text(learned_x[k]), rotation_text(learned_y[k]), learned_run[k]));
      end else begin
        base_rotation_x[k] = 2'(learned_x[k]);
        base_rotation_y[k] = 2'(learned_y[k]);
      end
    end
    $display("running rotations (X, Y): %0d %0d, %0d %0d, %0d %0d, %0d %0d, %0d %0d, %0d %0d, %0d %0d, %0d %0d",
             base_rotation_x[0], base_rotation_y[0], base_rotation_x[1], base_rotation_y[1],
             base_rotation_x[2], base_rotation_y[2], base_rotation_x[3], base_rotation_y[3],
             base_rotation_x[4], base_rotation_y[4], base_rotation_x[5], base_rotation_y[5],
             base_rotation_x[6], base_rotation_y[6], base_rotation_x[7], base_rotation_y[7]);
  endtask

  // +test=disable
  task automatic test_disable();
    logic [31:0] read_data;
    bit error;

    $display("case %s from reset", case_name);
    configure_case();
    run_case();
    check_counters({"case ", case_name});

    // Slip the Y phase of partition 0 every 16 words at W = 8 with no acquisition, so that a proposal is
    // outstanding for about a third of the time, and disable the partition many times at spread moments.
    // Whatever the disable meets, the partition must come back free of the proposal it left.
    $display("partition 0 disabled %0d times while it proposes", DISABLE_ROUNDS);
    apb_write(ADDR_CTRL, '0);
    apb_write(ADDR_CONFIG, CONFIG_DRIFT);
    apb_write(ADDR_FLAG, FLAG_RESET);
    apb_write(ADDR_CTRL, 32'h0000_00FF);
    drift_slipping = 1'b1;
    set_drive(DRIVE_DRIFT);
    wait_clk(100);
    for (int round = 0; round < DISABLE_ROUNDS; round++) begin
      apb_write(ADDR_CTRL, 32'h0000_00FE);
      wait_pclk(round % 3);
      apb_write(ADDR_CTRL, 32'h0000_00FF);
      wait_pclk(4 + (round * 5) % 7);
    end
    wait_clk(100);

    // stop proposals and let the table retire, then learn what the words carry
    apb_write(ADDR_CTRL, '0);
    drift_slipping = 1'b0;
    for (int k = 0; k < PARTITIONS; k++) learned_run[k] = 0;
    wait_clk(400);
    set_drive(DRIVE_IDLE);
    wait_drain();
    learn_base_rotation();

    // run the case again on top of the counters and rotations left behind
    for (int i = 0; i < 16; i++) begin
      apb_read(register_address[5 + i], read_data, error);
      if (error) fail($sformatf("read of %03h gave pslverr", register_address[5 + i]));
      counter_base[i] = read_data[15:0];
    end
    apb_write(ADDR_IRQ_STATUS, 32'h0000_00FF);
    if (after_name != case_name) begin
      case_name = after_name;
      if (!load_case(case_name)) return;
    end
    $display("case %s after the disables", case_name);
    configure_case();
    run_case();
    check_counters({"case ", case_name, " after the disables"});
    test_reenable();
  endtask

  // A slip committed before a disable stays committed after the enable. With acquire length 0 the partition
  // does not relearn its offset, so nothing may take the old slip for a new one.
  task automatic test_reenable();
    int enabled;

    $display("partition 0 X slips at word %0d, then every partition is disabled and enabled, CONFIG %08h",
             STEP_WORD, CONFIG_STEP);
    reset_clk_logic();
    apb_write(ADDR_CONFIG, CONFIG_STEP);
    apb_write(ADDR_FLAG, FLAG_RESET);
    apb_write(ADDR_CTRL, 32'h0000_00FF);
    step_words = 0;
    set_drive(DRIVE_STEP);
    while (step_words < STEP_WORD + STEP_SETTLE_WORDS) @(posedge clk);
    apb_expect(ADDR_COMMITTED, 32'd1, "slip of partition 0 X");

    // disable, write CONFIG again and enable while the subcarrier keeps its slip
    apb_write(ADDR_CTRL, '0);
    apb_write(ADDR_CONFIG, CONFIG_STEP);
    apb_write(ADDR_CTRL, 32'h0000_00FF);
    enabled = step_words;
    $display("partitions enabled again at word %0d", enabled);

    // read the count early, before any word that a second commit would turn has left
    wait_clk(40);
    apb_expect(ADDR_COMMITTED, 32'd1, "COMMITTED_0 soon after the enable");
    while (step_words < enabled + STEP_HOLD_WORDS) @(posedge clk);
    set_drive(DRIVE_IDLE);
    wait_drain();
    for (int k = 0; k < PARTITIONS; k++) begin
      apb_expect(ADDR_COMMITTED + 12'(8 * k), 32'(k == 0), $sformatf("%0d words after the enable", STEP_HOLD_WORDS));
      apb_expect(ADDR_LATE + 12'(8 * k), '0, $sformatf("%0d words after the enable", STEP_HOLD_WORDS));
    end
    $display("re-enable: %0d words after the enable, %0d errors", STEP_HOLD_WORDS, error_count);
  endtask

  // plain case run: configure, run and check as the case files say
  task automatic play_case();
    configure_case();
    run_case();
    check_counters({"case ", case_name});
    if (case_name == "workload") print_throughput();
    if (has_probe) measure_commit_latency();
  endtask

  // Reset the clk logic between cases. Disabling keeps the trackers' committed quadrants and offsets, and the
  // case files start from reset.
  task automatic reset_clk_logic();
    set_drive(DRIVE_IDLE);
    wait_drain();
    pulse_rst_n(1.3);
    wait_pclk(10);
    clear_base_rotation();
    for (int i = 0; i < 16; i++) counter_base[i] = '0;
    irq_enable_shadow = '0;
  endtask

  // cases named by +then, each as in a run of its own
  task automatic play_then_cases();
    foreach (then_names[i]) begin
      case_name = then_names[i];
      if (!load_case(case_name)) return;
      $display("case %s follows, case %0d of %0d in this run", case_name, i + 2, then_names.size() + 1);
      reset_clk_logic();
      play_case();
    end
  endtask

  function automatic void split_names(input string text);
    int first;
    first = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (i > first) then_names.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  // watchdog
  task automatic start_watchdog(input int clk_cycles);
    fork
      begin
        #(real'(clk_cycles) * period_ns);
        fail($sformatf("watchdog: run not finished after %0d clk cycles", clk_cycles));
        finish_run();
      end
    join_none
  endtask

  // main sequence
  initial begin
    bit known;
    string then_text;
    int then_cycles;
    known = 1'b0;
    then_cycles = 0;
    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (test_name == "resets" && case_name == "") case_name = "slip90";
    if (test_name == "apb" && case_name == "") case_name = "bubbles";
    if (test_name == "disable" && case_name == "") case_name = "deep_start";
    if (!$value$plusargs("after=%s", after_name)) after_name = case_name;
    if ($value$plusargs("then=%s", then_text)) split_names(then_text);
    $display("run: test %s, case %s%s", choose(test_name == "", "case", test_name), case_name,
             choose(then_names.size() > 0, {", then ", then_text}, ""));

    if (test_name != "" && test_name != "resets" && test_name != "apb" && test_name != "disable") begin
      fail({"unknown test ", test_name});
      finish_run();
    end else if (case_name == "") begin
      fail("no +case or +test given");
      finish_run();
    end else begin
      // read every case of the run before the first word, so that a missing file fails at once
      foreach (then_names[i]) begin
        if (load_case(then_names[i])) then_cycles += case_length + CASE_OVERHEAD_CYCLES;
      end
      if (error_count > 0 || !load_case(case_name)) finish_run();
    end

    if (finished) begin
      known = 1'b1;
    end else if (test_name == "resets") begin
      start_watchdog(3 * case_length + 40000 + then_cycles);

      // Hold both resets from time 0, so that no pclk edge comes before them, from whatever state the
      // design starts in. presetn is released first.
      fork
        begin
          #(PRESETN_START_NS);
          presetn = 1'b1;
        end
        begin
          #(RST_N_MIN_NS);
          rst_n = 1'b1;
        end
      join
      wait_pclk(12);
      test_monitor_start();
      test_resets();
      play_then_cases();
      known = 1'b1;
    end else begin
      start_watchdog((test_name == "disable" ? 3 : 1) * case_length + 20000 + then_cycles);
      reset_all(40.0);
      if (test_name == "apb") begin
        test_registers();
        test_share();
        play_then_cases();
        known = 1'b1;
      end else if (test_name == "disable") begin
        test_disable();
        play_then_cases();
        known = 1'b1;
      end else if (test_name == "") begin
        play_case();
        play_then_cases();
        print_latency();
        known = 1'b1;
      end
    end

    if (!known) fail({"unknown test ", test_name});
    if (latency_reference != 0) $display("symbol latency %0d cycles", latency_reference);
    finish_run();
  end

endmodule
