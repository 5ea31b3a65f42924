`timescale 1ns/1ps

module pampero_tb;

  // REGISTER MAP
  localparam logic [15:0] CTRL        = 16'h0000;
  localparam logic [15:0] STATUS      = 16'h0001;
  localparam logic [15:0] PEAK_THR    = 16'h0002;
  localparam logic [15:0] EBIN_THR    = 16'h0003;
  localparam logic [15:0] RANGE_MISS  = 16'h0004;
  localparam logic [15:0] FRAME_ABORT = 16'h0005;
  localparam logic [15:0] XING        = 16'h0006;

  localparam logic [15:0] PEAK_THR_RESET = 16'h0010;
  localparam logic [15:0] EBIN_THR_RESET = 16'h0100;
  localparam logic [15:0] STRIP_RESET    = 16'h0080;

  // RING STATUS
  localparam logic [1:0] PERFORMED  = 2'b01;
  localparam logic [1:0] CORE_RESET = 2'b10;
  localparam logic [1:0] REFUSED    = 2'b11;

  localparam int LATENCY      = 14;
  localparam int WIN          = 10;
  localparam int ANSWER_LIMIT = 40;        // ring cycles from the last bit to the reply
  localparam int FORWARD_LIMIT = 4;
  localparam int MAX_LINES    = 8192;
  localparam int MAX_CONFIG   = 4096;      // entries, two a line
  localparam int MAX_STATUS   = 512;
  localparam real CORE_RESET_NS  = 500.0;
  localparam int RING_RESET_CYCLES = 3;
  localparam real WATCHDOG_NS = 8.0e6;
  localparam real SWEEP_WATCHDOG_NS = 2.0e7;

  localparam string REPLAY_CASE = "frames";

  localparam int EXACT      = 0;           // valid and data as given
  localparam int VALID_ONLY = 1;           // valid set, data not predicted

  localparam int TRAFFIC_IDLE   = 0;
  localparam int TRAFFIC_CASE   = 1;
  localparam int TRAFFIC_RANDOM = 2;

  function automatic logic [15:0] strip_register(int sector, int strip);
    return 16'h1000 + 16'(sector * 'h80 + strip);
  endfunction

  function automatic logic [15:0] sector_status(int sector);
    return 16'h1040 + 16'(sector * 'h80);
  endfunction

  function automatic logic [15:0] table_word(int number, int word);
    return 16'h2000 + 16'(number * 'h200 + word);
  endfunction

  // PINS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic ring_di = 1'b0;
  wire ring_do;
  logic [127:0] strip_data [4] = '{default: '0};
  logic [3:0] strip_valid = '0;
  logic [3:0] strip_first = '0;
  logic [47:0] clu_data = '0;
  logic [1:0] clu_valid = '0;
  logic clu_first = 1'b0;
  logic [7:0] clu_bx = '0;
  logic clu_bcr = 1'b0;
  wire [31:0] res_data;
  wire [1:0] res_valid;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  pampero dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_di        (ring_di),
    .ring_do        (ring_do),
    .s0_strip_data  (strip_data[0]),
    .s0_strip_valid (strip_valid[0]),
    .s0_strip_first (strip_first[0]),
    .s1_strip_data  (strip_data[1]),
    .s1_strip_valid (strip_valid[1]),
    .s1_strip_first (strip_first[1]),
    .s2_strip_data  (strip_data[2]),
    .s2_strip_valid (strip_valid[2]),
    .s2_strip_first (strip_first[2]),
    .s3_strip_data  (strip_data[3]),
    .s3_strip_valid (strip_valid[3]),
    .s3_strip_first (strip_first[3]),
    .clu_data       (clu_data),
    .clu_valid      (clu_valid),
    .clu_first      (clu_first),
    .clu_bx         (clu_bx),
    .clu_bcr        (clu_bcr),
    .res_data       (res_data),
    .res_valid      (res_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // FAILURES
  int failures = 0;
  int max_failures = 20;
  int cycle = 0;
  int ring_cycle = 0;

  function automatic void fail(string message);
    if (failures >= max_failures)
      return;
    failures++;
    $display("FAIL cycle %0d ring %0d: %s", cycle, ring_cycle, message);
    if (failures >= max_failures) begin
      $display("BENCH FAIL after %0d failures", failures);
      $finish;
    end
  endfunction

  // RANDOM NUMBERS
  logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // CLOCKS
  real period_ns = 8.333;
  real drive_ns = 2.0;
  real mid_ns = 4.0;
  real ring_offset_ns = 3.0;
  real ring_period_ns = 100.0;
  int seed = 0;
  string test_name = "";
  int period_ps = 8333;
  int core_reset_cycles = 61;

  task automatic run_clock();
    int high_ps;
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(real'(high_ps) / 1000.0) clk = 1'b0;
    end
  endtask

  task automatic run_ring_clock();
    #(ring_offset_ns);
    forever begin
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
      #(ring_period_ns / 2.0);
    end
  endtask

  // Main-thread actions happen at mid-cycle so that they never race the driver or the checker.
  task automatic at_mid();
    @(posedge clk);
    #(mid_ns);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #(mid_ns);
  endtask

  // CORE STATE KNOWN TO THE BENCH
  int core_high_edges = 0;
  bit run_state = 1'b0;
  logic [9:0] ebin_threshold = 10'd256;
  int peak_threshold = 16;
  logic [15:0] table_value [2][512];
  bit table_known [2][512];
  bit counter_running = 1'b0;
  int counter_phase = 0;
  int crossing = 0;
  int written_count = 0;
  bit written_known = 1'b1;
  bit written_lower = 1'b0;                // written_count is only a lower bound
  int last_bcr_cycle = -1;
  int range_miss_count = 0;
  int frame_abort_count = 0;
  bit counts_known = 1'b1;

  // EXPECTED RESULTS
  int expect_kind [2][256];
  int expect_line [256];
  logic expect_valid [2][256];
  logic [15:0] expect_data [2][256];
  bit check_on = 1'b0;

  function automatic void expect_result(int at_cycle, int lane, int kind, logic valid, logic [15:0] data);
    expect_kind[lane][at_cycle % 256] = kind;
    expect_valid[lane][at_cycle % 256] = valid;
    expect_data[lane][at_cycle % 256] = data;
  endfunction

  function automatic void flush_expectations();
    for (int lane = 0; lane < 2; lane++)
      for (int slot = 0; slot < 256; slot++)
        expect_result(slot, lane, EXACT, 1'b0, '0);
    foreach (expect_line[slot])
      expect_line[slot] = -1;
  endfunction

  // FRAME TRACKING AT THE PINS
  bit frame_active = 1'b0;
  int frame_position = 0;
  bit frame_in_range = 1'b0;
  bit frame_predictable = 1'b0;
  int frame_base [6];                      // table address less ebin, or -1 when not predicted
  int frame_cluster_count = 0;
  int frame_cluster_cycle [6];
  int frame_cluster_lane [6];
  logic [23:0] frame_cluster_word [6];
  int frame_cluster_base [6];

  // FIGURES
  bit measure = 1'b0;
  int frame_number = 0;
  int pending_cycle [2][$];
  int pending_frame [2][$];
  int frame_size [int];
  int frame_results [int];
  int full_crossings = 0;
  int traffic_first = -1;
  int traffic_last = -1;
  int latency_max = 0;

  function automatic void clear_frames();
    frame_active = 1'b0;
    frame_cluster_count = 0;
    for (int lane = 0; lane < 2; lane++) begin
      pending_cycle[lane].delete();
      pending_frame[lane].delete();
    end
  endfunction

  // TRAFFIC
  int traffic = TRAFFIC_IDLE;
  bit strips_flow = 1'b0;
  int strip_valid_rate = 16;               // of 16
  logic [3:0] misalign = '0;
  int bcr_at_cycle = -1;
  bit bcr_hold = 1'b0;                     // clu_bcr in every cycle
  int abort_rate = 0;                      // of 16
  int gap_rate = 4;                        // of 16
  bit full_frames = 1'b0;
  int in_range_rate = 8;                   // of 16
  int generator_position = -1;
  int idle_phase = 0;

  // DIRECTED FRAME
  int directed_position = -1;
  logic [7:0] directed_tag = '0;
  logic [23:0] directed_words [6];
  int directed_base [6];                   // table address less ebin, or -1 when not predicted
  bit directed_start = 1'b0;

  // STRIP PATTERNS
  // A pattern is sent with gain 1.0 and threshold 0, so it is also what the ring buffer stores.
  logic [7:0] pattern [4][48];             // sector, strip n
  bit pattern_flow = 1'b0;
  int pattern_crossing = -1;               // only in this crossing, zero strips in the others
  logic [7:0] ring_view [2][96];           // plane, global strip: what the next windows are cut from

  // PEAKS AND BINS
  function automatic logic [WIN*8-1:0] cut_window(int plane, int position);
    logic [WIN*8-1:0] window;
    int strip;
    window = '0;
    if (position < 96) begin
      for (int index = 0; index < WIN; index++) begin
        strip = position - WIN / 2 + index;
        if (strip >= 0 && strip < 96)
          window[8 * index +: 8] = ring_view[plane][strip];
      end
    end
    return window;
  endfunction

  function automatic void plane_bins(input logic [WIN*8-1:0] window, output int count, output int second,
                                     output int separation_bin, output int asymmetry_bin);
    int level [WIN + 1];
    int highest;
    int next;
    int run_end;
    int separation;
    int a;
    int b;
    for (int index = 0; index <= WIN; index++)
      level[index] = index < WIN ? int'(window[8 * index +: 8]) : 0;

    // Peaks in index order, keeping the two highest with ties to the lower index
    count = 0;
    highest = -1;
    next = -1;
    for (int index = 0; index < WIN; index++) begin
      if (level[index] < peak_threshold || level[index] <= (index > 0 ? level[index - 1] : 0))
        continue;
      run_end = index;
      while (run_end < WIN && level[run_end] == level[index])
        run_end++;
      if (level[run_end] >= level[index])
        continue;
      count++;
      if (highest < 0 || level[index] > level[highest]) begin
        next = highest;
        highest = index;
      end else if (next < 0 || level[index] > level[next]) begin
        next = index;
      end
    end

    second = next < 0 ? 0 : level[next];
    separation = next < 0 ? 0 : (highest > next ? highest - next : next - highest);
    separation_bin = separation <= 2 ? 0 : separation == 3 ? 1 : separation <= 5 ? 2 : 3;
    a = count == 0 ? 0 : 4 * (level[highest] - second);
    b = count == 0 ? 0 : level[highest] + second;
    asymmetry_bin = count == 0 ? 0 : int'(a >= b) + int'(a >= 2 * b) + int'(a >= 3 * b);
    if (count > 3)
      count = 3;
  endfunction

  // Table address less ebin of a cluster whose windows are cut from ring_view
  function automatic int window_base(logic [23:0] word);
    int count_x, second_x, separation_x, asymmetry_x;
    int count_y, second_y, separation_y, asymmetry_y;
    plane_bins(cut_window(0, int'(word[6:0])), count_x, second_x, separation_x, asymmetry_x);
    plane_bins(cut_window(1, int'(word[13:7])), count_y, second_y, separation_y, asymmetry_y);
    if (second_y > second_x)
      return count_x << 7 | count_y << 5 | separation_y << 3 | asymmetry_y << 1;
    return count_x << 7 | count_y << 5 | separation_x << 3 | asymmetry_x << 1;
  endfunction

  // CASE PLAYBACK
  logic [16:0] config_words [MAX_CONFIG];
  logic [580:0] stim_lines [MAX_LINES];
  logic [34:0] expect_lines [MAX_LINES];
  logic [31:0] cycles_words [1];
  logic [16:0] status_words [MAX_STATUS];
  int config_count = 0;
  int status_count = 0;
  int case_cycles = 0;
  int case_line = 0;
  bit case_done = 1'b0;
  string case_name = "";

  function automatic void apply_stim(logic [579:0] word);
    clu_bcr = word[579];
    clu_bx = word[578:571];
    clu_first = word[570];
    clu_valid = word[569:568];
    clu_data = word[567:520];
    for (int sector = 0; sector < 4; sector++) begin
      strip_first[sector] = word[130 * sector + 129];
      strip_valid[sector] = word[130 * sector + 128];
      strip_data[sector] = word[130 * sector +: 128];
    end
  endfunction

  function automatic void follow_counter(bit accepted);
    if (!rst_n) begin
      counter_running = 1'b0;
      counter_phase = 0;
      crossing = 0;
      written_count = 0;
      written_known = 1'b1;
      written_lower = 1'b0;
      return;
    end
    if (!accepted)
      return;

    // An aligned clu_bcr changes nothing.
    if (clu_bcr && !(counter_running && counter_phase == 2 && crossing == 255)) begin
      counter_running = 1'b1;
      counter_phase = 0;
      crossing = 0;
      written_count = 1;
      written_known = 1'b1;
      written_lower = 1'b0;
      last_bcr_cycle = cycle;
    end else if (counter_running) begin
      if (counter_phase == 2) begin
        counter_phase = 0;
        crossing = (crossing + 1) % 256;
        if (written_count < 255)
          written_count++;
      end else begin
        counter_phase++;
      end
    end
  endfunction

  function automatic void drive_free_strips();
    int phase;
    if (counter_running) begin
      phase = counter_phase;
    end else begin
      idle_phase = (idle_phase + 1) % 3;
      phase = idle_phase;
    end
    for (int sector = 0; sector < 4; sector++) begin
      if (pattern_flow) begin
        strip_data[sector] = '0;
        if (pattern_crossing < 0 || (counter_running && crossing == pattern_crossing))
          for (int index = 0; index < 16; index++)
            strip_data[sector][8 * index +: 8] = pattern[sector][16 * phase + index];
        strip_valid[sector] = 1'b1;
        strip_first[sector] = phase == 0;
      end else if (strips_flow) begin
        for (int word = 0; word < 4; word++)
          strip_data[sector][32 * word +: 32] = random_word();
        strip_valid[sector] = random_below(16) < strip_valid_rate;
        strip_first[sector] = misalign[sector] ? (phase == 1) : (phase == 0);
      end else begin
        strip_data[sector] = '0;
        strip_valid[sector] = 1'b0;
        strip_first[sector] = 1'b0;
      end
    end
  endfunction

  function automatic logic [7:0] choose_tag();
    int lateness;
    if (counter_running && written_known && written_count > 4 && random_below(16) < in_range_rate) begin
      lateness = 3 + random_below((written_count > 160 ? 160 : written_count - 1) - 3);
    end else begin
      lateness = 170 + random_below(80);
    end
    return 8'(crossing - lateness);
  endfunction

  function automatic void drive_free_clusters();
    bit start;
    clu_first = 1'b0;
    clu_valid = '0;
    clu_data = '0;
    clu_bx = '0;
    directed_start = 1'b0;
    if (traffic != TRAFFIC_RANDOM) begin
      generator_position = -1;
      if (directed_position >= 0) begin
        clu_first = directed_position == 0;
        directed_start = directed_position == 0;
        clu_bx = directed_position == 0 ? directed_tag : 8'd0;
        clu_valid = 2'b11;
        clu_data = {directed_words[2 * directed_position + 1], directed_words[2 * directed_position]};
        directed_position = directed_position == 2 ? -1 : directed_position + 1;
      end
      return;
    end
    if (generator_position < 0 || generator_position == 2)
      start = full_frames || random_below(16) >= gap_rate;
    else
      start = random_below(16) < abort_rate;
    if (start) begin
      generator_position = 0;
      clu_first = 1'b1;
      clu_bx = choose_tag();
    end else if (generator_position >= 0 && generator_position < 2) begin
      generator_position++;
    end else begin
      generator_position = -1;
    end
    clu_valid = full_frames ? 2'b11 : 2'(random_word());
    clu_data[23:0] = 24'(random_word());
    clu_data[47:24] = 24'(random_word());
  endfunction

  // RANGE_MISS counts an out-of-range cluster when it arrives, so the clusters of an aborted frame
  // count too.
  function automatic void record_clusters();
    for (int lane = 0; lane < 2; lane++) begin
      if (clu_valid[lane]) begin
        if (!frame_predictable)
          counts_known = 1'b0;
        else if (!frame_in_range)
          range_miss_count++;
        frame_cluster_cycle[frame_cluster_count] = cycle;
        frame_cluster_lane[frame_cluster_count] = lane;
        frame_cluster_word[frame_cluster_count] = clu_data[24 * lane +: 24];
        frame_cluster_base[frame_cluster_count] = frame_base[2 * frame_position + lane];
        frame_cluster_count++;
      end
    end
  endfunction

  function automatic void start_frame();
    int lateness;
    lateness = (crossing - int'(clu_bx) + 256) % 256;
    frame_active = 1'b1;
    frame_position = 0;
    frame_cluster_count = 0;
    frame_in_range = counter_running && lateness >= 2 && lateness <= 160 && lateness < written_count;
    foreach (frame_base[index])
      frame_base[index] = directed_start ? directed_base[index] : -1;

    // Data are predicted only well clear of the range limits, where a cycle of doubt cannot matter.
    frame_predictable = !counter_running || lateness < 2 || lateness >= 165
                        || (written_known && !written_lower && lateness >= written_count + 2)
                        || (written_known && lateness >= 3 && lateness <= 158 && lateness + 2 < written_count);
    if (measure && traffic_first < 0 && last_bcr_cycle >= 0)
      traffic_first = cycle;
  endfunction

  function automatic void commit_frame();
    int target;
    int lane;
    logic ebin;
    int base;
    logic [8:0] address;
    frame_number++;
    if (measure && traffic_first >= 0) begin
      traffic_last = cycle;
      frame_size[frame_number] = frame_cluster_count;
      frame_results[frame_number] = 0;
    end
    for (int index = 0; index < frame_cluster_count; index++) begin
      target = frame_cluster_cycle[index] + LATENCY;
      lane = frame_cluster_lane[index];
      ebin = frame_cluster_word[index][23:14] >= ebin_threshold;
      base = frame_in_range ? frame_cluster_base[index] : 0;
      address = 9'(base) | 9'(ebin);
      if (run_state && measure) begin
        pending_cycle[lane].push_back(frame_cluster_cycle[index]);
        pending_frame[lane].push_back(frame_number);
      end
      if (traffic == TRAFFIC_CASE)
        continue;
      if (!run_state)
        expect_result(target, lane, EXACT, 1'b0, '0);
      else if (frame_predictable && base >= 0 && table_known[lane][address])
        expect_result(target, lane, EXACT, 1'b1, table_value[lane][address]);
      else
        expect_result(target, lane, VALID_ONLY, 1'b1, '0);
    end
    frame_active = 1'b0;
    frame_cluster_count = 0;
  endfunction

  function automatic void follow_frames(bit accepted);
    if (!rst_n) begin
      clear_frames();
      return;
    end
    if (!accepted)
      return;
    if (clu_first) begin
      if (frame_active)
        frame_abort_count += frame_cluster_count;
      start_frame();
      record_clusters();
    end else if (frame_active) begin
      frame_position++;
      record_clusters();
    end
    if (frame_active && frame_position == 2)
      commit_frame();
  endfunction

  function automatic void drive_cycle();
    bit accepted;
    accepted = rst_n && core_high_edges >= 4;
    if (traffic == TRAFFIC_CASE) begin
      apply_stim(stim_lines[case_line][579:0]);
      expect_line[cycle % 256] = case_line;
      expect_result(cycle, 0, EXACT, expect_lines[case_line][32], expect_lines[case_line][15:0]);
      expect_result(cycle, 1, EXACT, expect_lines[case_line][33], expect_lines[case_line][31:16]);
      follow_counter(accepted);
      follow_frames(accepted);
      case_line++;
      if (case_line >= case_cycles) begin
        traffic = TRAFFIC_IDLE;
        case_done = 1'b1;
      end
    end else begin
      clu_bcr = cycle == bcr_at_cycle || bcr_hold;
      follow_counter(accepted);
      drive_free_strips();
      drive_free_clusters();
      follow_frames(accepted);
    end
  endfunction

  // RESULT CHECK
  function automatic void check_cycle();
    logic valid;
    logic [15:0] data;
    int slot;
    int latency;
    int frame;
    string where;
    slot = cycle % 256;
    where = expect_line[slot] >= 0 ? $sformatf("%s line %0d ", case_name, expect_line[slot]) : "";
    expect_line[slot] = -1;
    for (int lane = 0; lane < 2; lane++) begin
      valid = res_valid[lane];
      data = res_data[16 * lane +: 16];
      if (check_on) begin
        if (!rst_n) begin
          if (valid !== 1'b0 || data !== 16'd0)
            fail($sformatf("lane %0d during rst_n: expected 0/0000, got %b/%h", lane, valid, data));
        end else begin
          case (expect_kind[lane][slot])
            EXACT:
              if (valid !== expect_valid[lane][slot] || data !== expect_data[lane][slot])
                fail($sformatf("%slane %0d: expected %b/%h, got %b/%h", where, lane,
                               expect_valid[lane][slot], expect_data[lane][slot], valid, data));
            default:
              if (valid !== 1'b1)
                fail($sformatf("%slane %0d: expected a result, got %b/%h", where, lane, valid, data));
          endcase
        end
      end
      expect_result(slot, lane, EXACT, 1'b0, '0);

      if (measure && valid === 1'b1 && pending_cycle[lane].size() > 0) begin
        latency = cycle - pending_cycle[lane].pop_front();
        frame = pending_frame[lane].pop_front();
        if (latency > latency_max)
          latency_max = latency;
        if (frame_results.exists(frame)) begin
          frame_results[frame]++;
          if (frame_results[frame] == 6 && frame_size[frame] == 6)
            full_crossings++;
        end
      end
    end
  endfunction

  // Outputs are sampled in the time step that drives the inputs, which saves one evaluation of the
  // design a cycle. This holds because every output comes from a register.
  always @(posedge clk) begin
    cycle++;
    core_high_edges = rst_n ? core_high_edges + 1 : 0;
    #(drive_ns);
    drive_cycle();
    check_cycle();
  end

  // RING MONITOR
  int ring_high_edges = 0;
  real ring_edge_ns = 0.0;
  bit ring_watch = 1'b0;
  int ring_low_samples = 0;
  logic [43:0] rx_shift = '0;
  int rx_count = 0;
  int rx_start_cycle = 0;
  real rx_start_ns = 0.0;
  logic [43:0] rx_frame = '0;
  int rx_frame_start = 0;
  real rx_frame_start_ns = 0.0;
  bit rx_ready = 1'b0;
  bit ring_waiting = 1'b0;

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_edge_ns = $realtime;
    ring_high_edges = ring_rst_n ? ring_high_edges + 1 : 0;
  end

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      rx_count = 0;
      if (ring_watch && ring_low_samples > 0 && ring_do !== 1'b0)
        fail("ring_do not idle during ring_rst_n");
      ring_low_samples++;
    end else begin
      ring_low_samples = 0;
      if (ring_watch && rx_count > 0) begin
        rx_shift = {rx_shift[42:0], ring_do};
        rx_count++;
        if (rx_count == 44) begin
          rx_count = 0;
          if (!ring_waiting || rx_ready) begin
            fail($sformatf("unexpected frame %h on ring_do", rx_shift));
          end else begin
            rx_frame = rx_shift;
            rx_frame_start = rx_start_cycle;
            rx_frame_start_ns = rx_start_ns;
            rx_ready = 1'b1;
          end
        end
      end else if (ring_watch && ring_do !== 1'b0) begin
        if (ring_do !== 1'b1)
          fail("ring_do unknown");
        rx_shift = 44'd1;
        rx_count = 1;
        rx_start_cycle = ring_cycle;
        rx_start_ns = ring_edge_ns;
      end
    end
  end

  // RING MASTER
  bit ring_abort = 1'b0;
  bit ring_frame_busy = 1'b0;
  int ring_frame_start = 0;
  int ring_frame_last = 0;
  real ring_frame_last_ns = 0.0;
  real ring_reply_ns = 0.0;
  int ring_reply_delay = 0;

  // The master drives 1 ns after the falling edge, clear of the monitor that samples on that edge.
  task automatic ring_step();
    @(negedge ring_clk);
    #1;
  endtask

  task automatic ring_transfer(input logic [7:0] hop, input logic write, input logic [15:0] address,
                               input logic [15:0] data, output logic [43:0] reply, output bit replied);
    logic [43:0] frame;
    int limit;
    frame = {1'b1, hop, write, address, data, 2'b00};
    limit = hop == 8'd0 ? ANSWER_LIMIT : FORWARD_LIMIT;
    replied = 1'b0;
    reply = '0;
    ring_step();
    while (!ring_rst_n || ring_high_edges < 2)
      ring_step();

    ring_abort = 1'b0;
    rx_ready = 1'b0;
    ring_waiting = 1'b1;
    ring_frame_start = ring_cycle + 1;
    ring_frame_last = ring_frame_start + 43;
    ring_frame_busy = 1'b1;
    for (int bit_index = 43; bit_index >= 0 && !ring_abort; bit_index--) begin
      ring_di = frame[bit_index];
      ring_step();
    end
    ring_di = 1'b0;
    ring_frame_last_ns = ring_edge_ns;

    while (!ring_abort && !rx_ready) begin
      if (rx_count == 0 && ring_cycle - ring_frame_last > limit) begin
        fail($sformatf("no reply within %0d ring cycles to hop %0d wr %b addr %h", limit, hop, write, address));
        break;
      end
      ring_step();
    end
    if (rx_ready && !ring_abort) begin
      reply = rx_frame;
      replied = 1'b1;
      ring_reply_ns = rx_frame_start_ns;
      ring_reply_delay = rx_frame_start - ring_frame_last;
      if (ring_reply_delay > limit)
        fail($sformatf("reply to addr %h left %0d ring cycles after the last bit", address, ring_reply_delay));
    end
    rx_ready = 1'b0;
    ring_waiting = 1'b0;
    ring_frame_busy = 1'b0;
  endtask

  function automatic void note_write(logic [15:0] address, logic [15:0] data);
    if (address == CTRL)
      run_state = data[0];
    else if (address == EBIN_THR)
      ebin_threshold = data[9:0];
    else if (address == PEAK_THR)
      peak_threshold = int'(data[7:0]);
    else if (address == RANGE_MISS)
      range_miss_count = 0;
    else if (address == FRAME_ABORT)
      frame_abort_count = 0;
    else if (address[15:10] == 6'b001000) begin
      table_value[address[9]][address[8:0]] = data;
      table_known[address[9]][address[8:0]] = 1'b1;
    end
  endfunction

  task automatic ring_access(input logic write, input logic [15:0] address, input logic [15:0] data,
                             input logic [1:0] expected_status, output logic [15:0] read_data,
                             output logic [1:0] status);
    logic [43:0] reply;
    bit replied;
    ring_transfer(8'd0, write, address, data, reply, replied);
    read_data = reply[17:2];
    status = reply[1:0];
    if (!replied) begin
      fail($sformatf("access wr %b addr %h got no reply", write, address));
      return;
    end
    if (reply[42:35] !== 8'hFF || reply[34] !== write || reply[33:18] !== address)
      fail($sformatf("reply header: sent wr %b addr %h, got hop %h wr %b addr %h",
                     write, address, reply[42:35], reply[34], reply[33:18]));
    if (status !== expected_status)
      fail($sformatf("wr %b addr %h data %h: expected status %b, got %b", write, address, data,
                     expected_status, status));
    else if (write && status == PERFORMED && read_data !== data)
      fail($sformatf("write of %h to %h echoed as %h", data, address, read_data));
  endtask

  task automatic ring_write(logic [15:0] address, logic [15:0] data);
    logic [15:0] read_data;
    logic [1:0] status;
    ring_access(1'b1, address, data, PERFORMED, read_data, status);
    if (status == PERFORMED)
      note_write(address, data);
  endtask

  task automatic ring_read_value(logic [15:0] address, output logic [15:0] value);
    logic [1:0] status;
    ring_access(1'b0, address, '0, PERFORMED, value, status);
  endtask

  task automatic ring_read(logic [15:0] address, logic [15:0] expected);
    logic [15:0] value;
    ring_read_value(address, value);
    if (value !== expected)
      fail($sformatf("read of %h: expected %h, got %h", address, expected, value));
  endtask

  // A read back between the frames of a sweep, at the scan shift rate to save time
  task automatic ring_read_quick(logic [15:0] address, output logic [15:0] value);
    real period;
    period = ring_period_ns;
    ring_step();
    ring_period_ns = 40.0;
    ring_read_value(address, value);
    ring_step();
    ring_period_ns = period;
  endtask

  task automatic ring_expect_status(logic write, logic [15:0] address, logic [15:0] data, logic [1:0] expected);
    logic [15:0] read_data;
    logic [1:0] status;
    ring_access(write, address, data, expected, read_data, status);
  endtask

  // RESETS
  real core_assert_ns = 0.0;
  real core_release_ns = 0.0;
  real ring_assert_ns = 0.0;

  function automatic void forget_core_state();
    run_state = 1'b0;
    ebin_threshold = 10'd256;
    peak_threshold = 16;
    foreach (table_known[number, word])
      table_known[number][word] = 1'b0;
    range_miss_count = 0;
    frame_abort_count = 0;
    counts_known = 1'b1;
    flush_expectations();
    clear_frames();
  endfunction

  function automatic void core_reset_assert();
    rst_n = 1'b0;
    core_assert_ns = $realtime;
    forget_core_state();
  endfunction

  task automatic core_reset_release();
    repeat (core_reset_cycles) @(posedge clk);
    #(mid_ns);
    rst_n = 1'b1;
    core_release_ns = $realtime;
  endtask

  task automatic core_reset_pulse();
    at_mid();
    core_reset_assert();
    core_reset_release();
  endtask

  // Call at a ring step point. The frame in flight is lost.
  task automatic ring_reset_pulse();
    ring_abort = 1'b1;
    ring_rst_n = 1'b0;
    ring_assert_ns = $realtime;
    repeat (RING_RESET_CYCLES) ring_step();
    ring_rst_n = 1'b1;
  endtask

  // Power-on gives two reset pulses, and outputs are judged from the second. A two-state simulator can start
  // a reset tree flop at 0, and the flops behind it then see no reset edge until the tree has been released.
  task automatic power_on();
    #1;
    for (int pulse = 0; pulse < 2; pulse++) begin
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      core_assert_ns = $realtime;
      fork
        begin
          repeat (2) @(posedge clk);
          check_on = pulse == 1;
          #(CORE_RESET_NS);
          at_mid();
          rst_n = 1'b1;
          core_release_ns = $realtime;
        end
        begin
          repeat (2) @(posedge ring_clk);
          ring_watch = pulse == 1;
          repeat (RING_RESET_CYCLES - 1) @(posedge ring_clk);
          ring_step();
          ring_rst_n = 1'b1;
        end
      join
      repeat (4) ring_step();
      wait_cycles(5);
    end
  endtask

  // CASES
  task automatic load_case(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (config_words[index])
      config_words[index] = 17'h1_0000;
    foreach (stim_lines[index])
      stim_lines[index] = {1'b1, 580'd0};
    foreach (expect_lines[index])
      expect_lines[index] = {1'b1, 34'd0};
    foreach (status_words[index])
      status_words[index] = 17'h1_0000;
    cycles_words[0] = '1;
    $readmemh({folder, "config.hex"}, config_words);
    $readmemh({folder, "stim.hex"}, stim_lines);
    $readmemh({folder, "expect.hex"}, expect_lines);
    $readmemh({folder, "cycles.hex"}, cycles_words);
    $readmemh({folder, "status.hex"}, status_words);

    case_cycles = int'(cycles_words[0]);
    if (cycles_words[0] == '1 || case_cycles <= 0 || case_cycles > MAX_LINES) begin
      fail($sformatf("case %s: cycles.hex missing or out of range", name));
      case_cycles = 0;
    end
    for (int line = 0; line < case_cycles; line++) begin
      if (stim_lines[line][580] || expect_lines[line][34]) begin
        fail($sformatf("case %s: stim.hex or expect.hex ends before line %0d", name, line));
        break;
      end
    end
    if (case_cycles < MAX_LINES && (!stim_lines[case_cycles][580] || !expect_lines[case_cycles][34]))
      fail($sformatf("case %s: more lines than cycles.hex gives", name));

    config_count = 0;
    while (config_count < MAX_CONFIG && !config_words[config_count][16])
      config_count++;
    if (config_count < 2 || config_count % 2 != 0
        || config_words[config_count - 2][15:0] != CTRL || config_words[config_count - 1][15:0] != 16'h0001)
      fail($sformatf("case %s: config.hex missing, odd or not ending with CTRL.run", name));

    status_count = 0;
    while (status_count < MAX_STATUS && !status_words[status_count][16])
      status_count++;
    if (status_count < 2 || status_count % 2 != 0)
      fail($sformatf("case %s: status.hex missing or odd", name));
    $display("case %s: %0d config writes, %0d cycles, %0d status reads", name, config_count / 2,
             case_cycles, status_count / 2);
  endtask

  task automatic apply_config();
    for (int index = 0; index + 1 < config_count; index += 2)
      ring_write(config_words[index][15:0], config_words[index + 1][15:0]);
  endtask

  // After a March, STATUS also holds bist_done.
  task automatic compare_status(logic [15:0] status_extra = 16'h0000);
    for (int index = 0; index + 1 < status_count; index += 2)
      ring_read(status_words[index][15:0],
                status_words[index + 1][15:0] | (status_words[index][15:0] == STATUS ? status_extra : 16'h0000));
  endtask

  function automatic int first_bcr_line();
    for (int line = 0; line < case_cycles; line++)
      if (stim_lines[line][579])
        return line;
    return -1;
  endfunction

  // A case can be started at its first clu_bcr when nothing reaches the cluster pins before it.
  function automatic bit quiet_before_bcr();
    int bcr_line;
    bcr_line = first_bcr_line();
    if (bcr_line < 0)
      return 1'b0;
    for (int line = 0; line < bcr_line; line++)
      if (stim_lines[line][570:568] != '0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic play_lines(int first_line);
    at_mid();
    case_line = first_line;
    case_done = 1'b0;
    traffic = TRAFFIC_CASE;
    wait (case_done);
    wait_cycles(1);
  endtask

  task automatic play_case(string name);
    load_case(name);
    apply_config();
    play_lines(0);
    compare_status();
  endtask

  // The reset runs replay a case once their reset checks are done. The ring then runs at the
  // scan shift rate to save time, as in the case runs.
  task automatic replay_case();
    ring_step();
    ring_period_ns = 40.0;
    play_case(REPLAY_CASE);
  endtask

  // Restart the crossing counter
  task automatic start_counter();
    at_mid();
    bcr_at_cycle = cycle + 1;
    wait_cycles(2);
  endtask

  // Six clusters in one frame, sent from the next cycle on
  task automatic send_frame(logic [7:0] tag, logic [6:0] xpos, bit zero_windows);
    at_mid();
    foreach (directed_words[index])
      directed_words[index] = {10'(random_word()), 7'(random_below(96)), xpos};
    foreach (directed_base[index])
      directed_base[index] = zero_windows ? 0 : -1;
    directed_tag = tag;
    directed_position = 0;
    wait_cycles(3);
  endtask

  // GROUP FRAMES
  // Two frames whose twelve clusters sit at the centres of the 12-strip groups that the SRAMs
  // hold, so that every macro of every sector is seen in both planes.
  logic [23:0] group_words [2][6];

  task automatic choose_group_words();
    int x_group;
    int y_group;
    for (int frame = 0; frame < 2; frame++) begin
      for (int index = 0; index < 6; index++) begin
        x_group = (6 * frame + index) % 8;
        y_group = (6 * frame + index + 3) % 8;
        group_words[frame][index] = {10'(random_word()), 7'(12 * y_group + 6), 7'(12 * x_group + 6)};
      end
    end
  endtask

  // Sent from the next cycle on, with the expected addresses taken from ring_view. The tag is
  // given, or else taken at the lateness given.
  task automatic send_group_frame(int frame, int lateness, int tag = -1);
    at_mid();
    foreach (directed_words[index]) begin
      directed_words[index] = group_words[frame][index];
      directed_base[index] = window_base(group_words[frame][index]);
    end
    directed_tag = tag >= 0 ? 8'(tag) : 8'(crossing - lateness);
    directed_position = 0;
    wait_cycles(3);
  endtask

  // Table words for the group frames, each holding its own address
  task automatic load_group_tables();
    logic [8:0] address;
    for (int frame = 0; frame < 2; frame++) begin
      for (int index = 0; index < 6; index++) begin
        address = 9'(window_base(group_words[frame][index]))
                  | 9'(group_words[frame][index][23:14] >= ebin_threshold);
        if (!table_known[index % 2][address])
          ring_write(table_word(index % 2, int'(address)), 16'h8000 | 16'(index % 2) << 12 | 16'(address));
      end
    end
  endtask

  // ring_view as stored from the pattern
  function automatic void view_stored();
    for (int sector = 0; sector < 4; sector++)
      for (int plane = 0; plane < 2; plane++)
        for (int strip = 0; strip < 24; strip++)
          ring_view[plane][24 * sector + strip] = pattern[sector][24 * plane + strip];
  endfunction

  // ring_view when every macro holds word 2 of a stored pattern crossing on its outputs, so that
  // all three words of a group read as strips 8 to 11
  function automatic void view_held();
    for (int sector = 0; sector < 4; sector++)
      for (int plane = 0; plane < 2; plane++)
        for (int strip = 0; strip < 24; strip++)
          ring_view[plane][24 * sector + strip] = pattern[sector][24 * plane + 12 * (strip / 12) + 8 + strip % 4];
  endfunction

  // The crossing number and written count in XING must fit some cycle of the access.
  task automatic check_xing();
    logic [15:0] value;
    int read_first;
    int read_last;
    int low;
    int high;
    bit found;
    read_first = cycle;
    ring_read_value(XING, value);
    read_last = cycle;
    found = 1'b0;
    for (int at = read_first; at <= read_last && !found; at++) begin
      low = (at - last_bcr_cycle) / 3;
      high = low + 1 > 255 ? 255 : low + 1;
      found = value[7:0] == 8'(low) && value[15:8] == 8'(high);
    end
    if (!found)
      fail($sformatf("XING %h fits no cycle from %0d to %0d after clu_bcr", value,
                     read_first - last_bcr_cycle, read_last - last_bcr_cycle));
  endtask

  // RING RUN
  task automatic test_ring();
    logic [43:0] reply;
    bit replied;
    int strips [3];
    int sample_word;
    logic [3:0] patterns [2];
    patterns = '{4'b1010, 4'b0101};
    power_on();

    // Reset values
    ring_read(CTRL, 16'h0000);
    ring_read(STATUS, 16'h0000);
    ring_read(PEAK_THR, PEAK_THR_RESET);
    ring_read(EBIN_THR, EBIN_THR_RESET);
    ring_read(RANGE_MISS, 16'h0000);
    ring_read(FRAME_ABORT, 16'h0000);
    ring_read(XING, 16'h0000);
    for (int sector = 0; sector < 4; sector++)
      ring_read(strip_register(sector, sector % 2 == 0 ? 0 : 47), STRIP_RESET);

    // Top registers
    ring_write(PEAK_THR, 16'h00A5);
    ring_write(EBIN_THR, 16'h035A);
    ring_read(PEAK_THR, 16'h00A5);
    ring_read(EBIN_THR, 16'h035A);
    ring_write(STATUS, 16'hFFFF);
    ring_read(STATUS, 16'h0000);
    ring_write(XING, 16'hFFFF);
    ring_read(XING, 16'h0000);

    // Sector registers, read back after all writes
    strips = '{0, 47, 1 + random_below(46)};
    for (int sector = 0; sector < 4; sector++)
      foreach (strips[index])
        ring_write(strip_register(sector, strips[index]), 16'h1000 * sector + 16'h0100 * index + 16'(strips[index]) + 16'h0040);
    for (int sector = 0; sector < 4; sector++)
      foreach (strips[index])
        ring_read(strip_register(sector, strips[index]), 16'h1000 * sector + 16'h0100 * index + 16'(strips[index]) + 16'h0040);
    for (int sector = 0; sector < 4; sector += 2) begin
      ring_write(sector_status(sector), 16'h00F1);
      ring_read(sector_status(sector), 16'h0000);
    end

    // Unmapped addresses
    ring_write(16'h0007, 16'hBEEF);
    ring_read(16'h0007, 16'h0000);
    ring_write(16'h1030, 16'h5A5A);
    ring_read(16'h1030, 16'h0000);
    ring_write(16'h1200, 16'h1234);
    ring_read(16'h1200, 16'h0000);
    ring_write(16'h2400, 16'h4321);
    ring_read(16'h2400, 16'h0000);
    ring_read(16'hFFFF, 16'h0000);
    ring_read(strip_register(0, 0), 16'h0040);
    ring_read(PEAK_THR, 16'h00A5);

    // Tables, first and last words and a sample
    sample_word = 2 + random_below(500);
    foreach (table_value[number]) begin
      ring_write(table_word(number, 0), 16'hA000 + 16'(number));
      ring_write(table_word(number, 1), 16'hB000 + 16'(number));
      ring_write(table_word(number, 511), 16'hC000 + 16'(number));
      ring_write(table_word(number, sample_word), 16'hD000 + 16'(number));
    end
    foreach (table_value[number]) begin
      ring_read(table_word(number, 0), 16'hA000 + 16'(number));
      ring_read(table_word(number, 1), 16'hB000 + 16'(number));
      ring_read(table_word(number, 511), 16'hC000 + 16'(number));
      ring_read(table_word(number, sample_word), 16'hD000 + 16'(number));
    end

    // Refused with run = 1
    ring_write(CTRL, 16'h0001);
    ring_expect_status(1'b0, table_word(0, 0), 16'h0000, REFUSED);
    ring_expect_status(1'b1, table_word(1, 511), 16'h7777, REFUSED);
    ring_expect_status(1'b1, CTRL, 16'h0003, REFUSED);
    ring_read(CTRL, 16'h0001);
    ring_read(STATUS, 16'h0000);

    // Out-of-range clusters while the counter is idle
    at_mid();
    abort_rate = 0;
    gap_rate = 3;
    full_frames = 1'b0;
    traffic = TRAFFIC_RANDOM;
    wait_cycles(600);
    traffic = TRAFFIC_IDLE;
    wait_cycles(LATENCY + 4);
    if (!counts_known)
      fail("bench lost the count of out-of-range clusters");
    ring_read(RANGE_MISS, 16'(range_miss_count));
    ring_read(FRAME_ABORT, 16'h0000);

    at_mid();
    abort_rate = 6;
    frame_abort_count = 0;
    traffic = TRAFFIC_RANDOM;
    wait_cycles(600);
    traffic = TRAFFIC_IDLE;
    wait_cycles(LATENCY + 4);
    if (!counts_known)
      fail("bench lost the count of out-of-range clusters");
    ring_read(RANGE_MISS, 16'(range_miss_count));
    ring_read(FRAME_ABORT, 16'(frame_abort_count));

    // Counters clear on any write
    ring_write(RANGE_MISS, 16'h1234);
    ring_write(FRAME_ABORT, 16'h0000);
    ring_read(RANGE_MISS, 16'h0000);
    ring_read(FRAME_ABORT, 16'h0000);

    // RANGE_MISS saturates: 65,536 out-of-range clusters in full frames
    at_mid();
    abort_rate = 0;
    full_frames = 1'b1;
    traffic = TRAFFIC_RANDOM;
    wait_cycles(3 * 10923);
    traffic = TRAFFIC_IDLE;
    wait_cycles(LATENCY + 4);
    full_frames = 1'b0;
    ring_read(RANGE_MISS, 16'hFFFF);
    ring_read(FRAME_ABORT, 16'h0000);
    ring_write(RANGE_MISS, 16'h0000);
    ring_read(RANGE_MISS, 16'h0000);

    ring_write(CTRL, 16'h0000);
    ring_read(table_word(1, 511), 16'hC001);
    ring_read(table_word(0, 0), 16'hA000);

    // Frames for other chips
    ring_transfer(8'd1, 1'b1, PEAK_THR, 16'h0033, reply, replied);
    if (!replied || reply !== {1'b1, 8'd0, 1'b1, PEAK_THR, 16'h0033, 2'b00})
      fail($sformatf("hop 1 forwarded as %h", reply));
    ring_transfer(8'd200, 1'b0, CTRL, 16'h1234, reply, replied);
    if (!replied || reply !== {1'b1, 8'd199, 1'b0, CTRL, 16'h1234, 2'b00})
      fail($sformatf("hop 200 forwarded as %h", reply));
    ring_transfer(8'd255, 1'b1, table_word(0, 0), 16'h9999, reply, replied);
    if (!replied || reply !== {1'b1, 8'd254, 1'b1, table_word(0, 0), 16'h9999, 2'b00})
      fail($sformatf("hop 255 forwarded as %h", reply));
    ring_read(PEAK_THR, 16'h00A5);
    ring_read(table_word(0, 0), 16'hA000);

    // Lone start bit while a frame is held
    fork
      ring_write(EBIN_THR, 16'h0155);
      begin
        wait (ring_frame_busy);
        while (ring_cycle < ring_frame_last + 1)
          ring_step();
        ring_di = 1'b1;
        ring_step();
        ring_di = 1'b0;
      end
    join
    repeat (100) ring_step();
    ring_read(EBIN_THR, 16'h0155);

    // Crossing counter
    ring_read(STATUS, 16'h0000);
    at_mid();
    strips_flow = 1'b1;
    start_counter();
    ring_read(STATUS, 16'h0010);
    check_xing();
    check_xing();

    // first_err set on sectors 1 and 3, then 0 and 2
    foreach (patterns[pass]) begin
      at_mid();
      misalign = patterns[pass];
      wait_cycles(30);
      misalign = 4'b0000;
      for (int sector = 0; sector < 4; sector++)
        ring_read(sector_status(sector), 16'(patterns[pass][sector]));
      for (int sector = 0; sector < 4; sector++) begin
        if (patterns[pass][sector]) begin
          ring_write(sector_status(sector), 16'h0001);
          ring_read(sector_status(sector), 16'h0000);
        end
      end

      // A clear of sector 0's clean status is its last access before it misaligns, so a clear
      // that stayed active would hide the error.
      if (pass == 0)
        ring_write(sector_status(0), 16'h0001);
    end
  endtask

  // BIST RUN
  task automatic poll_bist(logic [15:0] expected);
    logic [15:0] value;
    int polls;
    polls = 0;
    do begin
      ring_read_value(STATUS, value);
      polls++;
    end while (value[0] && polls < 40);
    if (value[0])
      fail("BIST still busy after 40 polls");
    if (value !== expected)
      fail($sformatf("STATUS after BIST: expected %h, got %h", expected, value));

    // The written count restarted when bist_busy fell, at the latest before this read's reply
    written_count = 0;
    written_lower = 1'b1;
  endtask

  // A 12-strip group has peaks in words 0 and 2 of its SRAM. The cluster at its centre then sees
  // two peaks as stored, three with word 2 repeated and none with zeros, whatever the other plane.
  function automatic void group_pattern();
    logic [7:0] group [12];
    group = '{8'd0, 8'd0, 8'd0, 8'd160, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd200, 8'd0};
    foreach (pattern[sector, strip])
      pattern[sector][strip] = group[strip % 12];
  endfunction

  task automatic test_bist();
    int bcr_line;
    power_on();
    group_pattern();
    choose_group_words();
    at_mid();
    pattern_flow = 1'b1;
    start_counter();

    // Refused with run = 1
    ring_write(CTRL, 16'h0001);
    ring_expect_status(1'b1, CTRL, 16'h0003, REFUSED);
    ring_read(CTRL, 16'h0001);
    ring_read(STATUS, 16'h0010);
    ring_write(CTRL, 16'h0000);

    // Pattern read back from every slot's worth of crossings, which leaves word 2 on every macro
    view_stored();
    load_group_tables();
    view_held();
    load_group_tables();
    ring_write(CTRL, 16'h0001);
    while (written_count < 175)
      at_mid();
    view_stored();
    send_group_frame(0, 5);
    send_group_frame(1, 5);
    wait_cycles(LATENCY + 4);
    ring_write(CTRL, 16'h0000);

    // March in test mode, where no macro is enabled, so every macro fails and none is written
    at_mid();
    test_mode = 1'b1;
    ring_write(CTRL, 16'h0002);
    poll_bist(16'h001E);
    for (int sector = 0; sector < 4; sector++)
      ring_read(sector_status(sector), 16'h00F0);
    ring_write(CTRL, 16'h0001);

    // Frames cut in test mode see the word that each macro put out last, from before the March.
    // test_mode is held over their ring-buffer reads only, because it blocks the table lookups too.
    // The last read is latched at the edge that ends cycle 5 of the frame.
    view_held();
    for (int frame = 0; frame < 2; frame++) begin
      at_mid();
      test_mode = 1'b1;
      send_group_frame(frame, 5);
      wait_cycles(4);
      test_mode = 1'b0;
      wait_cycles(LATENCY + 1);
    end

    // Crossings that fell in test mode after the March still hold the pattern from before it
    at_mid();
    test_mode = 1'b1;
    wait_cycles(30);
    test_mode = 1'b0;
    view_stored();
    send_group_frame(0, 6);
    send_group_frame(1, 6);
    wait_cycles(LATENCY + 4);
    ring_write(CTRL, 16'h0000);

    // Full March with strips flowing, which also clears the fail bits
    ring_write(CTRL, 16'h0002);
    ring_read(STATUS, 16'h0011);
    ring_expect_status(1'b1, CTRL, 16'h0001, REFUSED);
    ring_expect_status(1'b1, table_word(1, 7), 16'h2222, REFUSED);
    ring_expect_status(1'b1, CTRL, 16'h0002, REFUSED);
    ring_write(PEAK_THR, 16'h0021);
    poll_bist(16'h0012);
    ring_read(CTRL, 16'h0000);
    ring_read(PEAK_THR, 16'h0021);
    for (int sector = 0; sector < 4; sector++)
      ring_read(sector_status(sector), 16'h0000);

    // Reload and replay a case from its own clu_bcr
    load_case("windows");
    apply_config();
    bcr_line = first_bcr_line();
    if (bcr_line < 0 || !quiet_before_bcr()) begin
      fail($sformatf("case %s cannot be started at its clu_bcr", case_name));
      return;
    end

    // Keep the case's clu_bcr off the free-running counter's own crossing 0
    at_mid();
    if ((cycle + 2 - last_bcr_cycle) % 768 == 0)
      wait_cycles(1);
    pattern_flow = 1'b0;
    play_lines(bcr_line);
    compare_status(16'h0002);
  endtask

  // CALIBRATION WRITE RUN
  // Sector 1 strip 7 (global X strip 31) carries 202 in every crossing, and its register is written
  // alternately with 0xFEFF (gain 255/128, threshold 254, stores 255) and 0x0080 (gain 1.0,
  // threshold 0, stores 202). Either pair leaves strip 31 the only X peak of a cluster at xpos 31.
  // A beat calibrated with gain 1.0 from one write and threshold 254 from the other stores 0, and
  // its clusters then read the no-peak table word.
  localparam int CAL_BINS = 5;             // frame end positions in a crossing
  localparam int CAL_ROUNDS = 2;

  // Blocks of six and five crossings are read in reverse order, so every crossing is read exactly
  // once at a lateness of 3 to 13. Lateness 2 is left out because the bench predicts no data there.
  localparam int CAL_LATENESS [11] = '{3, 5, 7, 9, 11, 13, 4, 6, 8, 10, 12};

  // Offset in ps of a time from the start of its crossing, on the grid of the last clu_bcr
  function automatic int crossing_position(real time_ns);
    longint origin_ps;
    longint offset_ps;
    origin_ps = longint'(last_bcr_cycle) * longint'(period_ps) - longint'(period_ps / 2);
    offset_ps = longint'($rtoi(time_ns * 1000.0 + 0.5)) - origin_ps;
    return int'(offset_ps % longint'(3 * period_ps));
  endfunction

  task automatic test_cal_write();
    logic [15:0] address;
    logic [15:0] written [2];
    int base;
    int frames;
    bit streaming;
    int steps;
    int position;
    int positions [2][$];
    int gap;
    int widest;
    address = strip_register(1, 7);
    written = '{16'hFEFF, 16'h0080};
    power_on();
    ring_step();
    ring_period_ns = 40.0;

    // Strip pattern
    foreach (pattern[sector, strip])
      pattern[sector][strip] = 8'd0;
    pattern[1][7] = 8'd202;
    view_stored();

    // Peak and no-peak words in both tables
    ring_write(PEAK_THR, 16'd100);
    base = window_base({10'd0, 7'd127, 7'd31});
    for (int number = 0; number < 2; number++) begin
      for (int ebin = 0; ebin < 2; ebin++) begin
        ring_write(table_word(number, ebin), 16'hC000 | 16'(number) << 12 | 16'(ebin));
        ring_write(table_word(number, base | ebin), 16'hC000 | 16'(number) << 12 | 16'(base | ebin));
      end
    end
    ring_write(CTRL, 16'h0001);

    at_mid();
    pattern_flow = 1'b1;
    start_counter();
    while (written_count < 20)
      at_mid();

    streaming = 1'b1;
    frames = 0;
    fork
      // Back-to-back frames, one a crossing
      begin
        at_mid();
        while (streaming) begin
          foreach (directed_words[index]) begin
            directed_words[index] = {10'(random_word()), 7'd127, 7'd31};
            directed_base[index] = base;
          end
          directed_tag = 8'(crossing + int'(counter_phase == 2) - CAL_LATENESS[frames % 11]);
          directed_position = 0;
          frames++;
          wait_cycles(3);
        end
      end

      // Writes swept over the crossing
      // The last bit of a frame is sampled 45 ring cycles after the ring edge before the step that
      // starts it. Each bin is a fifth of a crossing, and the 40 ns ring edges visit all five.
      begin
        for (int round = 0; round < CAL_ROUNDS; round++) begin
          for (int bin = 0; bin < CAL_BINS; bin++) begin
            foreach (written[order]) begin
              steps = 0;
              do begin
                ring_step();
                steps++;
                position = crossing_position(ring_edge_ns + 45.0 * ring_period_ns);
              end while (position * CAL_BINS / (3 * period_ps) != bin && steps < 20);
              ring_write(address, written[order]);
              position = crossing_position(ring_frame_last_ns);
              if (position * CAL_BINS / (3 * period_ps) != bin)
                fail($sformatf("write of %h ended at %0d ps of its crossing, outside bin %0d", written[order],
                               position, bin));
              positions[order].push_back(position);
            end
          end
        end
        wait_cycles(3 * 16);
        streaming = 1'b0;
      end
    join
    wait_cycles(LATENCY + 4);

    // No gap of a clk cycle between frame ends, so every cycle of a crossing sees a write in each order
    widest = 0;
    foreach (written[order]) begin
      positions[order].sort();
      gap = positions[order][0] + 3 * period_ps - positions[order][$];
      for (int index = 1; index < positions[order].size(); index++)
        if (positions[order][index] - positions[order][index - 1] > gap)
          gap = positions[order][index] - positions[order][index - 1];
      if (gap >= period_ps)
        fail($sformatf("writes of %h leave a gap of %0d ps in the crossing", written[order], gap));
      if (gap > widest)
        widest = gap;
    end
    $display("calibration writes: %0d, %0d frames read, widest gap %0d ps", positions[0].size() + positions[1].size(),
             frames, widest);

    ring_read(address, 16'h0080);
    ring_read(RANGE_MISS, 16'(range_miss_count));
  endtask

  // RANDOM ACTIVITY

  // With configure = 0 the core runs with run = 0, so the results are all 0
  task automatic random_activity(bit configure = 1'b1);
    if (configure) begin
      ring_write(EBIN_THR, 16'(random_below(1024)));
      for (int number = 0; number < 2; number++)
        for (int word = 0; word < 2; word++)
          ring_write(table_word(number, word), 16'(random_word()));
      ring_write(CTRL, 16'h0001);
    end
    at_mid();
    strips_flow = 1'b1;
    abort_rate = 2;
    gap_rate = 3;
    start_counter();
    traffic = TRAFFIC_RANDOM;
    wait_cycles(200 + random_below(300));
  endtask

  // CORE RESET RUN

  // Without a read back, the value is taken as the one that the status and the reset times call for
  task automatic check_core_reset_hit(int position, logic [15:0] written, logic [43:0] reply, bit replied,
                                      real last_ns, real reply_ns, bit read_back);
    logic [15:0] value;
    logic [1:0] status;
    string where;
    where = $sformatf("position %0d, rst_n at %0.1f ns from the last bit, released at %0.1f ns", position,
                      core_assert_ns - last_ns, core_release_ns - last_ns);
    if (!replied) begin
      fail({"no reply, ", where});
      return;
    end
    status = reply[1:0];
    if (reply[42:35] !== 8'hFF || reply[34] !== 1'b1 || reply[33:18] !== PEAK_THR)
      fail({"reply header wrong, ", where});
    if (read_back)
      ring_read_quick(PEAK_THR, value);
    else
      value = status == PERFORMED && core_assert_ns < last_ns ? written : PEAK_THR_RESET;
    if (status !== PERFORMED && status !== CORE_RESET)
      fail($sformatf("status %b, %s", status, where));
    else if (value !== PEAK_THR_RESET && value !== written)
      fail($sformatf("PEAK_THR %h after writing %h, %s", value, written, where));
    else if (status == CORE_RESET && value == written)
      fail({"refused write was performed, ", where});
    else if (status == PERFORMED && value == written && core_release_ns > reply_ns)
      fail({"write performed while the core was in reset, ", where});
    else if (status == PERFORMED && value == PEAK_THR_RESET && core_assert_ns < last_ns)
      fail({"write reported performed but lost, ", where});
    else if (core_release_ns + 8 * ring_period_ns < last_ns && (status != PERFORMED || value != written))
      fail($sformatf("status %b value %h although the reset ended before the frame, %s", status, value, where));
    else if (core_assert_ns > reply_ns && (status != PERFORMED || value != PEAK_THR_RESET))
      fail($sformatf("status %b value %h although the reset came after the reply, %s", status, value, where));
  endtask

  task automatic sweep_core_reset();
    logic [43:0] reply;
    bit replied;
    logic [15:0] written;
    int reply_delay;
    int positions;
    int hits [2];
    ring_write(PEAK_THR, 16'h0077);
    reply_delay = ring_reply_delay;
    $display("reply %0d ring cycles after the last bit", reply_delay);

    // Each ring cycle, then once more a cycle around the handshake
    positions = 44 + reply_delay + 3;
    hits = '{0, 0};
    for (int step = 0; step < positions + reply_delay + 3; step++) begin
      int ring_offset;
      int clk_offset;
      real last_ns;
      if (step < positions) begin
        ring_offset = step - 1;
        clk_offset = 0;
      end else begin
        ring_offset = 42 + step - positions;
        clk_offset = 6;
      end
      written = 16'h0020 + 16'(step % 200);
      fork
        ring_transfer(8'd0, 1'b1, PEAK_THR, written, reply, replied);
        begin
          wait (ring_frame_busy);
          while (ring_cycle < ring_frame_start + ring_offset)
            @(posedge ring_clk);
          repeat (clk_offset) @(posedge clk);
          at_mid();
          core_reset_assert();
          core_reset_release();
        end
      join
      last_ns = ring_frame_last_ns;
      check_core_reset_hit(step, written, reply, replied, last_ns, replied ? ring_reply_ns : 1.0e12,
                           ring_offset >= 30 || ring_offset % 4 == 0);
      hits[reply[1:0] == CORE_RESET]++;
    end
    $display("core reset sweep: %0d performed, %0d refused", hits[0], hits[1]);
    ring_write(PEAK_THR, 16'h005A);
    repeat (50) ring_step();
    ring_read(PEAK_THR, 16'h005A);
  endtask

  // Every slot is first written with zeros. One crossing then carries strips in word 1 of each SRAM
  // only, and rst_n falls in the cycle whose ending edge would write that word, so the slot keeps
  // its zeros. Test mode holds the crossings after the restart unwritten, so the frames read the
  // cut-short slot as it stands.
  task automatic reset_during_write();
    int target;
    foreach (pattern[sector, strip])
      pattern[sector][strip] = strip % 12 == 5 ? 8'd120 : 8'd0;
    choose_group_words();
    at_mid();
    strips_flow = 1'b0;
    pattern_flow = 1'b1;
    pattern_crossing = 172;
    start_counter();
    target = last_bcr_cycle + 3 * 172 + 7;
    while (cycle < target)
      at_mid();
    core_reset_assert();
    core_reset_release();
    pattern_flow = 1'b0;
    pattern_crossing = -1;

    foreach (ring_view[plane, strip])
      ring_view[plane][strip] = 8'd0;
    load_group_tables();
    ring_write(CTRL, 16'h0001);
    at_mid();
    test_mode = 1'b1;
    start_counter();
    while (crossing < 7)
      at_mid();
    test_mode = 1'b0;
    send_group_frame(0, 0, 2);
    send_group_frame(1, 0, 2);
    wait_cycles(LATENCY + 4);
    ring_write(CTRL, 16'h0000);
  endtask

  task automatic test_core_reset();
    int hit_cycle;
    power_on();

    // rst_n alone in mid-traffic
    random_activity();
    hit_cycle = cycle;
    core_reset_assert();
    core_reset_release();
    $display("rst_n at cycle %0d, %0d cycles after clu_bcr", hit_cycle, hit_cycle - last_bcr_cycle);
    wait_cycles(100);
    traffic = TRAFFIC_IDLE;
    strips_flow = 1'b0;
    ring_read(CTRL, 16'h0000);
    ring_read(PEAK_THR, PEAK_THR_RESET);
    ring_read(STATUS, 16'h0000);

    // Accesses during a long core reset are refused
    at_mid();
    core_reset_assert();
    ring_expect_status(1'b0, PEAK_THR, 16'h0000, CORE_RESET);
    ring_expect_status(1'b1, PEAK_THR, 16'h0044, CORE_RESET);
    at_mid();
    rst_n = 1'b1;
    ring_read(PEAK_THR, PEAK_THR_RESET);

    // A clu_bcr on the fourth edge after release is ignored, on the fifth it is taken.
    at_mid();
    strips_flow = 1'b1;
    core_reset_assert();
    core_reset_release();
    bcr_at_cycle = cycle + 3;
    ring_read(STATUS, 16'h0000);
    ring_read(XING, 16'h0000);
    at_mid();
    core_reset_assert();
    core_reset_release();
    bcr_at_cycle = cycle + 4;
    ring_read(STATUS, 16'h0010);
    for (int sector = 0; sector < 4; sector++)
      ring_read(sector_status(sector), 16'h0000);
    check_xing();
    strips_flow = 1'b0;

    // A frame started right at release is performed
    at_mid();
    core_reset_assert();
    core_reset_release();
    ring_write(EBIN_THR, 16'h0123);
    ring_read(EBIN_THR, 16'h0123);

    reset_during_write();
    sweep_core_reset();

    // Tables reloaded, case replayed
    core_reset_pulse();
    replay_case();
  endtask

  // RING RESET RUN

  // Whole frames sent while ring_rst_n is low must be ignored: a write for this chip that changes
  // nothing and gets no reply, and a frame for the next chip that is not sent on. The first is
  // followed at the first accepted ring edge by a read, the second by a wait long enough for any
  // late frame to reach the monitor.
  task automatic frames_in_ring_reset();
    logic [15:0] kept;
    logic [43:0] frames [2];
    kept = 16'h0069;
    ring_write(PEAK_THR, kept);
    frames[0] = {1'b1, 8'd0, 1'b1, PEAK_THR, 16'h00E7, 2'b00};
    frames[1] = {1'b1, 8'd1, 1'b1, PEAK_THR, 16'h00D2, 2'b00};
    foreach (frames[index]) begin
      ring_step();
      ring_abort = 1'b1;
      ring_rst_n = 1'b0;
      ring_assert_ns = $realtime;
      repeat (1 + random_below(3)) ring_step();
      for (int bit_index = 43; bit_index >= 0; bit_index--) begin
        ring_di = frames[index][bit_index];
        ring_step();
      end
      ring_di = 1'b0;
      if (index == 1)
        repeat (RING_RESET_CYCLES) ring_step();
      ring_rst_n = 1'b1;
      if (index == 0) begin
        ring_read(PEAK_THR, kept);
      end else begin
        repeat (ANSWER_LIMIT + 44 + 4) ring_step();
        ring_read(PEAK_THR, kept);
      end
    end
  endtask

  task automatic sweep_ring_reset();
    logic [43:0] reply;
    bit replied;
    logic [15:0] written;
    logic [15:0] previous;
    logic [15:0] value;
    int reply_delay;
    int performed;
    ring_write(PEAK_THR, 16'h0066);
    previous = 16'h0066;
    reply_delay = ring_reply_delay;
    performed = 0;

    // Every ring cycle up to the reply, then every third one while it is sent
    for (int position = -1; position <= 44 + reply_delay + 45;
         position += position < 44 + reply_delay + 1 ? 1 : 3) begin
      real last_ns;
      string where;
      written = 16'h0020 + 16'(position + 1);
      fork
        ring_transfer(8'd0, 1'b1, PEAK_THR, written, reply, replied);
        begin
          wait (ring_frame_busy);
          while (ring_cycle < ring_frame_start + position)
            ring_step();
          ring_reset_pulse();
        end
      join
      last_ns = ring_frame_last_ns;
      where = $sformatf("ring_rst_n at ring cycle %0d of the frame", position);
      ring_read_quick(PEAK_THR, value);
      if (replied && (reply[1:0] !== PERFORMED || value !== written))
        fail($sformatf("status %b, PEAK_THR %h after a complete reply, %s", reply[1:0], value, where));
      else if (value !== previous && value !== written)
        fail($sformatf("PEAK_THR %h, expected %h or %h, %s", value, previous, written, where));
      else if (ring_assert_ns < last_ns && value !== previous)
        fail($sformatf("write cut short by ring_rst_n was performed, %s", where));
      else if (ring_assert_ns > last_ns + (ANSWER_LIMIT + 1) * ring_period_ns && value !== written)
        fail($sformatf("write not performed by the time its answer was due, %s", where));
      performed += value == written;
      previous = value;
    end
    $display("ring reset sweep: %0d writes performed", performed);
    ring_write(PEAK_THR, 16'h005A);
    repeat (50) ring_step();
    ring_read(PEAK_THR, 16'h005A);
  endtask

  task automatic test_ring_reset();
    logic [43:0] reply;
    bit replied;
    logic [15:0] thresholds;
    power_on();

    // ring_rst_n alone in mid-traffic, with a read cut short
    ring_write(PEAK_THR, 16'h0042);
    random_activity();
    thresholds = 16'(ebin_threshold);
    fork
      ring_transfer(8'd0, 1'b0, PEAK_THR, 16'h0000, reply, replied);
      begin
        wait (ring_frame_busy);
        repeat (10 + random_below(30)) ring_step();
        ring_reset_pulse();
      end
    join
    ring_read(PEAK_THR, 16'h0042);
    ring_read(CTRL, 16'h0001);
    ring_read(EBIN_THR, thresholds);
    wait_cycles(100);
    traffic = TRAFFIC_IDLE;
    strips_flow = 1'b0;
    wait_cycles(LATENCY + 4);

    ring_write(CTRL, 16'h0000);
    frames_in_ring_reset();
    sweep_ring_reset();
  endtask

  // BOTH RESETS RUN
  // Resets together (order 0), rst_n first (1) or ring_rst_n first (2), with a write in flight
  task automatic reset_event(int order);
    logic [43:0] reply;
    bit replied;
    int position;
    int gap_ns;
    position = random_below(44 + 8);
    gap_ns = 20 + random_below(250);
    fork
      ring_transfer(8'd0, 1'b1, PEAK_THR, 16'h00C3, reply, replied);
      begin
        wait (ring_frame_busy);
        while (ring_cycle < ring_frame_start + position)
          ring_step();
        case (order)
          0: begin
            traffic = TRAFFIC_IDLE;
            core_reset_assert();
            fork
              ring_reset_pulse();
              core_reset_release();
            join
          end
          1: begin
            at_mid();
            traffic = TRAFFIC_IDLE;
            core_reset_assert();
            fork
              core_reset_release();
              begin
                #(gap_ns);
                ring_step();
                ring_reset_pulse();
              end
            join
          end
          default: begin
            fork
              ring_reset_pulse();
              begin
                #(gap_ns - 20);
                at_mid();
                traffic = TRAFFIC_IDLE;
                core_reset_assert();
                core_reset_release();
              end
            join
          end
        endcase
      end
    join
    if (order == 0)
      $display("both resets at ring cycle %0d of a frame", position);
    else
      $display("resets in order %0d at ring cycle %0d of a frame, about %0d ns apart", order, position, gap_ns);
    strips_flow = 1'b0;
    if (replied)
      fail("frame answered although ring_rst_n hit it");
    ring_read(PEAK_THR, PEAK_THR_RESET);
    ring_read(CTRL, 16'h0000);
    ring_read(STATUS, 16'h0000);
  endtask

  // Both orders of the second and third events, one after the other
  task automatic test_both_resets();
    int orders [6];
    power_on();
    if (seed % 2 == 1)
      orders = '{0, 1, 2, 0, 2, 1};
    else
      orders = '{0, 2, 1, 0, 1, 2};
    foreach (orders[index]) begin
      random_activity(index == 0);
      reset_event(orders[index]);
    end
    replay_case();
  endtask

  // BRIDGE RESET RUN
  // Each reset alone at every clk cycle of an access's handshake, from the frame's last bit to the
  // ring edge of its reply, for a top register write, a table word write and a sector register read.
  localparam int ACCESS_REGISTER = 0;
  localparam int ACCESS_TABLE    = 1;
  localparam int ACCESS_READ     = 2;

  real handshake_ns = 100.0;               // ring period over the swept handshake
  int bridge_positions = 0;
  logic [15:0] bridge_target [3];
  logic [15:0] bridge_held [3];            // what the bench expects each target to hold

  // The ring runs at the scan shift rate to save time, but for the last bits of the swept frame and its
  // handshake, which keep the functional rate. The period changes three ring cycles before the last
  // bit, so that the ring edges of the window and the reset's length are spaced at that rate. A reply
  // is taken at the shift rate from its start bit on. No reset is given for a negative position.
  task automatic bridge_step(bit core, logic write, logic [15:0] address, logic [15:0] data, int position,
                             output logic [43:0] reply, output bit replied);
    ring_step();
    ring_period_ns = 40.0;
    fork
      ring_transfer(8'd0, write, address, data, reply, replied);
      begin
        wait (ring_frame_busy);
        while (ring_cycle < ring_frame_start + 40)
          ring_step();
        ring_period_ns = handshake_ns;
        if (position >= 0) begin
          while (ring_cycle < ring_frame_start + 43)
            @(posedge ring_clk);
          repeat (position) @(posedge clk);
          at_mid();
          if (core)
            core_reset_minimum();
          else
            ring_reset_minimum();
        end
      end
      if (core || position < 0) begin
        wait (ring_frame_busy);
        wait (rx_count > 0 || !ring_frame_busy);
        ring_step();
        ring_period_ns = 40.0;
      end
    join
    ring_step();
    ring_period_ns = 40.0;
  endtask

  function automatic logic [15:0] bridge_value(int access, logic [15:0] held);
    logic [15:0] value;
    value = ~held ^ 16'(random_below(16)) << 4;
    return access == ACCESS_REGISTER ? value & 16'h03FF : value;
  endfunction

  task automatic sweep_bridge(bit core);
    logic [43:0] reply;
    bit replied;
    logic write;
    logic [15:0] written;
    logic [15:0] value;
    logic [1:0] status;
    string where;
    int outcome [3][2];
    outcome = '{'{0, 0}, '{0, 0}, '{0, 0}};
    for (int position = 0; position < bridge_positions; position++) begin
      for (int access = 0; access < 3; access++) begin
        write = access != ACCESS_READ;
        written = write ? bridge_value(access, bridge_held[access]) : 16'h0000;
        where = $sformatf("%0s at clk cycle %0d after the last bit of a %0s of %h", core ? "rst_n" : "ring_rst_n",
                          position, write ? "write" : "read", bridge_target[access]);
        bridge_step(core, write, bridge_target[access], written, position, reply, replied);
        status = reply[1:0];

        // Answer of the swept access
        if (core && !replied) begin
          fail({"no reply, ", where});
          continue;
        end
        if (replied) begin
          if (reply[42:35] !== 8'hFF || reply[34] !== write || reply[33:18] !== bridge_target[access])
            fail({"reply header wrong, ", where});
          else if (status !== PERFORMED && !(core && status === CORE_RESET))
            fail($sformatf("status %b, %s", status, where));
          else if (status === PERFORMED && reply[17:2] !== (write ? written : bridge_held[access]))
            fail($sformatf("answered %h, expected %h, %s", reply[17:2], write ? written : bridge_held[access], where));
        end

        // The next access, from the first ring edge that is accepted
        if (!core) begin
          ring_read_value(bridge_target[access], value);
          if (value !== bridge_held[access] && !(write && value === written))
            fail($sformatf("%h holds %h, expected %h%s, %s", bridge_target[access], value, bridge_held[access],
                           write ? $sformatf(" or %h", written) : "", where));
          if (write)
            outcome[access][value === written]++;
          bridge_held[access] = value;
        end else begin
          outcome[access][status === PERFORMED]++;
          case (access)
            ACCESS_REGISTER: begin
              ring_read(bridge_target[access], EBIN_THR_RESET);
              bridge_held[access] = EBIN_THR_RESET;
            end

            // Tables are undefined after rst_n, so the table word is not read back. This access loads
            // the sector register for the read that follows.
            ACCESS_TABLE: begin
              bridge_held[ACCESS_READ] = bridge_value(ACCESS_READ, STRIP_RESET);
              ring_write(bridge_target[ACCESS_READ], bridge_held[ACCESS_READ]);
            end
            default: begin
              ring_read(bridge_target[access], STRIP_RESET);
              bridge_held[access] = STRIP_RESET;
            end
          endcase
        end
      end
    end
    if (core)
      $display("rst_n sweep over %0d clk cycles, performed/refused: register write %0d/%0d, table write %0d/%0d, read %0d/%0d",
               bridge_positions, outcome[0][1], outcome[0][0], outcome[1][1], outcome[1][0], outcome[2][1], outcome[2][0]);
    else
      $display("ring_rst_n sweep over %0d clk cycles, performed/lost: register write %0d/%0d, table write %0d/%0d",
               bridge_positions, outcome[0][1], outcome[0][0], outcome[1][1], outcome[1][0]);

    // Both outcomes must occur, or the window missed the handshake. A read cut by ring_rst_n leaves
    // nothing to tell them apart.
    for (int access = 0; access < 3; access++)
      if ((core || access != ACCESS_READ) && (outcome[access][0] == 0 || outcome[access][1] == 0))
        fail($sformatf("the %0s sweep of %h did not cross the handshake", core ? "rst_n" : "ring_rst_n",
                       bridge_target[access]));
  endtask

  task automatic test_bridge_reset();
    logic [43:0] reply;
    bit replied;
    int delay;
    power_on();
    handshake_ns = ring_period_ns;
    bridge_target[ACCESS_REGISTER] = EBIN_THR;
    bridge_target[ACCESS_TABLE] = table_word(1, 1 + random_below(510));
    bridge_target[ACCESS_READ] = strip_register(random_below(4), random_below(48));

    // Unhit accesses give the reply delay at the functional rate
    bridge_held[ACCESS_REGISTER] = 16'h0155;
    bridge_held[ACCESS_TABLE] = 16'h5AA5;
    bridge_held[ACCESS_READ] = 16'h3C5A;
    ring_write(bridge_target[ACCESS_READ], bridge_held[ACCESS_READ]);
    delay = 0;
    for (int access = 0; access < 3; access++) begin
      bridge_step(1'b0, access != ACCESS_READ, bridge_target[access], bridge_held[access], -1, reply, replied);
      if (!replied || reply[1:0] !== PERFORMED || reply[17:2] !== bridge_held[access])
        fail($sformatf("unhit access to %h answered %h", bridge_target[access], reply));
      if (ring_reply_delay > delay)
        delay = ring_reply_delay;
    end
    bridge_positions = int'($ceil(real'(delay) * handshake_ns / period_ns)) + 1;
    $display("reply %0d ring cycles after the last bit, %0d clk cycles swept", delay, bridge_positions);

    // ring_rst_n alone leaves every core register as it was
    ring_write(PEAK_THR, 16'h0069);
    sweep_bridge(1'b0);
    ring_read(PEAK_THR, 16'h0069);
    ring_read(CTRL, 16'h0000);

    sweep_bridge(1'b1);
    check_reset_values();
    ring_write(EBIN_THR, 16'h02A7);
    ring_read(EBIN_THR, 16'h02A7);
  endtask

  // RESET SWEEP RUN
  // Each reset at its minimum length at every clk cycle of a write's handshake across the bridge,
  // then a read from the first ring edge that is accepted.
  bit random_start = 1'b0;
  int sweep_first_edge = 44;               // ring cycle of the frame, its last bit being cycle 43
  int sweep_positions = 0;

  localparam int SWEEP_RING = 0;
  localparam int SWEEP_CORE = 1;
  localparam int SWEEP_BOTH = 2;

  // From a random start both clocks run for a random time with both resets high, and the power-on
  // resets are then held for exactly their minimum lengths, together or overlapped in either order as
  // the seed gives. Outputs are judged once a reset has been low for one edge of its clock.
  task automatic power_on_minimum();
    int order;
    int free_cycles;
    real gap_ns;
    fork
      begin
        wait (!ring_rst_n);
        @(negedge ring_clk);
        ring_watch = 1'b1;
      end
    join_none
    order = seed % 3;
    gap_ns = 30.0 + real'(random_below(250));
    free_cycles = 20 + random_below(80);
    $display("power-on resets at minimum length after %0d free cycles, order %0d, %0.1f ns apart", free_cycles,
             order, order == 0 ? 0.0 : gap_ns);
    repeat (free_cycles) @(posedge clk);
    #(real'(random_below(int'(period_ns * 1000.0))) / 1000.0);
    fork
      begin
        if (order == 2)
          #(gap_ns);
        rst_n = 1'b0;
        core_assert_ns = $realtime;
        @(posedge clk);
        check_on = 1'b1;
        #(CORE_RESET_NS - ($realtime - core_assert_ns));
        rst_n = 1'b1;
        core_release_ns = $realtime;
      end
      begin
        if (order == 1)
          #(gap_ns);
        ring_reset_minimum();
      end
    join
    wait_cycles(5);
  endtask

  // The ring edges drift across the clk cycle, so a release that would fall within 1 ns of a rising
  // ring edge is moved 2 ns later. Otherwise the bench and the synchroniser could disagree on which
  // edge is the first one with ring_rst_n high.
  function automatic real ring_reset_length();
    real last_edge;
    real offset;
    last_edge = ring_cycle == 0 ? ring_offset_ns : ring_edge_ns;
    offset = $realtime + real'(RING_RESET_CYCLES) * ring_period_ns - last_edge;
    offset -= ring_period_ns * $floor(offset / ring_period_ns);
    return real'(RING_RESET_CYCLES) * ring_period_ns + (offset < 1.0 || offset > ring_period_ns - 1.0 ? 2.0 : 0.0);
  endfunction

  // The minimum length from any point in the clk cycle
  task automatic ring_reset_minimum();
    real length_ns;
    length_ns = ring_reset_length();
    ring_abort = 1'b1;
    ring_rst_n = 1'b0;
    ring_assert_ns = $realtime;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic core_reset_minimum();
    core_reset_assert();
    #(CORE_RESET_NS);
    rst_n = 1'b1;
    core_release_ns = $realtime;
  endtask

  task automatic check_reset_values();
    ring_read(CTRL, 16'h0000);
    ring_step();
    ring_period_ns = 40.0;
    ring_read(STATUS, 16'h0000);
    ring_read(PEAK_THR, PEAK_THR_RESET);
    ring_read(EBIN_THR, EBIN_THR_RESET);
    ring_read(RANGE_MISS, 16'h0000);
    ring_read(FRAME_ABORT, 16'h0000);
    ring_read(XING, 16'h0000);
    for (int sector = 0; sector < 4; sector++) begin
      ring_read(strip_register(sector, random_below(48)), STRIP_RESET);
      ring_read(sector_status(sector), 16'h0000);
    end
    ring_step();
    ring_period_ns = 100.0;
  endtask

  // One write frame with a reset at the given clk cycle of the window, then a read of PEAK_THR
  task automatic sweep_step(int kind, int position, logic [15:0] written, logic [15:0] previous,
                            output logic [1:0] status, output logic [15:0] value);
    logic [43:0] reply;
    bit replied;
    string where;
    where = $sformatf("%0s at clk cycle %0d after ring cycle %0d of the frame",
                      kind == SWEEP_RING ? "ring_rst_n" : kind == SWEEP_CORE ? "rst_n" : "both resets",
                      position, sweep_first_edge);
    fork
      ring_transfer(8'd0, 1'b1, PEAK_THR, written, reply, replied);
      begin
        wait (ring_frame_busy);
        while (ring_cycle < ring_frame_start + sweep_first_edge)
          @(posedge ring_clk);
        repeat (position) @(posedge clk);
        at_mid();
        case (kind)
          SWEEP_RING: ring_reset_minimum();
          SWEEP_CORE: core_reset_minimum();
          default: fork
            ring_reset_minimum();
            core_reset_minimum();
          join
        endcase
      end
    join
    status = replied ? reply[1:0] : 2'b00;
    ring_read_value(PEAK_THR, value);

    case (kind)
      SWEEP_RING: begin
        if (replied && (reply[1:0] !== PERFORMED || value !== written))
          fail($sformatf("status %b, PEAK_THR %h after a complete reply, %s", reply[1:0], value, where));
        else if (value !== previous && value !== written)
          fail($sformatf("PEAK_THR %h, expected %h or %h, %s", value, previous, written, where));
      end
      SWEEP_CORE: begin
        if (!replied)
          fail({"no reply, ", where});
        else if (reply[42:35] !== 8'hFF || reply[34] !== 1'b1 || reply[33:18] !== PEAK_THR)
          fail({"reply header wrong, ", where});
        else if (status !== PERFORMED && status !== CORE_RESET)
          fail($sformatf("status %b, %s", status, where));
        if (value !== PEAK_THR_RESET)
          fail($sformatf("PEAK_THR %h after rst_n, expected %h, %s", value, PEAK_THR_RESET, where));
      end
      default: begin
        if (replied)
          fail({"frame answered although ring_rst_n hit it, ", where});
        if (value !== PEAK_THR_RESET)
          fail($sformatf("PEAK_THR %h after both resets, expected %h, %s", value, PEAK_THR_RESET, where));
      end
    endcase
  endtask

  // Counts read with the cluster traffic stopped
  task automatic check_counts();
    traffic = TRAFFIC_IDLE;
    wait_cycles(LATENCY + 4);
    if (counts_known)
      ring_read(RANGE_MISS, range_miss_count > 16'hFFFF ? 16'hFFFF : 16'(range_miss_count));
    ring_read(FRAME_ABORT, frame_abort_count > 16'hFFFF ? 16'hFFFF : 16'(frame_abort_count));
    at_mid();
    traffic = TRAFFIC_RANDOM;
  endtask

  task automatic sweep_resets(int kind);
    logic [1:0] status;
    logic [15:0] written;
    logic [15:0] previous;
    logic [15:0] value;
    int outcome [2];
    outcome = '{0, 0};
    previous = kind == SWEEP_RING ? 16'h00FF : PEAK_THR_RESET;
    if (kind == SWEEP_RING)
      ring_write(PEAK_THR, previous);
    for (int position = 0; position < sweep_positions; position++) begin
      written = 16'(8'h20 + 8'(position));
      sweep_step(kind, position, written, previous, status, value);
      if (kind == SWEEP_RING) begin
        outcome[value == written]++;
        previous = value;
      end else begin
        outcome[status == PERFORMED]++;
      end

      // A clu_bcr on the fourth edge after release is ignored, on the fifth it is taken.
      if (kind == SWEEP_CORE && position % 24 == 12) begin
        at_mid();
        core_reset_minimum();
        bcr_at_cycle = cycle + 3 + (position / 24) % 2;
        wait_cycles(6);
        if ((position / 24) % 2 == 0)
          ring_read(XING, 16'h0000);
        else
          check_xing();
        check_counts();
      end
    end
    if (kind == SWEEP_RING)
      $display("ring_rst_n sweep: %0d writes performed, %0d lost", outcome[1], outcome[0]);
    else
      $display("%0s sweep: %0d writes answered as performed, %0d otherwise",
               kind == SWEEP_CORE ? "rst_n" : "both resets", outcome[1], outcome[0]);

    // Both outcomes must occur, or the window missed the handshake
    if (kind != SWEEP_BOTH && (outcome[0] == 0 || outcome[1] == 0))
      fail("the sweep window did not cross the handshake");
  endtask

  // The March ends while clu_bcr is held high, so the counter restarts in the cycle of the BIST exit.
  task automatic bist_under_restart();
    at_mid();
    traffic = TRAFFIC_IDLE;
    wait_cycles(LATENCY + 4);
    ring_write(CTRL, 16'h0000);
    at_mid();
    bcr_hold = 1'b1;
    ring_write(CTRL, 16'h0002);
    poll_bist(16'h0012);
    at_mid();
    bcr_hold = 1'b0;
    wait_cycles(10);
    check_xing();
    at_mid();
    traffic = TRAFFIC_RANDOM;
  endtask

  task automatic test_reset_sweep();
    if (random_start)
      power_on_minimum();
    else
      power_on();
    check_reset_values();
    frames_in_ring_reset();

    // Window from the ring edge after the last bit until one ring cycle after the acknowledge is
    // back at 0, which is two ring cycles after the reply's start bit
    ring_write(PEAK_THR, 16'h0077);
    sweep_positions = int'($ceil((ring_reply_delay + 2) * ring_period_ns / period_ns));
    $display("reply %0d ring cycles after the last bit, %0d clk cycles swept", ring_reply_delay, sweep_positions);

    // Traffic with run = 1 and many aborted frames, so that FRAME_ABORT saturates during the
    // ring_rst_n sweep, which must leave the core running
    random_activity();
    full_frames = 1'b1;
    abort_rate = 8;
    sweep_resets(SWEEP_RING);
    check_counts();
    ring_read(CTRL, 16'h0001);
    ring_read(EBIN_THR, 16'(ebin_threshold));
    if (frame_abort_count <= 16'hFFFF)
      fail($sformatf("only %0d clusters of aborted frames, FRAME_ABORT did not saturate", frame_abort_count));
    full_frames = 1'b0;
    abort_rate = 0;

    bist_under_restart();
    sweep_resets(SWEEP_CORE);
    sweep_resets(SWEEP_BOTH);

    traffic = TRAFFIC_IDLE;
    strips_flow = 1'b0;
    ring_write(PEAK_THR, 16'h005A);
    ring_read(PEAK_THR, 16'h005A);
  endtask

  // MAIN
  initial begin
    foreach (table_known[number, word]) begin
      table_known[number][word] = 1'b0;
      table_value[number][word] = '0;
    end
    flush_expectations();
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_failures=%d", max_failures));
    random_start = $test$plusargs("random_start");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    random_state = 64'h2545_f491_4f6c_dd1d ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
    void'(random_word());

    // Case, BIST and register runs use the ring at the scan shift rate to save time. The reset runs
    // keep the functional rate, because they time the bridge's handshake.
    ring_period_ns = test_name inside {"workload", "range", "windows", "strips", "frames", "bist", "ring"} ? 40.0 : 100.0;

    // The power run asks for the sign-off ring period instead
    if ($value$plusargs("ring_period_ns=%f", ring_period_ns)) begin
      $display("ring_clk period %0.1f ns", ring_period_ns);
    end

    period_ps = int'(period_ns * 1000.0);
    drive_ns = period_ns / 4.0;
    mid_ns = period_ns / 2.0;
    core_reset_cycles = int'($ceil(CORE_RESET_NS / period_ns));
    if (real'(core_reset_cycles) * period_ns < CORE_RESET_NS)
      core_reset_cycles++;

    // Ring edges start well away from any clk edge
    ring_offset_ns = 1.0 + real'(random_below(int'(ring_period_ns * 900.0))) / 1000.0;
    if ((int'(ring_offset_ns * 1000.0) % period_ps) < period_ps / 8
        || (int'(ring_offset_ns * 1000.0) % period_ps) > period_ps - period_ps / 8)
      ring_offset_ns += period_ns / 2.0;
    $display("test %s seed %0d clk %0.3f ns ring offset %0.3f ns", test_name, seed, period_ns, ring_offset_ns);

    fork
      run_clock();
      run_ring_clock();
      begin
        #(test_name == "reset_sweep" ? SWEEP_WATCHDOG_NS : WATCHDOG_NS);
        fail("watchdog");
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    case (test_name)
      "workload": begin
        measure = 1'b1;
        power_on();
        play_case("workload");
        $display("FIGURE cycles_per_crossing %0.3f",
                 full_crossings > 0 ? real'(traffic_last - traffic_first + 1) / real'(full_crossings) : 0.0);
        $display("FIGURE latency_cycles %0d", latency_max);
        if (full_crossings == 0)
          fail("no crossing returned all six results");
      end
      "range", "windows", "strips", "frames": begin
        power_on();
        play_case(test_name);
        if (test_name == "windows") begin
          core_reset_pulse();
          play_case("thresholds");
        end
      end
      "ring": test_ring();
      "bist": test_bist();
      "cal_write": test_cal_write();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_resets": test_both_resets();
      "bridge_reset": test_bridge_reset();
      "reset_sweep": test_reset_sweep();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    wait_cycles(LATENCY + 2);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d failures", failures);
    $finish;
  end

endmodule
