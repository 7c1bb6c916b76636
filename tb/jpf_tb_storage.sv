// Storage interface model. It counts the credits that jpf returns, offers the
// beats of a case while it holds a credit, and checks the credit port around
// core resets. Beats are chosen at the rising edge and driven at the falling
// edge, so a credit seen at one edge can carry a beat captured at the next.
module jpf_tb_storage (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         in_valid,
  output logic [1:0]   in_kind,
  output logic [255:0] in_data,
  input  logic         in_credit,
  input  int           statuses_taken
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BEATS    = 1 << 17;
  localparam int INGRESS_SLOTS = 8;

  localparam logic [1:0] KIND_DATA    = 2'd0;
  localparam logic [1:0] KIND_COMMAND = 2'd2;
  localparam logic [7:0] OPCODE_STATUS = 8'h01;

  logic [259:0] beats  [MAX_BEATS];
  logic [95:0]  counts [1];
  int           beat_total;
  int           next_beat;
  bit           playing;

  // Stimulus policy, set by the test
  int gap_percent;
  bit pace_status;
  bit junk;
  bit hold;
  int pause_at;

  // Beats sent outside a case (status requests of the credit check)
  int          extra_pending;
  logic [259:0] extra_beat;

  // Credit state
  int credits;
  bit reset_at_previous_edge;
  int edges_since_release;
  bit check_release_credits;

  // Status pacing: before a status request that follows other beats, wait
  // until the earlier requests have been answered, so that no more than two
  // are outstanding while the host withholds credits.
  int status_requests_counted;
  int status_run;
  int pace_cycles;

  // Throughput
  longint cycle;
  int     chunks;
  longint first_chunk_cycle;
  longint last_chunk_cycle;
  int     beats_sent;

  // Beats of the case that jpf has taken, and the time of the last
  int      taken;
  realtime taken_time;

  // The same, split at the case's status requests
  localparam int PARTS = 4;

  int     part;
  int     part_chunks       [PARTS];
  longint part_first_cycle  [PARTS];
  longint part_last_cycle   [PARTS];

  logic         next_valid;
  logic [259:0] next_beat_value;
  bit           next_junk;
  bit           next_of_case;
  int           errors;

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR %t storage: %s", $realtime, message);
  endtask

  initial begin
    in_valid = 1'b0;
    in_kind = 2'd0;
    in_data = '0;
    beat_total = 0;
    next_beat = 0;
    playing = 1'b0;
    gap_percent = 0;
    pace_status = 1'b0;
    junk = 1'b0;
    hold = 1'b0;
    pause_at = -1;
    extra_pending = 0;
    extra_beat = '0;
    credits = 0;
    reset_at_previous_edge = 1'b0;
    edges_since_release = 0;
    check_release_credits = 1'b0;
    status_requests_counted = 0;
    status_run = 0;
    pace_cycles = 0;
    cycle = 0;
    chunks = 0;
    first_chunk_cycle = 0;
    last_chunk_cycle = 0;
    beats_sent = 0;
    taken = 0;
    taken_time = 0;
    part = 0;
    for (int i = 0; i < PARTS; i++) begin
      part_chunks[i] = 0;
      part_first_cycle[i] = 0;
      part_last_cycle[i] = 0;
    end
    next_valid = 1'b0;
    next_beat_value = '0;
    next_junk = 1'b0;
    next_of_case = 1'b0;
    errors = 0;
  end

  task automatic load_case(input string name);
    logic [95:0] line;
    $readmemh({"tests/cases/", name, "/counts.hex"}, counts);
    line = counts[0];
    beat_total = int'(line[95:64]);
    if (beat_total > MAX_BEATS) begin
      fail($sformatf("case %s has more input beats than the bench holds", name));
      beat_total = 0;
    end
    if (beat_total > 0) begin
      $readmemh({"tests/cases/", name, "/input.hex"}, beats);
    end
  endtask

  // Beats of the case from first to last, starting at the next edge
  task automatic start_case(input string name, input int last = -1);
    load_case(name);
    next_beat = 0;
    if (last >= 0 && last < beat_total) begin
      beat_total = last;
    end
    status_requests_counted = 0;
    status_run = 0;
    chunks = 0;
    taken = 0;
    part = 0;
    for (int i = 0; i < PARTS; i++) begin
      part_chunks[i] = 0;
    end
    playing = 1'b1;
  endtask

  task automatic stop();
    playing = 1'b0;
  endtask

  function automatic bit finished();
    return !playing || next_beat >= beat_total;
  endfunction

  function automatic logic [255:0] beat_data(input int index);
    logic [259:0] line;
    line = beats[index];
    return line[255:0];
  endfunction

  function automatic logic [1:0] beat_kind(input int index);
    logic [259:0] line;
    line = beats[index];
    return line[257:256];
  endfunction

  function automatic bit is_status_request(input logic [259:0] line);
    return line[257:256] == KIND_COMMAND && line[7:0] == OPCODE_STATUS;
  endfunction

  function automatic bit status_may_go();
    if (!pace_status || status_run > 0) begin
      return 1'b1;
    end
    if (statuses_taken >= status_requests_counted) begin
      return 1'b1;
    end
    // Requests lost to a host reset are never answered.
    return pace_cycles > 4000;
  endfunction

  always @(posedge core_clk) begin
    cycle++;

    // Credit port
    if (!core_rst_n) begin
      if (reset_at_previous_edge && in_credit) begin
        fail("in_credit high during the core reset");
      end
      credits = 0;
      edges_since_release = 0;
    end
    else begin
      if (edges_since_release < 1000) begin
        edges_since_release++;
      end
      if (check_release_credits) begin
        if (edges_since_release <= 6 && in_credit) begin
          fail($sformatf("in_credit at edge %0d after the core reset, before the seventh", edges_since_release));
        end
        if (edges_since_release >= 7 && edges_since_release <= 14 && !in_credit) begin
          fail($sformatf("no credit at edge %0d after the core reset; eight are due from the seventh", edges_since_release));
        end
      end
      if (in_credit) begin
        credits++;
      end
      if (credits > INGRESS_SLOTS) begin
        fail($sformatf("%0d credits held, more than the ingress FIFO's %0d", credits, INGRESS_SLOTS));
        credits = INGRESS_SLOTS;
      end
    end
    reset_at_previous_edge = !core_rst_n;

    // Beat captured at this edge
    if (in_valid && !next_junk && core_rst_n) begin
      beats_sent++;
      if (next_of_case) begin
        taken++;
        taken_time = $realtime;
      end
      if (in_kind == KIND_DATA) begin
        if (chunks == 0) begin
          first_chunk_cycle = cycle;
        end
        last_chunk_cycle = cycle;
        chunks++;
        if (part_chunks[part] == 0) begin
          part_first_cycle[part] = cycle;
        end
        part_last_cycle[part] = cycle;
        part_chunks[part]++;
      end
      else if (is_status_request({2'b00, in_kind, in_data}) && part < PARTS - 1) begin
        part++;
      end
    end

    // Beat for the next edge
    next_valid = 1'b0;
    next_junk = 1'b0;
    next_of_case = 1'b0;
    if (!core_rst_n) begin
      if (junk && $urandom_range(1) == 1) begin
        next_valid = 1'b1;
        next_junk = 1'b1;
        next_beat_value = '0;
        next_beat_value[257:256] = 2'($urandom_range(3));
        for (int word = 0; word < 8; word++) begin
          next_beat_value[32*word +: 32] = $urandom;
        end
      end
    end
    else if (credits > 0 && extra_pending > 0) begin
      next_valid = 1'b1;
      next_beat_value = extra_beat;
      extra_pending--;
      credits--;
    end
    else if (playing && next_beat < beat_total && credits > 0 && !hold && next_beat != pause_at) begin
      if (is_status_request(beats[next_beat]) && !status_may_go()) begin
        pace_cycles++;
      end
      else if (gap_percent == 0 || $urandom_range(99) >= gap_percent) begin
        next_valid = 1'b1;
        next_of_case = 1'b1;
        next_beat_value = beats[next_beat];
        if (is_status_request(next_beat_value)) begin
          if (status_run < 2) begin
            status_requests_counted++;
          end
          status_run++;
        end
        else begin
          status_run = 0;
        end
        pace_cycles = 0;
        next_beat++;
        credits--;
      end
    end
  end

  always @(negedge core_clk) begin
    in_valid = next_valid && (!next_junk || !core_rst_n);
    in_kind = next_beat_value[257:256];
    in_data = next_beat_value[255:0];
  end

endmodule
