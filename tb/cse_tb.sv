// Top-level testbench of the engine, checked beat by beat against the reference model
`timescale 1ns / 1ps

module cse_tb;

  import cse_pkg::*;

  localparam int ENTRY_DEPTH = 8192;
  localparam int EXPECT_DEPTH = 8192;
  localparam int PAIRS_PER_PARTICLE = 8 * POINTS_PER_TILE;
  localparam int INITIAL_RESET_CYCLES = 6;
  localparam int QUIET_CYCLES = 400;
  localparam int DRAIN_LIMIT = 4000;
  localparam int PROGRESS_LIMIT = 20000;
  localparam int CYCLE_LIMIT = 400000;
  localparam int MAX_REPORTS = 8;
  localparam int FIRST_STALL_CYCLES = 3000;
  localparam int CHAIN_LENGTH = POINTS_PER_TILE + 1;
  localparam int CHAIN_MIN_WORDS = 100;
  localparam int CHAIN_MIN_HOLDS = 8;

  // Held ready: a flag spacing per set after the last word, one more and 100 cycles for fill and drain
  localparam int HELD_SETS = 2 * SLOTS_PER_BANK;
  localparam int HELD_CYCLES = (HELD_SETS + 1) * FLAG_SPACING + 100;

  // Closing word to last beat, while m_axis_tready has been high since reset
  localparam int LATENCY_BOUND = 3 * (PARTICLE_DEPTH + SEGMENTS_PER_BANK * (FLAG_SPACING + 1) + FEEDER_DEPTH + 2) +
                                 32 * POINT_DEPTH + 48;

  // Case file entries
  localparam logic [3:0] KIND_WORD = 4'h0;
  localparam logic [3:0] KIND_RESET = 4'h1;
  localparam logic [3:0] KIND_HEADER = 4'h2;
  localparam logic [3:0] KIND_END = 4'hF;

  // Reset sequence of the bench
  localparam int PHASE_IDLE = 0;
  localparam int PHASE_WAIT = 1;
  localparam int PHASE_LOW = 2;
  localparam int PHASE_RELEASE = 3;

  logic clk;
  logic rst_n;
  logic [63:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic s_axis_tuser;
  logic s_axis_tlast;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic m_axis_tlast;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  cse dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Drain tile
  // A second tile stands outside the engine so that the bench can drive its drain input and watch
  // its drain register directly. Its broadcast inputs stay idle, so it never swaps, and its chain
  // carries only what enters from the east.
  logic [31:0] chain_east_data;
  logic chain_east_valid;
  logic [31:0] chain_west_data;
  logic chain_west_valid;
  logic [31:0] chain_south_data;
  logic chain_south_valid;

  cse_tile drain_tile (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(),
    .tile_id(3'd1),
    .bcast_west_data(64'd0),
    .bcast_west_valid(1'b0),
    .bcast_west_config(1'b0),
    .bcast_west_last(1'b0),
    .bcast_south_data(64'd0),
    .bcast_south_valid(1'b0),
    .bcast_south_config(1'b0),
    .bcast_south_last(1'b0),
    .bcast_east_data(),
    .bcast_east_valid(),
    .bcast_east_config(),
    .bcast_east_last(),
    .drain_east_data(chain_east_data),
    .drain_east_valid(chain_east_valid),
    .drain_west_data(chain_west_data),
    .drain_west_valid(chain_west_valid),
    .drain_south_data(chain_south_data),
    .drain_south_valid(chain_south_valid),
    .ft_bcast_south_data(64'd0),
    .ft_bcast_south_valid(1'b0),
    .ft_bcast_south_config(1'b0),
    .ft_bcast_south_last(1'b0),
    .ft_bcast_north_data(),
    .ft_bcast_north_valid(),
    .ft_bcast_north_config(),
    .ft_bcast_north_last(),
    .ft_drain_north_data(32'd0),
    .ft_drain_north_valid(1'b0),
    .ft_drain_south_data(),
    .ft_drain_south_valid()
  );

  logic [71:0] stimulus [ENTRY_DEPTH];
  logic [71:0] expected [EXPECT_DEPTH];

  string test_name;
  string case_folder;
  int seed;
  real period_ns;
  int gap_percent;
  int long_gap_percent;
  int stall_mode;
  bit measure;

  int cycle;
  int errors;
  logic [31:0] random_state;

  // Reset tracking
  logic rst_n_next;
  logic sync1;
  logic sync2;
  logic sync3;
  bit started;
  bit previous_in_reset;
  bit reset_entered;
  int reset_phase;
  int low_edges;
  int low_cycles;
  int wait_cycles;
  int wait_beats;
  int post_start;

  // Input side
  int in_index;
  bit offer_valid;
  int gap_left;

  // Output side
  int exp_index;
  int segment_start;
  int segment_end;
  bit hold_valid;
  logic [63:0] hold_data;
  logic hold_last;
  int stall_left;
  int go_left;
  int drain_cycles;
  int quiet_cycles;
  int progress_cycles;
  int beats_seen;
  int last_word_cycle;
  bit ready_held;

  // Throughput window
  int first_particle_cycle;
  int last_particle_cycle;
  int survivors;
  int configs_seen;
  int configs_in_window;
  real figure;

  // Set latency
  int latency_bound;
  bit latency_judged;
  bit set_open;
  int close_cycles [$];
  int segment_number;
  int segment_closes;
  int segment_results;
  int sets_lost;
  int latency_count;
  longint latency_sum;
  int latency_max;
  int latency_max_segment;
  int latency_max_set;
  int latency_min;
  int latency_min_segment;
  int latency_min_set;
  int latency_over;

  // Drain tile model and traffic
  logic [31:0] shadow_data [POINTS_PER_TILE];
  bit shadow_valid [POINTS_PER_TILE];
  bit shadow_known [POINTS_PER_TILE];
  logic [31:0] drain_data;
  bit drain_valid;
  bit drain_known;
  bit chain_reset_seen;
  logic [31:0] chain_random;
  int chain_burst_left;
  int chain_idle_left;
  int chain_idle_edges;
  int chain_words;
  int chain_holds;

  function automatic logic [3:0] kind_of(input logic [71:0] entry);
    return entry[71:68];
  endfunction

  function automatic int unsigned next_random();
    logic [31:0] value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state = value;
    return value;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  // The drain tile draws from its own sequence, so the engine's gaps and stalls stay as they were
  function automatic int chain_random_below(input int limit);
    logic [31:0] value;
    value = chain_random;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    chain_random = value;
    return int'(value % limit);
  endfunction

  task automatic report(input string text);
    errors = errors + 1;
    if (errors <= MAX_REPORTS) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  function automatic int find_segment_end(input int start);
    int index;
    index = start;
    while (index < EXPECT_DEPTH - 1 && kind_of(expected[index]) == KIND_WORD) index = index + 1;
    return index;
  endfunction

  function automatic int count_sets(input int start, input int stop);
    int sets;
    sets = 0;
    for (int index = start; index < stop; index++)
      if (kind_of(expected[index]) == KIND_WORD && expected[index][64]) sets = sets + 1;
    return sets;
  endfunction

  // Last beat taken, matched to the oldest closing word still waiting
  task automatic time_result_set(input int set_number);
    int latency;
    if (close_cycles.size() == 0) begin
      report($sformatf("segment %0d set %0d ended with no closing word queued", segment_number, set_number));
      return;
    end
    latency = cycle - close_cycles.pop_front();
    segment_results = segment_results + 1;
    latency_count = latency_count + 1;
    latency_sum = latency_sum + longint'(latency);
    if (latency > latency_max) begin
      latency_max = latency;
      latency_max_segment = segment_number;
      latency_max_set = set_number;
    end
    if (latency_min < 0 || latency < latency_min) begin
      latency_min = latency;
      latency_min_segment = segment_number;
      latency_min_set = set_number;
    end
    if (latency_judged && latency > latency_bound) begin
      latency_over = latency_over + 1;
      report($sformatf("latency %0d cycles of segment %0d set %0d above the bound of %0d",
                       latency, segment_number, set_number, latency_bound));
    end
  endtask

  task automatic finish_run();
    int expected_sets;
    string verdict;
    if (measure) begin
      if (first_particle_cycle < 0 || last_particle_cycle - first_particle_cycle + 1 <= configs_in_window) begin
        report("no throughput window");
      end else begin
        figure = real'(PAIRS_PER_PARTICLE * survivors) /
                 real'(last_particle_cycle - first_particle_cycle + 1 - configs_in_window);
        $display("FIGURE pairs_per_cycle %0.3f", figure);
        $display("window %0d cycles, %0d surviving particles, %0d configuration words",
                 last_particle_cycle - first_particle_cycle + 1, survivors, configs_in_window);

        // One particle a cycle at every point, which is 64 pairs at D = 2
        if (figure < real'(PAIRS_PER_PARTICLE))
          report($sformatf("pairs_per_cycle %0.3f below %0d", figure, PAIRS_PER_PARTICLE));
      end
    end
    $display("%0d beats checked, %0d cycles", beats_seen, cycle);

    // Every closing word of the last segment has had its result set
    expected_sets = count_sets(segment_start, segment_end);
    if (segment_closes != expected_sets || segment_results != segment_closes || close_cycles.size() != 0)
      report($sformatf("segment %0d: %0d closing words, %0d result sets taken, %0d expected, %0d unmatched",
                       segment_number, segment_closes, segment_results, expected_sets, close_cycles.size()));

    if (latency_judged && latency_count == 0) report("no result set to time");
    verdict = $sformatf("bound %0d, %0d sets, %0d lost at reset, ", latency_bound, latency_count, sets_lost);
    verdict = {verdict, latency_judged ? $sformatf("judged, %0d over", latency_over) : "not judged"};
    if (latency_count == 0)
      $display("LATENCY no result sets, %s", verdict);
    else
      $display("LATENCY max %0d cycles (segment %0d set %0d), min %0d (segment %0d set %0d), mean %0.1f, %s",
               latency_max, latency_max_segment, latency_max_set, latency_min, latency_min_segment, latency_min_set,
               real'(latency_sum) / real'(latency_count), verdict);
    $display("drain tile: %0d words passed, %0d long holds", chain_words, chain_holds);
    if (chain_words < CHAIN_MIN_WORDS || chain_holds < CHAIN_MIN_HOLDS)
      report($sformatf("drain tile saw %0d words and %0d long holds, fewer than %0d and %0d",
                       chain_words, chain_holds, CHAIN_MIN_WORDS, CHAIN_MIN_HOLDS));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Clock
  initial begin
    real high_ns;
    period_ns = 0.889;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    high_ns = period_ns / 2.0;
    clk = 1'b0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Set-up and case files
  initial begin
    logic [71:0] header;
    int end_index;
    errors = 0;
    cycle = 0;
    rst_n = 1'b0;
    rst_n_next = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    sync1 = 1'b1;
    sync2 = 1'b1;
    sync3 = 1'b1;
    started = 0;
    previous_in_reset = 0;
    reset_entered = 0;
    reset_phase = PHASE_LOW;
    low_edges = 0;
    low_cycles = INITIAL_RESET_CYCLES;
    wait_cycles = 0;
    wait_beats = 0;
    post_start = 1;
    in_index = 1;
    offer_valid = 0;
    gap_left = 0;
    exp_index = 1;
    segment_start = 1;
    segment_end = 1;
    hold_valid = 0;
    hold_data = '0;
    hold_last = 1'b0;
    stall_left = 0;
    go_left = 0;
    drain_cycles = 0;
    quiet_cycles = 0;
    progress_cycles = 0;
    beats_seen = 0;
    last_word_cycle = 0;
    ready_held = 1;
    first_particle_cycle = -1;
    last_particle_cycle = -1;
    survivors = 0;
    configs_seen = 0;
    configs_in_window = 0;
    figure = 0.0;
    set_open = 0;
    close_cycles.delete();
    segment_number = 0;
    segment_closes = 0;
    segment_results = 0;
    sets_lost = 0;
    latency_count = 0;
    latency_sum = 0;
    latency_max = -1;
    latency_max_segment = 0;
    latency_max_set = 0;
    latency_min = -1;
    latency_min_segment = 0;
    latency_min_set = 0;
    latency_over = 0;
    chain_east_data = '0;
    chain_east_valid = 1'b0;
    for (int index = 0; index < POINTS_PER_TILE; index++) begin
      shadow_data[index] = '0;
      shadow_valid[index] = 0;
      shadow_known[index] = 0;
    end
    drain_data = '0;
    drain_valid = 0;
    drain_known = 0;
    chain_reset_seen = 0;
    chain_burst_left = 0;
    chain_idle_left = 0;
    chain_idle_edges = 0;
    chain_words = 0;
    chain_holds = 0;

    test_name = "";
    seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) begin
    end

    // +cases=NAME reads the case files from tests/cases/NAME/
    case_folder = "";
    if ($value$plusargs("cases=%s", case_folder)) case_folder = {case_folder, "/"};

    random_state = 32'h9E3779B9 ^ (seed * 32'h01000193);
    if (random_state == 0) random_state = 32'h1;
    chain_random = 32'h2545F491 ^ (seed * 32'h01000193);
    if (chain_random == 0) chain_random = 32'h1;

    // Run modes
    gap_percent = 0;
    long_gap_percent = 0;
    stall_mode = 0;
    measure = 0;
    if (test_name == "workload") begin
      measure = 1;
    end else if (test_name == "stalls") begin
      gap_percent = 30;
      long_gap_percent = 1;
      stall_mode = 1;

      // Hold the output off long enough for every result slot to be taken and both particle banks
      // to fill, so that admission waits and a bank closes full.
      stall_left = FIRST_STALL_CYCLES;
    end else if (test_name == "reset_drain") begin
      stall_mode = 2;
    end else if (test_name == "random") begin
      gap_percent = 15;
      long_gap_percent = 1;
      stall_mode = 3;
    end else if (test_name == "held_ready") begin
      stall_mode = 4;
    end else if (test_name != "config_order" && test_name != "settings" && test_name != "short_sets" &&
                 test_name != "set_sizes" && test_name != "formats" && test_name != "reset_input" &&
                 test_name != "latency_worst") begin
      report($sformatf("unknown test '%s'", test_name));
    end

    // The latency bound is judged only where m_axis_tready stays high from reset to the end.
    // +latency_bound=N replaces the bound, for example to see the check fail.
    latency_judged = stall_mode == 0;
    latency_bound = LATENCY_BOUND;
    if ($value$plusargs("latency_bound=%d", latency_bound)) begin
    end

    for (int index = 0; index < ENTRY_DEPTH; index++) stimulus[index] = {KIND_END, 68'h0};
    for (int index = 0; index < EXPECT_DEPTH; index++) expected[index] = {KIND_END, 68'h0};
    $readmemh({"tests/cases/", case_folder, test_name, ".in.hex"}, stimulus);
    $readmemh({"tests/cases/", case_folder, test_name, ".out.hex"}, expected);

    // Headers carry the entry count and the point depth the cases were made for
    header = stimulus[0];
    end_index = 1;
    while (end_index < ENTRY_DEPTH - 1 && kind_of(stimulus[end_index]) != KIND_END) end_index++;
    if (kind_of(header) != KIND_HEADER || int'(header[47:16]) != end_index + 1 || int'(header[15:0]) != POINT_DEPTH)
      report($sformatf("stimulus file of '%s' missing, truncated or for another depth", test_name));
    if (kind_of(stimulus[1]) != KIND_WORD)
      report("stimulus does not start with a word");
    header = expected[0];
    end_index = 1;
    while (end_index < EXPECT_DEPTH - 1 && kind_of(expected[end_index]) != KIND_END) end_index++;
    if (kind_of(header) != KIND_HEADER || int'(header[47:16]) != end_index + 1 || int'(header[15:0]) != POINT_DEPTH)
      report($sformatf("expected file of '%s' missing, truncated or for another depth", test_name));
    segment_end = find_segment_end(1);
    if (stall_mode == 4 && segment_end - 1 != HELD_SETS * BEATS_PER_SET)
      report($sformatf("held_ready expects %0d beats, %0d sets of %0d, and its case has %0d",
                       HELD_SETS * BEATS_PER_SET, HELD_SETS, BEATS_PER_SET, segment_end - 1));
    if (errors != 0) finish_run();
  end

  // Reset pin changes on the falling edge, away from the sampling edge
  always @(negedge clk) rst_n <= rst_n_next;

  // Sample what the rising edge takes, then drive the next cycle
  always @(posedge clk) begin : bench_cycle
    bit in_fire;
    bit out_fire;
    bit in_reset;
    bit entering;
    bit can_offer;
    int set_number;
    logic [71:0] entry;

    cycle = cycle + 1;
    in_fire = s_axis_tvalid && (s_axis_tready === 1'b1);
    out_fire = (m_axis_tvalid === 1'b1) && m_axis_tready;
    in_reset = !sync3;

    // Stream ports held low during the internal reset
    if (started && in_reset) begin
      if (s_axis_tready !== 1'b0) report("s_axis_tready not low during reset");
      if (m_axis_tvalid !== 1'b0) report("m_axis_tvalid not low during reset");
    end

    // Transfer offered in the first cycle after reset
    if (started && !in_reset && previous_in_reset && !in_fire)
      report("word offered in the first cycle after reset was not accepted");

    if (started && !in_reset) begin
      if (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1) report("s_axis_tready unknown after reset");
      if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) report("m_axis_tvalid unknown after reset");

      if (in_fire) begin
        entry = stimulus[in_index];
        if (entry[65]) begin
          configs_seen = configs_seen + 1;
        end else begin
          if (first_particle_cycle < 0) begin
            first_particle_cycle = cycle;
            configs_seen = 0;
          end
          last_particle_cycle = cycle;
          configs_in_window = configs_seen;
          if (entry[66]) survivors = survivors + 1;
        end
        in_index = in_index + 1;
        offer_valid = 0;
        progress_cycles = 0;
        last_word_cycle = cycle;

        // A particle with TLAST, or a configuration word while a set is open, closes the set
        if (s_axis_tuser ? set_open : s_axis_tlast) begin
          close_cycles.push_back(cycle);
          segment_closes = segment_closes + 1;
        end
        set_open = !s_axis_tuser && !s_axis_tlast;
      end

      if (out_fire) begin
        progress_cycles = 0;
        drain_cycles = 0;
        beats_seen = beats_seen + 1;
        set_number = (exp_index - segment_start) / BEATS_PER_SET;
        if (exp_index >= segment_end) begin
          report($sformatf("unexpected beat %016h last %0b after beat %0d of segment",
                           m_axis_tdata, m_axis_tlast, exp_index - segment_start));
        end else begin
          entry = expected[exp_index];
          if (m_axis_tdata !== entry[63:0] || m_axis_tlast !== entry[64])
            report($sformatf("beat %0d (set %0d beat %0d): got %016h last %0b, expected %016h last %0b",
                             exp_index - segment_start, (exp_index - segment_start) / BEATS_PER_SET,
                             (exp_index - segment_start) % BEATS_PER_SET,
                             m_axis_tdata, m_axis_tlast, entry[63:0], entry[64]));
          exp_index = exp_index + 1;
        end
        if (m_axis_tlast === 1'b1) time_result_set(set_number);
      end

      // Output held while stalled
      if (hold_valid && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== hold_data || m_axis_tlast !== hold_last))
        report("m_axis beat changed or withdrawn while stalled");
      hold_valid = (m_axis_tvalid === 1'b1) && !m_axis_tready;
      hold_data = m_axis_tdata;
      hold_last = m_axis_tlast;
    end else begin
      hold_valid = 0;
    end
    previous_in_reset = in_reset;

    // Internal reset follows the third edge that samples rst_n
    if (!rst_n) low_edges = low_edges + 1;
    sync3 = sync2;
    sync2 = sync1;
    sync1 = rst_n;
    entering = !sync3 && !in_reset;

    // Reset asserted inside, so the tail is dropped and the first word after it is offered
    if (entering) begin
      if (started) begin
        // Sets closed but not yet sent are lost with the rest of the segment, so their closing
        // words are dropped rather than matched to beats after the reset.
        if (segment_closes > count_sets(segment_start, segment_end))
          report($sformatf("segment %0d: %0d closing words, more than the %0d sets expected",
                           segment_number, segment_closes, count_sets(segment_start, segment_end)));
        sets_lost = sets_lost + close_cycles.size();
        close_cycles.delete();
        segment_number = segment_number + 1;
        segment_closes = 0;
        segment_results = 0;
        set_open = 0;

        if (kind_of(expected[segment_end]) != KIND_RESET) begin
          report("reset with no matching segment in the expected beats");
        end else begin
          exp_index = segment_end + 1;
          segment_start = exp_index;
          segment_end = find_segment_end(exp_index);
        end
      end
      started = 1;
      reset_entered = 1;
      in_index = post_start;
      offer_valid = kind_of(stimulus[in_index]) == KIND_WORD;
      if (!offer_valid) report("no word to offer after reset");
      hold_valid = 0;
    end

    // Reset sequence
    case (reset_phase)
      PHASE_WAIT: begin
        if (exp_index - segment_start >= wait_beats) begin
          if (wait_cycles > 0) begin
            wait_cycles = wait_cycles - 1;
          end else begin
            rst_n_next = 1'b0;
            low_edges = 0;
            reset_entered = 0;
            reset_phase = PHASE_LOW;
          end
        end
      end
      PHASE_LOW: begin
        if (low_edges >= low_cycles) begin
          rst_n_next = 1'b1;
          reset_phase = PHASE_RELEASE;
        end
      end
      PHASE_RELEASE: begin
        if (rst_n && sync3 && reset_entered) reset_phase = PHASE_IDLE;
      end
      default: begin
        if (started && !offer_valid && kind_of(stimulus[in_index]) == KIND_RESET) begin
          entry = stimulus[in_index];
          post_start = in_index + 1 + int'(entry[63:48]);
          wait_cycles = int'(entry[47:32]);
          wait_beats = int'(entry[31:16]);
          low_cycles = int'(entry[15:0]);
          if (low_cycles < 1) low_cycles = 1;
          in_index = in_index + 1;
          reset_phase = PHASE_WAIT;
        end
      end
    endcase

    // Next input word, with optional gaps
    if (!offer_valid) begin
      entry = stimulus[in_index];
      can_offer = started && kind_of(entry) == KIND_WORD;
      if (reset_phase != PHASE_IDLE && !reset_entered && in_index >= post_start) can_offer = 0;
      if (reset_phase == PHASE_WAIT) can_offer = can_offer && in_index < post_start;
      if (can_offer && gap_left > 0) begin
        gap_left = gap_left - 1;
        can_offer = 0;
      end else if (can_offer && gap_percent > 0) begin
        if (random_below(100) < long_gap_percent) gap_left = 20 + random_below(180);
        else if (random_below(100) < gap_percent) can_offer = 0;
      end
      offer_valid = can_offer;
    end
    entry = stimulus[in_index];
    s_axis_tvalid <= offer_valid;
    s_axis_tdata <= offer_valid ? entry[63:0] : 64'h0;
    s_axis_tuser <= offer_valid ? entry[65] : 1'b0;
    s_axis_tlast <= offer_valid ? entry[64] : 1'b0;

    // Output stalls
    case (stall_mode)
      1: begin
        if (stall_left > 0) begin
          stall_left = stall_left - 1;
          m_axis_tready <= 1'b0;
        end else if (go_left > 0) begin
          go_left = go_left - 1;
          m_axis_tready <= 1'b1;
        end else begin
          stall_left = 20 + random_below(400);
          go_left = 10 + random_below(150);
          m_axis_tready <= 1'b0;
        end
      end
      2: m_axis_tready <= random_below(100) < 50;
      3: begin
        if (stall_left > 0) begin
          stall_left = stall_left - 1;
          m_axis_tready <= 1'b0;
        end else begin
          if (random_below(100) < 2) stall_left = 50 + random_below(250);
          m_axis_tready <= random_below(100) >= 30;
        end
      end
      4: begin
        if (ready_held && kind_of(stimulus[in_index]) == KIND_END && cycle - last_word_cycle >= HELD_CYCLES &&
            m_axis_tvalid === 1'b1) begin
          ready_held = 0;
          $display("m_axis_tready raised in cycle %0d, %0d cycles after the last word", cycle,
                   cycle - last_word_cycle);
        end
        m_axis_tready <= !ready_held;
      end
      default: m_axis_tready <= 1'b1;
    endcase

    // Drain, time-outs and the end of the run
    progress_cycles = progress_cycles + 1;
    if (started && reset_phase == PHASE_IDLE && !offer_valid && kind_of(stimulus[in_index]) == KIND_END) begin
      if (exp_index == segment_end && kind_of(expected[segment_end]) == KIND_END) begin
        quiet_cycles = quiet_cycles + 1;
        if (quiet_cycles >= QUIET_CYCLES) finish_run();
      end else if (kind_of(expected[segment_end]) != KIND_END) begin
        report("stimulus ended before the last reset of the expected beats");
        finish_run();
      end else begin
        if (m_axis_tready && !out_fire) drain_cycles = drain_cycles + 1;
        if (drain_cycles >= DRAIN_LIMIT) begin
          report($sformatf("time-out with %0d of %0d expected beats received",
                           exp_index - segment_start, segment_end - segment_start));
          finish_run();
        end
      end
    end
    if (progress_cycles >= PROGRESS_LIMIT) begin
      report($sformatf("no transfer for %0d cycles (input word %0d, beat %0d)",
                       PROGRESS_LIMIT, in_index, exp_index - segment_start));
      finish_run();
    end
    if (cycle >= CYCLE_LIMIT) begin
      report("watchdog: cycle limit reached");
      finish_run();
    end
  end

  // Drain tile against the shift rule
  // Invalid words carry random data, so a shadow that moves when it should hold shows up at the
  // drain register. A reset clears the shadows and the drain valid bit but not the drain data.
  always @(posedge clk) begin : drain_tile_cycle
    bit shift;

    if (chain_reset_seen) begin
      if (chain_west_valid !== drain_valid || chain_south_valid !== drain_valid)
        report($sformatf("drain tile valid west %b south %b, expected %b",
                         chain_west_valid, chain_south_valid, drain_valid));
      if (drain_known && (chain_west_data !== drain_data || chain_south_data !== drain_data))
        report($sformatf("drain tile data west %08h south %08h, expected %08h after %0d idle cycles",
                         chain_west_data, chain_south_data, drain_data, chain_idle_edges));
    end

    if (!rst_n) begin
      drain_data = shadow_data[0];
      drain_known = shadow_known[0];
      drain_valid = 0;
      for (int index = 0; index < POINTS_PER_TILE; index++) begin
        shadow_data[index] = '0;
        shadow_valid[index] = 0;
        shadow_known[index] = 1;
      end
      chain_reset_seen = 1;
      chain_idle_edges = 0;
    end else begin
      shift = chain_east_valid || drain_valid;
      for (int index = 0; index < POINTS_PER_TILE; index++) shift = shift || shadow_valid[index];
      drain_data = shadow_data[0];
      drain_valid = shadow_valid[0];
      drain_known = shadow_known[0];
      if (shift) begin
        for (int index = 0; index < POINTS_PER_TILE - 1; index++) begin
          shadow_data[index] = shadow_data[index + 1];
          shadow_valid[index] = shadow_valid[index + 1];
          shadow_known[index] = shadow_known[index + 1];
        end
        shadow_data[POINTS_PER_TILE - 1] = chain_east_data;
        shadow_valid[POINTS_PER_TILE - 1] = chain_east_valid;
        shadow_known[POINTS_PER_TILE - 1] = 1;
        chain_idle_edges = 0;
      end else begin
        chain_idle_edges = chain_idle_edges + 1;
        if (chain_idle_edges == CHAIN_LENGTH + 1 && chain_reset_seen && drain_known)
          chain_holds = chain_holds + 1;
      end
      if (chain_east_valid && chain_reset_seen) chain_words = chain_words + 1;
    end

    // Bursts with gaps, then either a short pause or one long enough for the chain to empty and hold
    if (chain_burst_left == 0 && chain_idle_left == 0) begin
      chain_burst_left = 1 + chain_random_below(2 * CHAIN_LENGTH);
      if (chain_random_below(2) == 0) chain_idle_left = chain_random_below(4);
      else chain_idle_left = 2 * CHAIN_LENGTH + chain_random_below(CHAIN_LENGTH);
    end
    if (chain_burst_left > 0) begin
      chain_burst_left = chain_burst_left - 1;
      chain_east_valid <= chain_random_below(4) != 0;
    end else begin
      chain_idle_left = chain_idle_left - 1;
      chain_east_valid <= 1'b0;
    end
    chain_east_data <= 32'(chain_random_below(65536)) << 16 | 32'(chain_random_below(65536));
  end

endmodule
