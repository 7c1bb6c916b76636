// Self-checking top-level testbench of jpf. Each run plays cases of the
// reference model's vectors through a storage interface model and checks the
// host stream with a host fabric model. The runs differ in the input and
// credit timing and in the resets that they apply in mid-traffic.
module jpf_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Ports
  logic         core_clk;
  logic         core_rst_n;
  logic         host_clk;
  logic         host_rst_n;
  logic         in_valid;
  logic [1:0]   in_kind;
  logic [255:0] in_data;
  logic         in_credit;
  logic         out_valid;
  logic [1:0]   out_kind;
  logic [255:0] out_data;
  logic [5:0]   out_count;
  logic [31:0]  out_end;
  logic [127:0] out_match;
  logic         out_credit;
  logic         test_mode;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;
  int           statuses_taken;

  jpf dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .host_clk   (host_clk),
    .host_rst_n (host_rst_n),
    .in_valid   (in_valid),
    .in_kind    (in_kind),
    .in_data    (in_data),
    .in_credit  (in_credit),
    .out_valid  (out_valid),
    .out_kind   (out_kind),
    .out_data   (out_data),
    .out_count  (out_count),
    .out_end    (out_end),
    .out_match  (out_match),
    .out_credit (out_credit),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  jpf_tb_storage storage (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .in_valid       (in_valid),
    .in_kind        (in_kind),
    .in_data        (in_data),
    .in_credit      (in_credit),
    .statuses_taken (statuses_taken)
  );

  jpf_tb_fabric fabric (
    .host_clk       (host_clk),
    .host_rst_n     (host_rst_n),
    .core_rst_n     (core_rst_n),
    .out_valid      (out_valid),
    .out_kind       (out_kind),
    .out_data       (out_data),
    .out_count      (out_count),
    .out_end        (out_end),
    .out_match      (out_match),
    .out_credit     (out_credit),
    .statuses_taken (statuses_taken)
  );

  // Interface figures
  localparam real HOST_PERIOD_NS     = 1.25;
  localparam real RESET_MIN_NS       = 20.0;
  localparam int  ERROR_LIMIT        = 20;
  localparam int  RATE_GOAL          = 999;

  // Case groups
  string functional_cases [] = '{"basic", "hash_seed", "values", "dense", "errors", "config_traffic",
                                 "chunk_edges", "config_space", "framing", "nesting", "after_reset"};
  string rate_cases       [] = '{"short_records", "array_values", "backlog_half_filled"};
  string reset_cases      [] = '{"basic", "hash_seed", "values", "dense", "config_traffic"};
  string sweep_case = "basic";
  string sweep_registers_case = "sweep";
  string recovery_case = "recovery";
  string recovery_registers_case = "recovery_again";
  localparam int HOST_CUT_ROUNDS = 10;
  localparam int MID_TRAFFIC_RESETS = 40;

  // Longest wait for an input credit in the record_ends test
  localparam int INPUT_STALL_LIMIT = 4000;

  // Core cycles over which the resume_rewind test sweeps its host reset
  localparam int RESUME_REWIND_OFFSETS = 16;

  // The status_wait test: core cycles without a host credit, and the most
  // chunks that the input may take before the fabric has a byte of the
  // passing record, its first chunk 1,120 and the record buffer's 1,024
  localparam int STATUS_WAIT_CYCLES = 6000;
  localparam int STATUS_WAIT_EARLY_CYCLES = 1500;
  localparam int STATUS_WAIT_LATE_CYCLES = 500;
  localparam int STATUS_WAIT_CHUNKS = 2144;

  // The status_wait_reset test: core cycles without a host credit before the
  // host reset, the passing record's last chunk, and the most chunks that the
  // input may take before the fabric has a byte of it, its first chunk 3,750
  // and the record buffer's 1,024
  localparam int STATUS_WAIT_RESET_CYCLES = 10000;
  localparam int STATUS_WAIT_RESET_LAST = 3841;
  localparam int STATUS_WAIT_RESET_CHUNKS = 4774;

  // The status_wait_reset_random test: episodes of a run, drawn from the
  // generator's cases, and the core cycles without a chunk taken at which the
  // input counts as stopped
  localparam int STATUS_WAIT_RESET_CASES = 16;
  localparam int STATUS_WAIT_RESET_EPISODES = 20;
  localparam int STATUS_WAIT_RESET_STOPPED = 200;

  real     core_period_ns;
  string   test;
  int      seed;
  int      repeats;
  realtime host_shift_ns;
  int      errors;
  realtime deadline_ns;
  realtime last_core_edge;
  realtime last_host_edge;

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR %t %s: %s", $realtime, test, message);
  endtask

  function automatic int total_errors();
    return errors + storage.errors + fabric.errors;
  endfunction

  task automatic finish_bench();
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Clocks

  initial begin
    core_period_ns = 0.943;
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("core_clk period %0.3f ns", core_period_ns);
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
  end

  // The first rising edges may be set, as +core_first_ps=N and
  // +host_first_ps=N, to try the rate cases at other phases of the clocks.
  initial begin
    realtime high;
    int      first_ps;
    core_clk = 1'b0;
    if ($value$plusargs("core_first_ps=%d", first_ps)) begin
      #(first_ps * 1ps);
    end else begin
      #0.1;
    end
    high = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      core_clk = 1'b1;
      last_core_edge = $realtime;
      #(high);
      core_clk = 1'b0;
      last_core_edge = $realtime;
      #(core_period_ns - high);
    end
  end

  // The host clock starts at a phase that the seed sets. A later pass under
  // another seed moves it by stretching one low phase.
  function automatic realtime host_phase(input int of_seed);
    return 0.2 + 0.001 * (of_seed % 600);
  endfunction

  initial begin
    int first_ps;
    host_clk = 1'b0;
    host_shift_ns = 0;
    if ($value$plusargs("host_first_ps=%d", first_ps)) begin
      #(first_ps * 1ps);
    end else begin
      #(host_phase(seed));
    end
    forever begin
      host_clk = 1'b1;
      last_host_edge = $realtime;
      #(HOST_PERIOD_NS / 2.0);
      host_clk = 1'b0;
      last_host_edge = $realtime;
      #(HOST_PERIOD_NS / 2.0);
      if (host_shift_ns > 0) begin
        #(host_shift_ns);
        host_shift_ns = 0;
      end
    end
  end

  // Watchdog and error limit
  always @(posedge core_clk) begin
    if (total_errors() >= ERROR_LIMIT) begin
      $display("error limit reached");
      finish_bench();
    end
    if ($realtime > deadline_ns) begin
      fail("watchdog: the run did not end in time");
      finish_bench();
    end
  end

  // Waiting

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic host_cycles(input int count);
    repeat (count) @(posedge host_clk);
  endtask

  // Moves to a time at least 60 ps from every edge of both clocks, so that an
  // asynchronous reset edge never meets a clock edge in the same time step.
  task automatic clear_of_edges();
    realtime core_half;
    realtime margin;
    core_half = core_period_ns / 2.0 - 0.001;
    margin = 0.06;
    while ($realtime - last_core_edge < margin || last_core_edge + core_half - $realtime < margin
           || $realtime - last_host_edge < margin || last_host_edge + HOST_PERIOD_NS / 2.0 - $realtime < margin) begin
      #0.01;
    end
  endtask

  // Resets

  task automatic set_resets(input logic core_level, input logic host_level);
    clear_of_edges();
    if (core_level == 1'b0) begin
      storage.stop();
      storage.junk = 1'b1;
    end
    core_rst_n = core_level;
    host_rst_n = host_level;
  endtask

  // Junk beats stop two cycles before the core reset is released, so that
  // none is captured after it.
  task automatic release_core();
    storage.junk = 1'b0;
    core_cycles(2);
    storage.check_release_credits = 1'b1;
    clear_of_edges();
    core_rst_n = 1'b1;
  endtask

  task automatic release_host();
    clear_of_edges();
    host_rst_n = 1'b1;
  endtask

  task automatic release_both();
    storage.junk = 1'b0;
    core_cycles(2);
    storage.check_release_credits = 1'b1;
    clear_of_edges();
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
  endtask

  task automatic core_reset(input realtime length);
    set_resets(1'b0, host_rst_n);
    #(length - 3.0 * core_period_ns);
    release_core();
  endtask

  task automatic host_reset(input realtime length);
    set_resets(core_rst_n, 1'b0);
    #(length);
    release_host();
  endtask

  task automatic both_resets(input realtime length);
    set_resets(1'b0, 1'b0);
    #(length - 3.0 * core_period_ns);
    release_both();
  endtask

  function automatic realtime random_length();
    if ($urandom_range(1) == 0) begin
      return RESET_MIN_NS;
    end
    return RESET_MIN_NS + 0.001 * $urandom_range(400000);
  endfunction

  // Cases

  task automatic start_case(input string name);
    fabric.expect_case(name);
    storage.start_case(name);
  endtask

  task automatic wait_sent();
    while (!storage.finished()) begin
      @(posedge core_clk);
    end
  endtask

  // Waits until every expected byte and status beat has arrived, then for a
  // quiet stretch in which no further beat may come. The wait ends early
  // when no beat arrives for longer than the longest credit pause, or for
  // 400 host cycles when a host reset may have lost all that remains.
  task automatic drain(input string name, input int quiet = 200);
    int idle;
    int beats_seen;
    wait_sent();
    idle = 0;
    beats_seen = fabric.beats;
    while (!fabric.case_complete() && idle < 8000 && !(idle >= 400 && fabric.rest_may_be_lost())) begin
      @(posedge host_clk);
      idle = fabric.beats == beats_seen ? idle + 1 : 0;
      beats_seen = fabric.beats;
    end
    if (!fabric.case_complete() && fabric.rest_may_be_lost()) begin
      fabric.accept_lost_rest();
    end
    if (!fabric.case_complete()) begin
      fail($sformatf("case %s: output did not drain, %0d of %0d bytes and %0d of %0d status beats%s",
                     name, fabric.byte_position, fabric.byte_total, fabric.statuses_taken,
                     fabric.status_total, fabric.resync ? ", still looking for the stream after a host reset" : ""));
      $display("fabric: %0d credits outstanding, %0d beats", fabric.outstanding, fabric.beats);
    end
    host_cycles(quiet);
  endtask

  task automatic run_case(input string name);
    start_case(name);
    drain(name);
  endtask

  // Credit count: with credits withheld, jpf must send exactly as many beats
  // as the fabric has given it. Status requests make the beats.
  task automatic credit_audit(input string name);
    int held;
    int answered;
    int waited;
    fabric.credit_hold = 1'b1;
    host_cycles(4);
    held = fabric.outstanding;
    fabric.start_extra_status();
    for (int i = 0; i <= held; i++) begin
      answered = fabric.status_beats;
      storage.extra_beat = {2'b00, 2'd2, 248'd0, 8'h01};
      storage.extra_pending = 1;
      waited = 0;
      while (fabric.status_beats == answered && waited < 400) begin
        @(posedge host_clk);
        waited++;
      end
      if (i < held && fabric.status_beats == answered) begin
        fail($sformatf("%s: jpf sent %0d beats for the %0d credits that the fabric gave", name, i, held));
        break;
      end
      if (i == held) begin
        // The request beyond the credits is answered once a credit comes.
        fabric.credit_hold = 1'b0;
        waited = 0;
        while (fabric.status_beats == answered && waited < 400) begin
          @(posedge host_clk);
          waited++;
        end
        if (fabric.status_beats == answered) begin
          fail($sformatf("%s: status request not answered after credits resumed", name));
        end
      end
    end
    fabric.credit_hold = 1'b0;
    fabric.extra_statuses = 0;
  endtask

  task automatic report_rate(input string figure, input string name, input int chunks, input longint first,
                             input longint last);
    longint span;
    int rate;
    span = last - first + 1;
    rate = chunks > 0 ? int'(longint'(chunks) * 1000 / span) : 0;
    $display("FIGURE %s %0d", figure, rate);
    $display("%s: %0d data chunks in %0d core cycles", name, chunks, span);
    if (rate < RATE_GOAL) begin
      fail($sformatf("%s: %0d chunks per kcycle, below %0d", name, rate, RATE_GOAL));
    end
  endtask

  task automatic report_settling(input string name, input int part);
    $display("%s, settling: %0d data chunks in %0d core cycles", name, storage.part_chunks[part],
             storage.part_last_cycle[part] - storage.part_first_cycle[part] + 1);
  endtask

  task automatic report_figure(input string figure, input string name);
    report_rate(figure, name, storage.chunks, storage.first_chunk_cycle, storage.last_chunk_cycle);
  endtask

  task automatic named_check(input string name, input int errors_before, input bit condition = 1'b1);
    if (!condition) begin
      fail($sformatf("check %s: its scenario did not occur", name));
    end
    else if (total_errors() == errors_before) begin
      $display("CHECK %s passed", name);
    end
    else begin
      $display("CHECK %s failed", name);
    end
  endtask

  // Stimulus policies

  task automatic full_rate();
    storage.gap_percent = 0;
    storage.pace_status = 1'b0;
    fabric.credit_limit = 255;
    fabric.credit_percent = 100;
    fabric.pause_per_mille = 0;
  endtask

  task automatic host_full_rate();
    fabric.credit_limit = 255;
    fabric.credit_percent = 100;
    fabric.pause_per_mille = 0;
  endtask

  task automatic random_timing();
    storage.gap_percent = $urandom_range(40);
    storage.pace_status = 1'b1;
    fabric.credit_limit = $urandom_range(16, 1);
    fabric.credit_percent = $urandom_range(100, 20);
    fabric.pause_per_mille = 5;
    fabric.pause_min = 20;
    fabric.pause_max = 400;
  endtask

  // Reset runs use a small credit limit, so that a lost credit shows.
  task automatic reset_timing();
    random_timing();
    fabric.credit_limit = $urandom_range(8, 1);
  endtask

  function automatic string random_case();
    return reset_cases[$urandom_range(reset_cases.size() - 1)];
  endfunction

  // Starts a case and waits until a random part of its beats has been sent.
  task automatic start_part(input string name, input int percent_low, input int percent_high);
    int target;
    start_case(name);
    target = storage.beat_total * $urandom_range(percent_high, percent_low) / 100;
    while (storage.next_beat < target && !storage.finished()) begin
      @(posedge core_clk);
    end
  endtask

  // Power-up: both resets from time zero, released together.
  task automatic power_up();
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    #(RESET_MIN_NS + 10.0);
    release_both();
    core_cycles(16);
  endtask

  // A further pass under the next seed starts from both resets, as from
  // power-up, with the host clock at that seed's phase.
  task automatic restart(input int next_seed);
    realtime shift;
    storage.stop();
    host_cycles(200);
    shift = host_phase(next_seed) - host_phase(seed);
    while (shift <= 0) begin
      shift += HOST_PERIOD_NS;
    end
    seed = next_seed;
    void'($urandom(seed));
    $display("pass with seed %0d", seed);
    set_resets(1'b0, 1'b0);
    host_shift_ns = shift;
    #(RESET_MIN_NS + 10.0);
    release_both();
    core_cycles(16);
  endtask

  // Random-start traffic after a finished case begins with an idle core
  // reset, so that the counters of the status beats start from zero.
  task automatic start_random_part();
    core_reset(RESET_MIN_NS);
    core_cycles(12);
    reset_timing();
    start_part(random_case(), 20, 80);
  endtask

  // A clean start for the next case: a core reset while idle.
  task automatic next_case(input string name);
    core_reset(RESET_MIN_NS);
    core_cycles(12);
    run_case(name);
  endtask

  // Runs

  task automatic run_workload();
    full_rate();
    run_case("workload");
    report_figure("chunks_per_kcycle", "workload");
  endtask

  task automatic run_rate();
    int errors_start;
    full_rate();
    foreach (rate_cases[i]) begin
      errors_start = total_errors();
      if (i > 0) begin
        core_reset(RESET_MIN_NS);
        core_cycles(12);
      end
      run_case(rate_cases[i]);
      case (rate_cases[i])
        "short_records": begin
          report_figure("short_records_chunks_per_kcycle", rate_cases[i]);
          named_check("review_1_record_ends_per_beat", errors_start);
        end
        "array_values": begin
          report_figure("array_values_chunks_per_kcycle", rate_cases[i]);
          named_check("review_2_predicate_lanes", errors_start);
        end
        "backlog_half_filled": begin
          // A status request ends the first rounds, in which the record
          // buffer and the descriptor queue settle, and the rate counts only
          // the rounds after it.
          report_settling("backlog with half-filled chunks", 0);
          report_rate("backlog_half_filled_chunks_per_kcycle", "backlog with half-filled chunks, settled",
                      storage.part_chunks[1], storage.part_first_cycle[1], storage.part_last_cycle[1]);
          named_check("backlog_half_filled_chunks", errors_start);
        end
        default: begin
          report_figure({rate_cases[i], "_chunks_per_kcycle"}, rate_cases[i]);
          named_check(rate_cases[i], errors_start);
        end
      endcase
    end
    core_reset(RESET_MIN_NS);
    core_cycles(12);
    run_record_ends();
  endtask

  // Long records with one short record a chunk, alone in its run
  task automatic run_backlog();
    int errors_start;
    errors_start = total_errors();
    full_rate();
    run_case("backlog_short_records");
    report_settling("backlog with one short record a chunk", 0);
    report_rate("backlog_short_records_chunks_per_kcycle", "backlog with one short record a chunk, settled",
                storage.part_chunks[1], storage.part_first_cycle[1], storage.part_last_cycle[1]);
    named_check("backlog_short_records", errors_start);
  endtask

  // A 100-chunk record and then two records in every chunk, within the rate
  // condition. The rate counts rounds 16 to 23, between the case's first two
  // status requests.
  task automatic run_record_pairs();
    int errors_start;
    errors_start = total_errors();
    full_rate();
    run_case("record_pairs");
    report_settling("record pairs", 0);
    report_rate("record_pairs_chunks_per_kcycle", "record pairs, rounds 16 to 23",
                storage.part_chunks[1], storage.part_first_cycle[1], storage.part_last_cycle[1]);
    named_check("record_pairs_at_full_rate", errors_start);
  endtask

  // Sixteen record ends in a partly filled beat: a passing record of 32,767
  // bytes leaves 31 bytes in the beat, and chunks of sixteen two-byte records
  // follow at full rate. The input waits about 1,450 cycles while the long
  // record fills the record buffer, and must then take every chunk.
  task automatic run_record_ends();
    int errors_start;
    int stalled;
    int longest;
    errors_start = total_errors();
    full_rate();
    start_case("record_ends");
    stalled = 0;
    longest = 0;
    while (!storage.finished() && stalled < INPUT_STALL_LIMIT) begin
      @(posedge core_clk);
      stalled = storage.credits == 0 ? stalled + 1 : 0;
      longest = stalled > longest ? stalled : longest;
    end
    if (!storage.finished()) begin
      fail($sformatf("record_ends: no input credit for %0d core cycles, input stopped at chunk %0d of %0d with %0d of %0d record bytes at the host",
                     stalled, storage.chunks, data_chunk_total(), fabric.byte_position, fabric.byte_total));
      storage.stop();
    end
    else begin
      $display("record_ends: longest input stall %0d core cycles", longest);
      drain("record_ends");
    end
    named_check("sixteen_record_ends_in_a_partial_beat", errors_start);
  endtask

  // The transition row's holding register is zero after a core reset, so a
  // high half written alone writes a row whose low half is zero.
  task automatic run_transition_hold();
    int errors_start;
    errors_start = total_errors();
    random_timing();
    run_case("transition_hold");
    next_case("transition_hold_reset");
    named_check("transition_holding_register_reset", errors_start);
  endtask

  task automatic run_functional();
    int errors_start;
    random_timing();
    foreach (functional_cases[i]) begin
      errors_start = total_errors();
      if (i > 0) begin
        core_reset(RESET_MIN_NS);
        random_timing();
        if (functional_cases[i] == "after_reset") begin
          // The first beat goes with the first credit after the release.
          storage.gap_percent = 0;
        end
        else begin
          core_cycles(12);
        end
        if (functional_cases[i] == "nesting" || functional_cases[i] == "framing") begin
          // Their checks are on the framing, the automata and the packer,
          // not on flow control, so the host takes every beat at once.
          full_rate();
        end
        else if (functional_cases[i] == "errors") begin
          // Its 131 KB of output would take most of the run at the random
          // credit rates, so the host takes every beat at once and only the
          // input keeps its random gaps.
          host_full_rate();
        end
      end
      run_case(functional_cases[i]);
      case (functional_cases[i])
        "basic":          named_check("basic_filtering", errors_start);
        "hash_seed": begin
          named_check("review_3_hash_seed", errors_start);
          named_check("review_4_key_start_lanes", errors_start);
          named_check("review_9_long_keys", errors_start);
        end
        "values": begin
          named_check("review_9_long_values", errors_start);
          named_check("value_operators", errors_start);
        end
        "dense": begin
          named_check("review_5_dense_chunks", errors_start);
          named_check("review_10_dense_last_chunk", errors_start);
        end
        "errors": begin
          named_check("review_7_malformed_recovery", errors_start);
          named_check("error_cases", errors_start);
          named_check("record_32k_fits", errors_start);
          named_check("record_32k_plus_one_dropped", errors_start);
        end
        "after_reset": begin
          named_check("first_beat_after_core_reset", errors_start);
          named_check("core_reset_clears_registers_keeps_tables", errors_start);
        end
        "config_traffic": named_check("configuration_during_traffic", errors_start);
        "framing":        named_check("record_framing_within_groups", errors_start);
        "chunk_edges": begin
          named_check("escape_runs_across_chunks", errors_start);
          named_check("gaps_across_whitespace_chunks", errors_start);
        end
        "config_space": begin
          named_check("ignored_bits_and_addresses", errors_start);
          named_check("constant_lengths_13_to_15", errors_start);
          named_check("every_predicate_register", errors_start);
        end
        "nesting": begin
          named_check("state_stack_at_every_depth", errors_start);
          named_check("record_ends_in_flushed_beats", errors_start);
        end
        default:          named_check(functional_cases[i], errors_start);
      endcase
    end
    run_status_limit();
  endtask

  // A status request while two are outstanding is counted as a protocol error
  // and gets no beat. The host withholds credits behind a long passing record,
  // so that the first two requests stay outstanding when the third arrives.
  task automatic run_status_limit();
    int errors_start;
    int third;
    int requests;
    int answered;
    int waited;
    errors_start = total_errors();
    core_reset(RESET_MIN_NS);
    core_cycles(12);
    random_timing();
    storage.pace_status = 1'b0;
    fabric.credit_hold = 1'b1;
    fabric.refused_status = 2;
    start_case("status_limit");
    answered = fabric.status_beats;
    third = -1;
    requests = 0;
    for (int i = 0; i < storage.beat_total && third < 0; i++) begin
      if (storage.is_status_request(storage.beats[i])) begin
        requests++;
        if (requests == 3) begin
          third = i;
        end
      end
    end
    while (storage.next_beat <= third) begin
      @(posedge core_clk);
    end
    storage.hold = 1'b1;
    core_cycles(60);
    fabric.credit_hold = 1'b0;
    waited = 0;
    while (fabric.status_beats < answered + 2 && waited < 2000) begin
      @(posedge host_clk);
      waited++;
    end
    storage.hold = 1'b0;
    drain("status_limit");
    fabric.refused_status = -1;
    named_check("status_requests_beyond_two", errors_start);
  endtask

  // Long host pauses: the record buffer fills, the input stalls on credits,
  // and nothing is lost.
  task automatic run_backpressure();
    int errors_start;
    int stalled;
    int longest;
    errors_start = total_errors();
    storage.gap_percent = 0;
    storage.pace_status = 1'b1;
    fabric.credit_limit = 64;
    fabric.credit_percent = 100;
    fabric.pause_per_mille = 1;
    fabric.pause_min = 2000;
    fabric.pause_max = 2500;
    start_case("workload");
    stalled = 0;
    longest = 0;
    while (!storage.finished()) begin
      @(posedge core_clk);
      if (storage.credits == 0 && !storage.finished()) begin
        stalled++;
        longest = stalled > longest ? stalled : longest;
      end
      else begin
        stalled = 0;
      end
    end
    drain("workload");
    $display("longest input stall %0d core cycles", longest);
    named_check("host_backpressure_stall", errors_start, longest >= 1000);
    credit_saturation();
    descriptor_hold();
  endtask

  // Descriptor queue hold: two record ends in every group while the host
  // gives no credit from its reset on. The case is 48 chunks, far below the
  // record buffer, so the input can only stop on the hold of the 256-entry
  // queue. Every record must then arrive whole and in order once credits
  // return.
  task automatic descriptor_hold();
    int errors_start;
    int stalled;
    errors_start = total_errors();
    full_rate();
    fabric.credit_hold = 1'b1;
    both_resets(RESET_MIN_NS);
    core_cycles(12);
    start_case("descriptors");
    stalled = 0;
    while (stalled < 300 && !storage.finished()) begin
      @(posedge core_clk);
      stalled = storage.credits == 0 ? stalled + 1 : 0;
    end
    if (storage.finished()) begin
      fail("descriptors: the whole case went in while the host withheld its credits");
    end
    $display("descriptors: input held at beat %0d of %0d", storage.next_beat, storage.beat_total);
    fabric.credit_hold = 1'b0;
    drain("descriptors");
    named_check("descriptor_queue_hold", errors_start, stalled >= 300);
  endtask

  // The host credit count saturates at 255. The fabric gives 300 credits and
  // then withholds them, and jpf sends 255 beats of a long passing record and
  // waits for the next credit.
  task automatic credit_saturation();
    int errors_start;
    int beats_before;
    int idle;
    int sent;
    errors_start = total_errors();
    core_reset(RESET_MIN_NS);
    core_cycles(12);
    full_rate();
    fabric.credit_overflow = 1'b1;
    fabric.credit_limit = 300;
    while (fabric.outstanding < 300) begin
      @(posedge host_clk);
    end
    fabric.credit_hold = 1'b1;
    beats_before = fabric.beats;
    start_case("credit_count");
    wait_sent();
    idle = 0;
    while (idle < 400) begin
      sent = fabric.beats;
      @(posedge host_clk);
      idle = fabric.beats == sent ? idle + 1 : 0;
    end
    sent = fabric.beats - beats_before;
    if (sent != 255) begin
      fail($sformatf("jpf sent %0d beats on 300 credits, expected 255 from its saturated count", sent));
    end

    // The fabric's count drops to what jpf holds, and the rest of the record
    // follows the next credits.
    fabric.outstanding = 0;
    fabric.credit_limit = 64;
    fabric.credit_overflow = 1'b0;
    fabric.credit_hold = 1'b0;
    drain("credit_count");
    named_check("host_credit_count_saturates", errors_start, sent == 255);
  endtask

  // Core reset alone in mid-traffic
  task automatic run_core_reset();
    int errors_start;
    int aborts;
    string name;
    reset_timing();
    start_part(random_case(), 20, 80);

    // Random start, minimum length, then a longer one
    for (int round = 0; round < 2; round++) begin
      errors_start = total_errors();
      core_reset(round == 0 ? RESET_MIN_NS : random_length());
      name = random_case();
      reset_timing();
      run_case(name);
      credit_audit({"core reset ", name});
      named_check(round == 0 ? "core_reset_minimum_length" : "core_reset_longer", errors_start);
      start_random_part();
    end

    // Review 6b: a core reset while the fabric holds part of a record and
    // jpf holds no credit, so the abort must wait for the reset's end.
    errors_start = total_errors();
    storage.stop();
    core_reset(RESET_MIN_NS);
    core_cycles(12);
    reset_timing();
    fabric.credit_limit = 1;
    fabric.hold_inside_record = 1'b1;
    start_case(sweep_case);
    wait_record_open(sweep_case);
    aborts = fabric.abort_beats;
    core_reset_held(random_length());
    run_case(random_case());
    credit_audit("core reset after part of a record");
    named_check("review_6b_core_reset_abort", errors_start, fabric.abort_beats == aborts + 1);
  endtask

  // Waits until the fabric holds part of a record.
  task automatic wait_record_open(input string name);
    int waited;
    waited = 0;
    while (!(fabric.in_record && (!fabric.hold_inside_record || fabric.outstanding == 0)) && waited < 200000) begin
      @(posedge host_clk);
      waited++;
    end
    if (!fabric.in_record) begin
      fail($sformatf("case %s never left the fabric inside a record", name));
    end
  endtask

  // A core reset while the fabric withholds credits inside a record
  task automatic core_reset_held(input realtime length);
    set_resets(1'b0, host_rst_n);
    host_cycles(2);
    fabric.hold_inside_record = 1'b0;
    #(length - 3.0 * core_period_ns);
    release_core();
  endtask

  // Host reset alone in mid-traffic: the case goes on.
  task automatic run_host_reset();
    int errors_start;
    int resyncs;
    string name;
    reset_timing();

    for (int round = 0; round < 2; round++) begin
      errors_start = total_errors();
      name = random_case();
      start_part(name, 10, 60);
      host_reset(round == 0 ? RESET_MIN_NS : random_length());
      reset_timing();
      drain(name);
      credit_audit({"host reset ", name});
      named_check(round == 0 ? "review_8_credit_after_host_reset" : "host_reset_longer", errors_start);
      core_reset(RESET_MIN_NS);
      core_cycles(12);
    end

    // Review 6a: a host reset while the fabric holds part of a record and
    // withholds credits, so the record's tail is still inside jpf. jpf starts
    // the case holding no credit, so that the reset comes after the first
    // record's first beat, and records follow beyond the egress FIFO.
    errors_start = total_errors();
    reset_timing();
    fabric.credit_hold = 1'b1;
    host_reset(RESET_MIN_NS);
    fabric.credit_hold = 1'b0;
    fabric.credit_limit = 1;
    fabric.hold_inside_record = 1'b1;
    resyncs = fabric.resyncs_to_record_start;
    start_case(sweep_case);
    wait_record_open(sweep_case);
    set_resets(core_rst_n, 1'b0);
    fabric.hold_inside_record = 1'b0;
    #(random_length());
    release_host();
    drain(sweep_case);
    credit_audit("host reset inside a record");
    named_check("review_6a_host_reset_mid_record", errors_start, fabric.resyncs_to_record_start > resyncs);
  endtask

  // Both resets: together, and released in each order 2 us apart.
  task automatic run_both_resets();
    int errors_start;
    string name;
    reset_timing();
    start_part(random_case(), 20, 80);

    errors_start = total_errors();
    both_resets(random_length());
    name = random_case();
    run_case(name);
    credit_audit("both resets together");
    named_check("both_resets_together", errors_start);

    // Review 6c: core released first, and the new case starts while the
    // host end is still held.
    errors_start = total_errors();
    start_random_part();
    set_resets(1'b0, 1'b0);
    #(RESET_MIN_NS);
    release_core();
    core_cycles(12);
    name = random_case();
    start_case(name);
    #(2000.0);
    release_host();
    drain(name);
    credit_audit("core released first");
    named_check("review_6c_core_released_first", errors_start);

    // Review 6c and 8: host released first, core 2 us later
    errors_start = total_errors();
    start_random_part();
    set_resets(1'b0, 1'b0);
    #(RESET_MIN_NS);
    release_host();
    #(2000.0);
    release_core();
    core_cycles(12);
    name = random_case();
    run_case(name);
    credit_audit("host released first");
    named_check("review_6c_host_released_first", errors_start);
    named_check("review_8_both_resets_host_first", errors_start);
  endtask

  // Waits until jpf has taken beat index of the running case, and returns the
  // time of the edge that took it.
  task automatic wait_taken(input int index, output realtime taken_time);
    while (storage.taken <= index) begin
      @(negedge core_clk);
    end
    taken_time = storage.taken_time;
  endtask

  task automatic wait_until(input realtime time_ns);
    if (time_ns > $realtime) begin
      #(time_ns - $realtime);
    end
  endtask

  function automatic int data_beat_index(input int chunk);
    int seen;
    seen = 0;
    for (int i = 0; i < storage.beat_total; i++) begin
      if (storage.beat_kind(i) == 2'd0) begin
        if (seen == chunk) begin
          return i;
        end
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic int data_chunk_total();
    int count;
    count = 0;
    for (int i = 0; i < storage.beat_total; i++) begin
      count += storage.beat_kind(i) == 2'd0 ? 1 : 0;
    end
    return count;
  endfunction

  // One status request after the case, in which the fabric checks host_cut
  // against the records that the host resets cut.
  task automatic request_status(input string name);
    int answered;
    int waited;
    fabric.start_extra_status();
    answered = fabric.status_beats;
    storage.extra_beat = {2'b00, 2'd2, 248'd0, 8'h01};
    storage.extra_pending = 1;
    waited = 0;
    while (fabric.status_beats == answered && waited < 400) begin
      @(posedge host_clk);
      waited++;
    end
    if (fabric.status_beats == answered) begin
      fail($sformatf("%s: status request after the case not answered", name));
    end
    fabric.extra_statuses = 0;
  endtask

  // Host resets around a status request between short records. Chunks 91 to
  // 94 hold a 108-byte record and chunks 95 to 97 five short ones after a
  // status request. A host reset may lose only what the egress FIFO held and
  // the record that the fabric held open, and the fabric checks every record
  // and status beat after it.
  task automatic run_host_recovery();
    int errors_start;
    int chunk_91;
    int chunk_97;
    int long_record;
    int window;
    bit scenario;
    realtime taken_91;
    realtime taken_97;
    realtime last_byte;
    full_rate();

    // Without a reset, for the tables and the time that the sequence takes
    errors_start = total_errors();
    start_case(recovery_case);
    chunk_91 = data_beat_index(91);
    wait_taken(chunk_91, taken_91);
    while (fabric.byte_position < fabric.byte_total) begin
      @(negedge host_clk);
    end
    last_byte = $realtime;
    drain(recovery_case);
    window = int'((last_byte - taken_91) / core_period_ns) + 2;
    $display("recovery: last record byte at the host %0d core cycles after chunk 91 was taken", window - 2);
    named_check("records_in_order_without_reset", errors_start);

    // Case A: 18 ns after chunk 97, before the 108-byte record reaches the host
    errors_start = total_errors();
    next_recovery_case();
    chunk_97 = data_beat_index(97);
    long_record = fabric.record_starts[fabric.record_starts.size() - 6];
    wait_taken(chunk_97, taken_97);
    wait_until(taken_97 + 18.0);
    scenario = fabric.byte_position <= long_record;
    $display("recovery: host reset with %0d of the bytes before the 108-byte record at the host, %0d to go",
             fabric.byte_position, long_record - fabric.byte_position);
    host_reset(RESET_MIN_NS);
    drain(recovery_registers_case, 40);
    request_status(recovery_registers_case);
    named_check("host_reset_keeps_records_behind_fifo", errors_start, scenario);

    // Three minimum-length host resets 20 ns apart
    errors_start = total_errors();
    next_recovery_case();
    wait_taken(chunk_97, taken_97);
    wait_until(taken_97 + 18.0);
    for (int i = 0; i < 3; i++) begin
      if (i > 0) begin
        #(RESET_MIN_NS);
      end
      host_reset(RESET_MIN_NS);
    end
    drain(recovery_registers_case, 40);
    request_status(recovery_registers_case);
    named_check("three_host_resets_keep_records_behind_fifo", errors_start);

    // The reset in each core cycle from chunk 91 to the last record byte
    errors_start = total_errors();
    for (int offset = 0; offset < window; offset++) begin
      next_recovery_case();
      wait_taken(data_beat_index(91), taken_91);
      wait_until(taken_91 + offset * core_period_ns);
      host_reset(RESET_MIN_NS);
      drain(recovery_registers_case, 40);
      request_status(recovery_registers_case);
    end
    named_check("host_reset_sweep_keeps_records_behind_fifo", errors_start);

    run_host_cut();
    run_host_resets_in_traffic();
    run_resume_rewind();
    run_status_waits();
    run_status_wait_reset();
    run_status_wait_reset_random();
  endtask

  task automatic next_recovery_case();
    core_reset(RESET_MIN_NS);
    core_cycles(12);
    full_rate();
    start_case(recovery_registers_case);
  endtask

  // Case B: the host gives one or two credits, the fabric takes the first
  // beats of a record of three to seven beats, and a host reset 50 to 150
  // core cycles later cuts it. host_cut must count each cut record.
  task automatic run_host_cut();
    int errors_start;
    int requests [$];
    int credits;
    int given;
    int answered;
    int waited;
    errors_start = total_errors();
    core_reset(RESET_MIN_NS);
    core_cycles(12);
    full_rate();
    fabric.credit_hold = 1'b1;
    storage.load_case("host_cut");
    for (int i = 0; i < storage.beat_total; i++) begin
      if (storage.is_status_request(storage.beats[i])) begin
        requests.push_back(i);
      end
    end
    storage.pause_at = data_beat_index(0);
    start_case("host_cut");

    for (int round = 0; round < HOST_CUT_ROUNDS; round++) begin
      // jpf holds no credit after an idle host reset, and then exactly one
      // or two.
      fabric.credit_hold = 1'b1;
      host_reset(RESET_MIN_NS);
      credits = 1 + round % 2;
      given = fabric.credits_given;
      fabric.credit_limit = credits;
      fabric.credit_hold = 1'b0;
      while (fabric.credits_given < given + credits) begin
        @(posedge host_clk);
      end
      fabric.credit_hold = 1'b1;

      storage.pause_at = requests[round];
      waited = 0;
      while (!(fabric.in_record && fabric.outstanding == 0) && waited < 2000) begin
        @(posedge host_clk);
        waited++;
      end
      if (!fabric.in_record) begin
        fail($sformatf("host_cut round %0d: the fabric never held part of the record", round));
      end
      core_cycles($urandom_range(150, 50));
      host_reset(RESET_MIN_NS);

      host_full_rate();
      answered = fabric.status_beats;
      fabric.credit_hold = 1'b0;
      storage.pause_at = round + 1 < HOST_CUT_ROUNDS ? requests[round] + 1 : -1;
      waited = 0;
      while (fabric.status_beats == answered && waited < 2000) begin
        @(posedge host_clk);
        waited++;
      end
      if (fabric.status_beats == answered) begin
        fail($sformatf("host_cut round %0d: no status beat after the reset", round));
      end
      else if (fabric.last_host_cut != 32'(round + 1)) begin
        fail($sformatf("host_cut round %0d: host_cut reads %0d after %0d records were cut with %0d credits",
                       round, fabric.last_host_cut, round + 1, credits));
      end
    end
    storage.pause_at = -1;
    drain("host_cut");
    named_check("host_cut_counts_each_cut_record", errors_start);
  endtask

  // Host resets at random points of the workload, with the host taking every
  // beat between them. host_cut after the case must count the records that
  // the resets cut.
  task automatic run_host_resets_in_traffic();
    int errors_start;
    int resets;
    errors_start = total_errors();
    core_reset(RESET_MIN_NS);
    core_cycles(12);
    full_rate();
    start_case("workload");
    resets = 0;
    while (resets < MID_TRAFFIC_RESETS && !storage.finished()) begin
      core_cycles($urandom_range(400, 150));
      host_reset(RESET_MIN_NS);
      resets++;
    end
    drain("workload");
    request_status("workload");
    $display("%0d host resets in the workload, %0d to %0d records cut", resets, fabric.cut_least, fabric.cut_most);
    named_check("host_cut_over_resets_in_traffic", errors_start, resets == MID_TRAFFIC_RESETS);
  endtask

  // Host resets while no record has passed since the core reset and one
  // failing record ends in every chunk, so that the head of the descriptor
  // queue moves in almost every cycle and the rewind follows a move of it.
  // The reset falls in each core cycle of a window from chunk 40 on. The
  // record buffer's assertion checks that the resume point never passes the
  // head, and the fabric checks the records and status beats that follow.
  task automatic run_resume_rewind();
    int errors_start;
    realtime taken;
    errors_start = total_errors();
    for (int offset = 0; offset < RESUME_REWIND_OFFSETS; offset++) begin
      core_reset(RESET_MIN_NS);
      core_cycles(12);
      full_rate();
      start_case("resume_rewind");
      wait_taken(data_beat_index(40), taken);
      wait_until(taken + offset * core_period_ns);
      host_reset(RESET_MIN_NS);
      drain("resume_rewind", 40);
    end
    named_check("resume_point_after_rewind", errors_start);
  endtask

  // Exactly count credits from the fabric, which then gives none
  task automatic give_credits(input int count);
    int given;
    if (count == 0) begin
      return;
    end
    given = fabric.credits_given;
    fabric.credit_limit = count;
    fabric.credit_hold = 1'b0;
    while (fabric.credits_given < given + count) begin
      @(posedge host_clk);
    end
    fabric.credit_hold = 1'b1;
    fabric.credit_limit = 255;
  endtask

  // A case after a core reset: its configuration, then a host reset, after
  // which the host gives no credit
  task automatic start_without_credit(input string name);
    int first_other;
    core_reset(RESET_MIN_NS);
    core_cycles(12);
    full_rate();
    storage.load_case(name);
    first_other = 0;
    while (storage.beat_kind(first_other) == 2'd1) begin
      first_other++;
    end
    storage.pause_at = first_other;
    storage.start_case(name);
    while (storage.taken < first_other) begin
      @(posedge core_clk);
    end
    core_cycles(16);
    fabric.credit_hold = 1'b1;
    host_reset(RESET_MIN_NS);
    fabric.expect_case(name);
  endtask

  // A status beat waits in the egress FIFO while the host gives no credit
  // from its reset after the configuration on, and the input runs 1,316
  // chunks of failing records past a passing record of 100 chunks in chunks
  // 1,120 to 1,219. The record's chunks must stay held until the fabric has
  // a byte of it, so the input stops within the record buffer's 1,024 chunks
  // of its first chunk. In status_wait_candidate a passing record of two
  // beats and 30 short failing records come before the status request. The
  // host gives one credit while the input waits behind the first, so that
  // resume candidates taken after it wait through the status beat, and later
  // two credits for its second beat and the status beat alone, so that a
  // candidate moves up while the long passing record is held.
  task automatic run_status_wait(input string name, input int early_credits, input int late_credits,
                                 input string check);
    int errors_start;
    int beats_before;
    int held;
    int most;
    int waited;
    int last_start;
    bit scenario;
    errors_start = total_errors();
    start_without_credit(name);
    last_start = fabric.record_starts[fabric.record_starts.size() - 1];
    beats_before = fabric.beats;
    storage.pause_at = -1;

    // Early credits, then none, then late credits and a pause, then one
    // every host_clk cycle
    core_cycles(STATUS_WAIT_EARLY_CYCLES);
    give_credits(early_credits);
    core_cycles(STATUS_WAIT_CYCLES - STATUS_WAIT_EARLY_CYCLES);
    held = storage.chunks;
    scenario = fabric.beats == beats_before + early_credits && held >= 1220;
    $display("%s: %0d chunks taken while the host gave no credit", name, held);
    if (held > STATUS_WAIT_CHUNKS) begin
      fail($sformatf("%s: the input took %0d chunks while the passing record of chunks 1,120 to 1,219 waited for the host, more than %0d",
                     name, held, STATUS_WAIT_CHUNKS));
    end
    most = held;
    if (late_credits > 0) begin
      give_credits(late_credits);
      repeat (STATUS_WAIT_LATE_CYCLES) begin
        @(posedge core_clk);
        most = storage.chunks > most ? storage.chunks : most;
      end
      scenario &= fabric.beats == beats_before + early_credits + late_credits && fabric.byte_position <= last_start;
    end
    fabric.credit_hold = 1'b0;
    waited = 0;
    while (fabric.byte_position <= last_start && waited < 20000) begin
      @(posedge core_clk);
      most = storage.chunks > most ? storage.chunks : most;
      waited++;
    end
    if (most > held && most > STATUS_WAIT_CHUNKS) begin
      fail($sformatf("%s: the input took %0d chunks before the fabric had a byte of the passing record, more than %0d",
                     name, most, STATUS_WAIT_CHUNKS));
    end
    drain(name);
    named_check(check, errors_start, scenario);
  endtask

  task automatic run_status_waits();
    run_status_wait("status_wait", 0, 0, "status_beat_wait_keeps_passing_record");
    run_status_wait("status_wait_candidate", 1, 2, "status_beat_wait_keeps_resume_candidates");
  endtask

  // The status beat waits while 150 failing records in chunks 0 to 3,749, a
  // passing record in chunks 3,750 to 3,841 and failing records after it go
  // in, until the input stops at chunk 4,774. A host reset then rewinds the
  // queue to the status beat, and the head reads the failing records'
  // descriptors again, whose chunks lie up to 4,774 chunks behind. The
  // record's chunks must stay held, and the status beat and then the record
  // must arrive whole.
  task automatic run_status_wait_reset();
    int errors_start;
    int beats_before;
    int held;
    int most;
    int waited;
    int last_start;
    bit scenario;
    errors_start = total_errors();
    start_without_credit("status_wait_reset");
    last_start = fabric.record_starts[fabric.record_starts.size() - 1];
    beats_before = fabric.beats;
    storage.pause_at = -1;

    // No credit, then the host reset and a credit every host_clk cycle
    core_cycles(STATUS_WAIT_RESET_CYCLES);
    held = storage.chunks;
    scenario = fabric.beats == beats_before && held > STATUS_WAIT_RESET_LAST;
    $display("status_wait_reset: %0d chunks taken while the host gave no credit", held);
    if (held > STATUS_WAIT_RESET_CHUNKS) begin
      fail($sformatf("status_wait_reset: the input took %0d chunks while the passing record of chunks 3,750 to 3,841 waited for the host, more than %0d",
                     held, STATUS_WAIT_RESET_CHUNKS));
    end
    most = held;
    host_reset(RESET_MIN_NS);
    fabric.credit_hold = 1'b0;
    waited = 0;
    while (fabric.byte_position <= last_start && waited < 20000) begin
      @(posedge core_clk);
      most = storage.chunks > most ? storage.chunks : most;
      waited++;
    end
    if (most > held && most > STATUS_WAIT_RESET_CHUNKS) begin
      fail($sformatf("status_wait_reset: the input took %0d chunks before the fabric had a byte of the passing record, more than %0d",
                     most, STATUS_WAIT_RESET_CHUNKS));
    end
    drain("status_wait_reset");
    named_check("host_reset_after_status_wait_keeps_passing_record", errors_start, scenario);
  endtask

  // Episodes drawn from the status_wait_reset_random cases. Each starts with
  // no host credit, and its case is a status request, failing records, a
  // passing record at a random lane and more failing records. Once the input
  // has stopped, the host gives a few credits and waits, in about half the
  // episodes resets and again gives a few credits and waits, and then gives a
  // credit every cycle.
  task automatic run_status_wait_reset_random();
    int errors_start;
    int stopped;
    int held;
    int resets;
    int credits;
    int credits_after;
    bit reset;
    string name;
    errors_start = total_errors();
    resets = 0;
    for (int episode = 0; episode < STATUS_WAIT_RESET_EPISODES; episode++) begin
      name = $sformatf("status_wait_reset_random/%02d", $urandom_range(STATUS_WAIT_RESET_CASES - 1));
      start_without_credit(name);
      storage.pause_at = -1;
      stopped = 0;
      while (!storage.finished() && stopped < STATUS_WAIT_RESET_STOPPED) begin
        @(posedge core_clk);
        stopped = storage.credits == 0 ? stopped + 1 : 0;
      end
      held = storage.chunks;

      credits = $urandom_range(3);
      reset = $urandom_range(1) == 1;
      credits_after = reset ? $urandom_range(3) : 0;
      $display("status_wait_reset_random: episode %0d, case %s, %0d chunks taken without a credit, credits %0d%s",
               episode, name, held, credits, reset ? $sformatf(" and after a host reset %0d", credits_after) : "");
      give_credits(credits);
      core_cycles($urandom_range(3000, 500));
      if (reset) begin
        host_reset(random_length());
        give_credits(credits_after);
        core_cycles($urandom_range(3000, 500));
        resets++;
      end
      fabric.credit_hold = 1'b0;
      drain(name);
    end
    named_check("host_reset_after_random_status_waits", errors_start, resets > 0);
  endtask

  // Reset carried across the egress FIFO: the reset is asserted in each core
  // cycle of the window in which a record beat passes from the record buffer
  // to the host port. The window is found by a first pass without reset.
  task automatic run_reset_sweep();
    realtime start;
    realtime arrival;
    int errors_start;
    int window;
    full_rate();
    fabric.credit_limit = 8;

    // The basic case writes the tables, and the sweep then plays its records
    // after only the register writes, which each core reset clears.
    run_case(sweep_case);
    core_reset(RESET_MIN_NS);
    core_cycles(12);
    start_case(sweep_registers_case);
    @(posedge core_clk);
    start = $realtime;
    fabric.partial_time = 0;
    drain(sweep_registers_case);
    arrival = fabric.partial_time - start;
    if (fabric.partial_time == 0) begin
      fail($sformatf("case %s has no record of more than one beat", sweep_registers_case));
      return;
    end
    window = 12;

    for (int kind = 0; kind < 3; kind++) begin
      errors_start = total_errors();
      for (int offset = 0; offset < window; offset++) begin
        core_reset(RESET_MIN_NS);
        core_cycles(12);
        start_case(sweep_registers_case);
        @(posedge core_clk);
        if (arrival > (offset + 1) * core_period_ns) begin
          #(arrival - (offset + 1) * core_period_ns);
        end
        case (kind)
          0: begin
            core_reset(RESET_MIN_NS);
            core_cycles(4);
            run_case(sweep_registers_case);
          end
          1: begin
            host_reset(RESET_MIN_NS);
            drain(sweep_registers_case);
          end
          default: begin
            both_resets(RESET_MIN_NS);
            core_cycles(4);
            run_case(sweep_registers_case);
          end
        endcase
      end
      credit_audit("reset sweep");
      case (kind)
        0: named_check("egress_sweep_core_reset", errors_start);
        1: named_check("egress_sweep_host_reset", errors_start);
        default: named_check("egress_sweep_both_resets", errors_start);
      endcase
    end
  endtask

  initial begin
    errors = 0;
    deadline_ns = 4.0e5;
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    last_core_edge = 0;
    last_host_edge = 0;
    repeats = 1;
    void'($value$plusargs("repeat=%d", repeats));
    #0.05;
    power_up();
    for (int pass = 0; pass < repeats; pass++) begin
      if (pass > 0) begin
        restart(seed + 1);
      end
      case (test)
        "workload":         run_workload();
        "rate":             run_rate();
        "backlog":          run_backlog();
        "record_pairs":     run_record_pairs();
        "record_ends":      run_record_ends();
        "functional":       run_functional();
        "transition_hold":  run_transition_hold();
        "backpressure":     run_backpressure();
        "core_reset":       run_core_reset();
        "host_reset":       run_host_reset();
        "host_recovery":    run_host_recovery();
        "both_resets":      run_both_resets();
        "reset_sweep":      run_reset_sweep();
        "resume_rewind":    run_resume_rewind();
        "status_wait":      run_status_waits();
        "status_wait_reset": run_status_wait_reset();
        "status_wait_reset_random": run_status_wait_reset_random();
        default:            fail({"unknown test ", test});
      endcase
    end
    finish_bench();
  end

endmodule
