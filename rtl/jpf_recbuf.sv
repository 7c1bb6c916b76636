// Record buffer: every data chunk is written once into eight 256x128 macros
// (a chunk is two banks side by side, four chunk columns, 256 rows), and a
// queue of record descriptors pairs each record's byte span with its verdict
// for jpf_pack. Descriptors with verdicts are read into a pair of read
// registers and then into the two head registers. Chunks are freed up to the
// oldest one still needed, the free count also stands for the room left in
// the descriptor queue, and descriptors_low holds the event stage when the
// queue is nearly full. After a host reset the queue rewinds to a resume
// point that lies at or before the first passing record of which the fabric
// has no byte, and the chunks and entries from there on are kept.
// Columns 0 and 1 form pair A and columns 2 and 3 pair B. jpf_pack reads an
// aligned pair each cycle and never the same pair twice running. A chunk is
// written from a stage beside its banks a cycle after it arrives, or two when
// a read of its pair comes first.
module jpf_recbuf
  import jpf_pkg::*;
(
  input  logic          clock,
  input  logic          reset,
  input  logic          scan_en,

  input  group_t        group,
  input  verdict_t      verdicts [2],
  output logic [10:0]   buffer_free,
  output logic          descriptors_low,

  output logic          descriptor_waiting,
  output logic [1:0]    head_ready,
  output logic [15:0]   head_start [2],
  output logic [15:0]   head_end [2],
  output logic [7:0]    head_match [2],
  output logic          status_first,
  output logic          status_second,
  output logic          record_open,
  output logic [10:0]   committed,
  input  logic [1:0]    consume,
  input  logic          status_issue,
  input  logic          status_confirm,
  input  logic          pack_active,
  input  logic [10:0]   pack_chunk,
  input  logic          rewind,
  input  logic [8:0]    appended_total,
  input  logic [8:0]    taken_total,
  input  logic          pack_holding,
  output logic          hold_tight,

  input  logic          read_valid,
  input  logic [7:0]    read_row,
  input  logic          read_half,
  output logic [511:0]  read_data
);

  localparam int QUEUE = 256;
  localparam int BANK_ENTRIES = QUEUE / 2;
  localparam int INDEX_BITS = $clog2(BANK_ENTRIES);

  // Queue positions carry one bit more than an index, so that a full queue
  // differs from an empty one.
  typedef logic [INDEX_BITS+1:0] position_t;
  typedef logic [INDEX_BITS-1:0] index_t;

  // Free descriptor entries kept back for the groups already on their way.
  localparam int QUEUE_MARGIN = 4;

  // Byte addresses are {chunk number modulo 2048, lane}.
  typedef logic [15:0] address_t;

  // Chunk counts
  logic [10:0] received;
  logic        chunk_arrives;

  assign chunk_arrives = group.valid && group.beat_kind == IN_DATA && group.chunk_last;

  always_ff @(posedge clock) begin
    if (reset) begin
      received <= '0;
    end else if (chunk_arrives) begin
      received <= received + 11'd1;
    end
  end

  // Record framing
  logic [1:0]  new_count;
  address_t    new_start [2];
  address_t    new_end [2];
  address_t    open_start;
  address_t    open_start_next;
  logic        open;
  logic        open_next;
  logic        dropped;
  logic        started;

  always_comb begin
    address_t slot_address;
    new_count = 2'd0;
    new_start[0] = '0;
    new_start[1] = '0;
    new_end[0] = '0;
    new_end[1] = '0;
    open_start_next = open_start;
    open_next = open;
    started = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      slot_address = {received, group.slots[k].lane};
      if (group.valid && group.slots[k].valid && group.slots[k].record_end) begin
        // Records that can never pass pin only their last chunk.
        if (group.slots[k].end_kind == END_WELL_FORMED) begin
          new_start[new_count[0]] = open_start_next;
        end else begin
          new_start[new_count[0]] = slot_address;
        end
        new_end[new_count[0]] = slot_address;
        new_count = new_count + 2'd1;
        open_next = 1'b0;
      end
      if (group.valid && group.slots[k].valid && group.slots[k].record_start) begin
        open_start_next = slot_address;
        open_next = 1'b1;
        started = 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      open <= 1'b0;
      dropped <= 1'b0;
    end else if (group.valid) begin
      open <= open_next;
      if (group.beat_kind == IN_DATA) begin
        dropped <= open_next && group.drop_open;
      end else begin
        dropped <= dropped && open_next && !started;
      end
    end
  end

  always_ff @(posedge clock) begin
    open_start <= open_start_next;
  end

  assign record_open = open && !dropped;

  // Verdicts in record order, status requests among them
  logic [1:0] verdict_count;
  logic [7:0] verdict_match [2];
  logic [1:0] status_push;
  position_t  status_push_position [2];
  position_t  verdict_pointer;

  always_comb begin
    verdict_count = 2'd0;
    status_push = 2'd0;
    verdict_match[0] = '0;
    verdict_match[1] = '0;
    status_push_position[0] = '0;
    status_push_position[1] = '0;
    for (int k = 0; k < 2; k++) begin
      if (verdicts[k].valid && verdicts[k].status) begin
        status_push_position[status_push[0]] = verdict_pointer + position_t'(verdict_count);
        status_push = status_push + 2'd1;
      end else if (verdicts[k].valid) begin
        verdict_match[verdict_count[0]] = verdicts[k].pass ? verdicts[k].match : 8'd0;
        verdict_count = verdict_count + 2'd1;
      end
    end
  end

  // Descriptor queue pointers
  position_t tail;
  position_t head;
  position_t fetch;
  position_t waiting;
  position_t judged;
  position_t unread;
  position_t kept_entries;

  // Resume point and its candidates, and the status sent last, kept below
  logic        sent_valid;
  position_t   resume;
  logic [8:0]  resume_ordinal;
  logic [10:0] resume_chunk;
  logic        resume_passed;
  logic [10:0] reached;
  logic [10:0] oldest;
  position_t   replay_end;
  position_t   replay_left;
  logic        replaying;

  // The tail's four possible next values are ready before the group's count
  // of record ends, which arrives late, picks one.
  position_t tail_ahead [4];

  for (genvar k = 0; k < 4; k++) begin : tail_step
    assign tail_ahead[k] = tail + position_t'(k);
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      tail <= '0;
      head <= '0;
      verdict_pointer <= '0;
    end else begin
      tail <= tail_ahead[new_count];
      head <= rewind ? resume : head + position_t'(consume);
      verdict_pointer <= verdict_pointer + position_t'(verdict_count);
    end
  end

  assign waiting = tail - head;
  assign kept_entries = tail - resume;
  assign judged = verdict_pointer - head;
  assign unread = verdict_pointer - fetch;
  assign descriptor_waiting = waiting != '0;

  // Hold on the event stage, raised while fewer descriptor entries are free
  // than the record ends still to come. A record ends only while one is open
  // and opens only at depth 0, where nothing ends, so ends and starts
  // alternate and a group of four slots ends at most two records (a flush
  // group ends one). The register is set from the waiting count of the cycle
  // before, which leaves out the group register and the groups in E2 and E1.
  // Groups also enter E1 in that cycle, in the cycle the register takes to
  // rise and in the cycle jpf_events takes to register the hold again, so
  // six groups, twelve ends, can follow.
  localparam int GROUPS_AFTER_HOLD = 6;
  localparam int ENDS_PER_GROUP = 2;
  localparam int HOLD_THRESHOLD = QUEUE - GROUPS_AFTER_HOLD * ENDS_PER_GROUP;

  always_ff @(posedge clock) begin
    if (reset) begin
      descriptors_low <= 1'b0;
    end else begin
      descriptors_low <= kept_entries > position_t'(HOLD_THRESHOLD);
    end
  end

  // Descriptor queue storage, even and odd entries in two banks so that the
  // two entries at the head, the tail or the verdict pointer fall one in each.
  logic [INDEX_BITS:0] tail_second;
  logic [INDEX_BITS:0] verdict_second;
  position_t           fetch_second;
  logic [31:0] bank_spans [2][BANK_ENTRIES];
  logic [7:0]  bank_matches [2][BANK_ENTRIES];
  logic [31:0] fetch_span [2];
  logic [7:0]  fetch_verdict [2];

  assign tail_second = tail[INDEX_BITS:0] + 1'b1;
  assign verdict_second = verdict_pointer[INDEX_BITS:0] + 1'b1;
  assign fetch_second = fetch + position_t'(1);

  // New descriptors are registered per bank beside the queue and written a
  // cycle later, which keeps the record framing off the write broadcast. A
  // descriptor is read only once it has its verdict, many cycles on.
  logic [1:0]  stage_write;
  logic [1:0]  stage_write_next;
  index_t      stage_index [2];
  logic [31:0] stage_span [2];
  position_t   tail_before;

  for (genvar b = 0; b < 2; b++) begin : stage_bank
    logic   first_here;
    logic   stage_clock;
    index_t index_next;

    assign first_here = tail[0] == 1'(b);
    assign stage_write_next[b] = first_here ? new_count != 2'd0 : new_count == 2'd2;
    assign index_next = first_here ? tail[INDEX_BITS:1] : tail_second[INDEX_BITS:1];

    jpf_clock_gate u_stage_gate (
      .clock       (clock),
      .enable      (stage_write_next[b]),
      .test_enable (scan_en),
      .gated_clock (stage_clock)
    );

    index_t      index;
    logic [31:0] span;

    always_ff @(posedge stage_clock) begin
      index <= index_next;
      span <= first_here ? {new_start[0], new_end[0]} : {new_start[1], new_end[1]};
    end

    assign stage_index[b] = index;
    assign stage_span[b] = span;
  end

  // The tail before the stage, up to which entries can be read
  always_ff @(posedge clock) begin
    if (reset) begin
      stage_write <= 2'd0;
      tail_before <= '0;
    end else begin
      stage_write <= stage_write_next;
      tail_before <= tail;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : queue_bank
    logic [7:0]  match_in;

    assign match_in = verdict_pointer[0] == 1'(b) ? verdict_match[0] : verdict_match[1];

    for (genvar j = 0; j < BANK_ENTRIES; j++) begin : slot
      logic span_write;
      logic match_write;

      assign span_write = stage_write[b] && stage_index[b] == index_t'(j);
      assign match_write = (verdict_count != 2'd0 && verdict_pointer[0] == 1'(b) && verdict_pointer[INDEX_BITS:1] == index_t'(j))
                        || (verdict_count == 2'd2 && verdict_second[0] == 1'(b) && verdict_second[INDEX_BITS:1] == index_t'(j));

      logic        span_clock;
      logic        match_clock;
      logic [31:0] span;
      logic [7:0]  match;

      jpf_clock_gate u_span_gate (
        .clock       (clock),
        .enable      (span_write),
        .test_enable (scan_en),
        .gated_clock (span_clock)
      );

      jpf_clock_gate u_match_gate (
        .clock       (clock),
        .enable      (match_write),
        .test_enable (scan_en),
        .gated_clock (match_clock)
      );

      always_ff @(posedge span_clock) begin
        span <= stage_span[b];
      end

      always_ff @(posedge match_clock) begin
        match <= match_in;
      end

      assign bank_spans[b][j] = span;
      assign bank_matches[b][j] = match;
    end
  end

  // Head registers: the descriptors at head and head + 1 that have verdicts.
  // Reads from the queue land in a pair of read registers beside it first,
  // and move on to the head registers a cycle later, so that the read
  // multiplexers and the wires to the packer fall in separate cycles.
  logic [1:0]  prefetched;
  logic [1:0]  kept;
  logic [1:0]  moved;
  logic [31:0] prefetch_span [2];
  logic [7:0]  prefetch_match [2];
  logic [1:0]  read_count;
  logic [1:0]  read_kept;
  logic [1:0]  taken;
  logic [31:0] read_span [2];
  logic [7:0]  read_match [2];

  // Reads at the fetch position. Each bank's read entry is held one-hot and
  // moves by at most one entry a cycle, so the read is an AND-OR over the
  // entries rather than a decoder on every bit.
  logic [BANK_ENTRIES-1:0] fetch_select [2];
  logic [31:0]             bank_read_span [2];
  logic [7:0]              bank_read_match [2];
  logic [1:0]              bank_advance;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read_span[b] = '0;
      bank_read_match[b] = '0;
      for (int j = 0; j < BANK_ENTRIES; j++) begin
        bank_read_span[b] = bank_read_span[b] | ({32{fetch_select[b][j]}} & bank_spans[b][j]);
        bank_read_match[b] = bank_read_match[b] | ({8{fetch_select[b][j]}} & bank_matches[b][j]);
      end
    end
    if (fetch[0]) begin
      fetch_span[0] = bank_read_span[1];
      fetch_span[1] = bank_read_span[0];
      fetch_verdict[0] = bank_read_match[1];
      fetch_verdict[1] = bank_read_match[0];
    end else begin
      fetch_span[0] = bank_read_span[0];
      fetch_span[1] = bank_read_span[1];
      fetch_verdict[0] = bank_read_match[0];
      fetch_verdict[1] = bank_read_match[1];
    end
  end

  // A rewind reloads each bank's read entry from the resume position. The odd
  // bank reads at resume / 2 and the even bank at (resume + 1) / 2. The
  // entry is decoded in two parts, eight entries and sixteen groups of them.
  position_t resume_second;
  index_t    resume_index [2];

  assign resume_second = resume + position_t'(1);
  assign resume_index[0] = resume_second[INDEX_BITS:1];
  assign resume_index[1] = resume[INDEX_BITS:1];

  for (genvar b = 0; b < 2; b++) begin : fetch_bank
    logic [7:0]              resume_low;
    logic [15:0]             resume_high;
    logic [BANK_ENTRIES-1:0] resume_select;

    for (genvar j = 0; j < 8; j++) begin : low
      assign resume_low[j] = resume_index[b][2:0] == 3'(j);
    end

    for (genvar j = 0; j < 16; j++) begin : high
      assign resume_high[j] = resume_index[b][6:3] == 4'(j);
    end

    for (genvar j = 0; j < BANK_ENTRIES; j++) begin : entry
      assign resume_select[j] = resume_high[j / 8] && resume_low[j % 8];
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        fetch_select[b] <= BANK_ENTRIES'(1);
      end else if (rewind) begin
        fetch_select[b] <= resume_select;
      end else if (bank_advance[b]) begin
        fetch_select[b] <= {fetch_select[b][BANK_ENTRIES-2:0], fetch_select[b][BANK_ENTRIES-1]};
      end
    end
  end

  // The moves are worked out from the registers for each value of consume,
  // and consume picks one of the plans at the end, because it arrives late
  // in the cycle.
  typedef struct packed {
    logic [1:0] kept;
    logic [1:0] moved;
    logic [1:0] read_kept;
    logic [1:0] taken;
    logic [1:0] advance;
    position_t  fetch;
    logic [1:0] read_count;
    logic [1:0] prefetched;
  } plan_t;

  plan_t plans [4];
  plan_t plan;
  logic  unread_none;
  logic  unread_one;

  assign unread_none = unread == '0;
  assign unread_one = unread == position_t'(1);

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      plans[c].kept = prefetched - 2'(c);
      if (plans[c].kept == 2'd2) begin
        plans[c].moved = 2'd0;
      end else if (plans[c].kept == 2'd1 && read_count != 2'd0) begin
        plans[c].moved = 2'd1;
      end else begin
        plans[c].moved = read_count;
      end
      plans[c].read_kept = read_count - plans[c].moved;
      if (plans[c].read_kept == 2'd2) begin
        plans[c].taken = 2'd0;
      end else if (plans[c].read_kept == 2'd1 || unread_one) begin
        plans[c].taken = unread_none ? 2'd0 : 2'd1;
      end else begin
        plans[c].taken = unread_none ? 2'd0 : 2'd2;
      end

      // The even bank moves when the fetch position passes an even one, the
      // odd bank when it passes an odd one.
      plans[c].advance[0] = plans[c].taken == 2'd2 || (plans[c].taken == 2'd1 && !fetch[0]);
      plans[c].advance[1] = plans[c].taken == 2'd2 || (plans[c].taken == 2'd1 && fetch[0]);
      plans[c].fetch = fetch + position_t'(plans[c].taken);
      plans[c].read_count = plans[c].read_kept + plans[c].taken;
      plans[c].prefetched = plans[c].kept + plans[c].moved;
    end

    plan = plans[consume];
    kept = plan.kept;
    moved = plan.moved;
    read_kept = plan.read_kept;
    taken = plan.taken;
    bank_advance = plan.advance;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      fetch <= '0;
      read_count <= 2'd0;
      prefetched <= 2'd0;
    end else if (rewind) begin
      fetch <= resume;
      read_count <= 2'd0;
      prefetched <= 2'd0;
    end else begin
      fetch <= plan.fetch;
      read_count <= plan.read_count;
      prefetched <= plan.prefetched;
    end
  end

  always_ff @(posedge clock) begin
    if (read_kept == 2'd0) begin
      read_span[0] <= fetch_span[0];
      read_match[0] <= fetch_verdict[0];
      read_span[1] <= fetch_span[1];
      read_match[1] <= fetch_verdict[1];
    end else if (read_kept == 2'd1) begin
      read_span[0] <= moved == 2'd0 ? read_span[0] : read_span[1];
      read_match[0] <= moved == 2'd0 ? read_match[0] : read_match[1];
      read_span[1] <= fetch_span[0];
      read_match[1] <= fetch_verdict[0];
    end
  end

  always_ff @(posedge clock) begin
    if (kept == 2'd0) begin
      prefetch_span[0] <= read_span[0];
      prefetch_match[0] <= read_match[0];
      prefetch_span[1] <= read_span[1];
      prefetch_match[1] <= read_match[1];
    end else if (kept == 2'd1) begin
      prefetch_span[0] <= consume == 2'd0 ? prefetch_span[0] : prefetch_span[1];
      prefetch_match[0] <= consume == 2'd0 ? prefetch_match[0] : prefetch_match[1];
      prefetch_span[1] <= read_span[0];
      prefetch_match[1] <= read_match[0];
    end
  end

  assign head_ready[0] = prefetched != 2'd0;
  assign head_ready[1] = prefetched == 2'd2;

  // After a rewind the passing records that the fabric had taken a byte of
  // come again, and they are handed to jpf_pack as failing records.
  position_t  skip_left;
  logic [1:0] skip;
  logic [1:0] skipped;

  assign skip[0] = skip_left != '0;
  assign skip[1] = prefetch_match[0] != 8'd0 ? skip_left > position_t'(1) : skip_left != '0;
  assign skipped[0] = consume != 2'd0 && prefetch_match[0] != 8'd0 && skip[0];
  assign skipped[1] = consume == 2'd2 && prefetch_match[1] != 8'd0 && skip[1];

  always_ff @(posedge clock) begin
    if (reset) begin
      skip_left <= '0;
    end else if (rewind) begin
      skip_left <= position_t'(taken_total - resume_ordinal);
    end else begin
      skip_left <= skip_left - position_t'(skipped[0]) - position_t'(skipped[1]);
    end
  end

  for (genvar k = 0; k < 2; k++) begin : head_entry
    assign head_start[k] = prefetch_span[k][31:16];
    assign head_end[k] = prefetch_span[k][15:0];
    assign head_match[k] = skip[k] ? 8'd0 : prefetch_match[k];
  end

  // Resume point: the queue position that a host reset rewinds to, the
  // count of passing records before it, and the oldest chunk that a record
  // from there on can touch. Candidates are taken from the head at least
  // CANDIDATE_SPACING entries apart, and the oldest moves up to be the resume
  // point once the fabric has taken a byte of every passing record before
  // it, so the resume point trails the fabric by about one round trip.
  // Nothing moves while records are skipped, since head and appended_total
  // then disagree, nor while a status beat is on its way, so that a rewind
  // never passes it. A rewind moves the head back to the resume point and
  // drops the candidates, which were taken from later heads.
  //
  // The point or a candidate can wait through any number of chunks, and a
  // chunk number more than 2,048 behind received would read as a later chunk
  // where it bounds oldest. Each kept number is therefore marked as passed
  // once oldest lies two or more 128-chunk blocks beyond it, and a marked
  // number counts as oldest. The block compare costs far less than a full
  // one and marks any number that oldest has passed by 256 chunks, so an
  // unmarked number stays within 1,280 chunks of received.
  localparam int CANDIDATES = 3;
  localparam int CANDIDATE_SPACING = 12;

  typedef struct packed {
    position_t   position;
    logic [8:0]  ordinal;
    logic [10:0] chunk;
  } candidate_t;

  candidate_t  candidates [CANDIDATES];
  logic        candidate_passed [CANDIDATES];
  logic        candidate_marked [CANDIDATES];
  candidate_t  fresh;
  logic [3:0]  oldest_blocks;
  logic [1:0]  candidate_count;
  logic [1:0]  candidates_left;
  position_t   newest;
  logic [8:0]  candidate_lead;
  logic        settled;
  logic        promote;
  logic        capture;

  assign fresh = '{position: head, ordinal: appended_total, chunk: reached};
  assign oldest_blocks = received[10:7] - oldest[10:7] + 4'd2;
  assign candidate_lead = taken_total - candidates[0].ordinal;
  assign settled = !sent_valid && skip_left == '0;
  assign promote = settled && candidate_count != 2'd0 && !candidate_lead[8];
  assign candidates_left = candidate_count - 2'(promote);
  assign capture = settled && !replaying && candidates_left != 2'(CANDIDATES)
                && (candidate_count == 2'd0 || position_t'(head - newest) >= position_t'(CANDIDATE_SPACING));

  always_ff @(posedge clock) begin
    if (reset || rewind) begin
      candidate_count <= 2'd0;
    end else begin
      candidate_count <= candidates_left + 2'(capture);
    end
  end

  // The candidates move down one place as the oldest is promoted, and a new
  // one goes in behind the last one left. Each register is clocked only when
  // it loads, which saves a multiplexer on every bit.
  logic newest_clock;

  jpf_clock_gate u_newest_gate (
    .clock       (clock),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clock (newest_clock)
  );

  always_ff @(posedge newest_clock) begin
    newest <= head;
  end

  for (genvar k = 0; k < CANDIDATES; k++) begin : waiting_candidate
    logic       fresh_here;
    logic       slot_clock;
    candidate_t held;

    assign fresh_here = capture && candidates_left == 2'(k);

    jpf_clock_gate u_gate (
      .clock       (clock),
      .enable      (fresh_here || promote),
      .test_enable (scan_en),
      .gated_clock (slot_clock)
    );

    if (k == CANDIDATES - 1) begin : last
      always_ff @(posedge slot_clock) begin
        held <= fresh;
      end
    end else begin : inner
      always_ff @(posedge slot_clock) begin
        held <= fresh_here ? fresh : candidates[k + 1];
      end
    end

    assign candidates[k] = held;
    assign candidate_marked[k] = candidate_passed[k]
                              || 4'(received[10:7] - held.chunk[10:7]) >= oldest_blocks;

    always_ff @(posedge clock) begin
      if (fresh_here) begin
        candidate_passed[k] <= 1'b0;
      end else if (promote) begin
        candidate_passed[k] <= k == CANDIDATES - 1 ? 1'b0 : candidate_marked[(k + 1) % CANDIDATES];
      end else begin
        candidate_passed[k] <= candidate_marked[k];
      end
    end
  end

  logic resume_clock;

  jpf_clock_gate u_resume_gate (
    .clock       (clock),
    .enable      (reset || (promote && !rewind)),
    .test_enable (scan_en),
    .gated_clock (resume_clock)
  );

  always_ff @(posedge resume_clock) begin
    if (reset) begin
      resume <= '0;
      resume_ordinal <= '0;
      resume_chunk <= '0;
    end else begin
      resume <= candidates[0].position;
      resume_ordinal <= candidates[0].ordinal;
      resume_chunk <= candidates[0].chunk;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      resume_passed <= 1'b0;
    end else if (promote && !rewind) begin
      resume_passed <= candidate_marked[0];
    end else begin
      resume_passed <= resume_passed || 4'(received[10:7] - resume_chunk[10:7]) >= oldest_blocks;
    end
  end

  // Status positions among the verdicts, at most two outstanding. The one
  // sent last stays until the fabric has taken its beat, and a rewind puts
  // it back at the front, so that its beat is sent again in its place. With
  // it, at most two are outstanding too.
  logic [1:0] status_count;
  position_t  status_position [2];
  position_t  sent_position;
  logic       restore;

  assign restore = rewind && sent_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      status_count <= 2'd0;
      sent_valid <= 1'b0;
    end else begin
      status_count <= status_count + status_push - 2'(status_issue) + 2'(restore);
      if (status_issue) begin
        sent_valid <= 1'b1;
      end else if (status_confirm || rewind) begin
        sent_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (status_issue) begin
      sent_position <= status_position[0];
    end
  end

  always_ff @(posedge clock) begin
    if (status_issue) begin
      status_position[0] <= status_position[1];
    end
    if (restore) begin
      status_position[0] <= sent_position;
      status_position[1] <= status_push != 2'd0 ? status_push_position[0] : status_position[0];
    end else if (status_push == 2'd2) begin
      status_position[0] <= status_push_position[0];
      status_position[1] <= status_push_position[1];
    end else if (status_push == 2'd1) begin
      if (status_count - 2'(status_issue) == 2'd0) begin
        status_position[0] <= status_push_position[0];
      end else begin
        status_position[1] <= status_push_position[0];
      end
    end
  end

  // Status flags, registered. The next first status position is compared
  // with head to head + 3 both with and without a status issue, and consume
  // and status_issue from jpf_pack choose among the results only at the end,
  // because both arrive late. Next cycle's head is head + consume, so the
  // flags match a compare with the new head exactly.
  logic       push_first_held;
  logic       push_first_issued;
  logic       pending_held;
  logic       pending_issued;
  logic [3:0] at_held;
  logic [3:0] at_issued;
  logic       first_held;
  logic       second_held;
  logic       first_issued;
  logic       second_issued;

  assign push_first_held = status_push == 2'd2 || (status_push == 2'd1 && status_count == 2'd0);
  assign push_first_issued = status_push == 2'd2 || (status_push == 2'd1 && status_count == 2'd1);
  assign pending_held = status_count + status_push != 2'd0;
  assign pending_issued = status_count + status_push != 2'd1;

  for (genvar k = 0; k < 4; k++) begin : status_compare
    position_t head_ahead;
    logic      push_here;

    assign head_ahead = head + position_t'(k);
    assign push_here = status_push_position[0] == head_ahead;
    assign at_held[k] = push_first_held ? push_here : status_position[0] == head_ahead;
    assign at_issued[k] = push_first_issued ? push_here : status_position[1] == head_ahead;
  end

  assign first_held = pending_held && at_held[consume];
  assign second_held = pending_held && at_held[consume + 2'd1];
  assign first_issued = pending_issued && at_issued[consume];
  assign second_issued = pending_issued && at_issued[consume + 2'd1];

  always_ff @(posedge clock) begin
    if (reset || rewind) begin
      status_first <= 1'b0;
      status_second <= 1'b0;
    end else begin
      status_first <= status_issue ? first_issued : first_held;
      status_second <= status_issue ? second_issued : second_held;
    end
  end

  // Entries read again after a rewind. Their records went by before the
  // host reset, so their chunk numbers can lie any distance behind received
  // and would read as later chunks where they bound oldest or are taken for
  // a candidate. Until the head has passed the last of them, oldest holds
  // and no candidate is taken. A second rewind among them keeps the end of
  // the first.
  assign replay_left = replay_end - head;

  always_ff @(posedge clock) begin
    if (reset) begin
      replaying <= 1'b0;
    end else if (rewind) begin
      replaying <= (replaying ? replay_end : head) != resume;
    end else if (replaying) begin
      replaying <= replay_left > position_t'(consume);
    end
  end

  always_ff @(posedge clock) begin
    if (rewind && !replaying) begin
      replay_end <= head;
    end
  end

  // Free chunks. The oldest chunk still needed is registered. It only moves
  // forward, so a value a cycle old frees fewer chunks, never more. It holds
  // while the head descriptor is still in the queue, to keep the queue's
  // read multiplexers out of its path.
  logic [10:0] oldest_next;
  logic [10:0] bound;
  logic [10:0] bound_used;
  logic [10:0] used;
  logic [10:0] chunk_room;
  position_t   queue_room;

  always_comb begin
    if (pack_active) begin
      reached = pack_chunk;
    end else if (prefetched != 2'd0) begin
      reached = prefetch_span[0][31:21];
    end else if (read_count != 2'd0) begin
      reached = read_span[0][31:21];
    end else if (descriptor_waiting) begin
      reached = oldest;
    end else if (record_open) begin
      reached = open_start[15:5];
    end else begin
      reached = received;
    end
    // Both lie within 2,048 chunks behind received, unless the resume chunk
    // is marked as passed or the head is among entries read again, so the
    // later one is the one nearer to it.
    bound = pack_holding ? resume_chunk : reached;
    bound_used = received - bound;
    oldest_next = bound_used < used && !(pack_holding && resume_passed) && !replaying ? bound : oldest;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      oldest <= '0;
    end else begin
      oldest <= oldest_next;
    end
  end

  always_comb begin
    used = received - oldest;
    chunk_room = 11'd1024 - used;
    // Each chunk still to come is counted as two descriptors, which covers
    // a chunk of up to four events. A denser chunk can end up to 16 records,
    // so a run of them while the host holds back its credits can still fill
    // the queue, which the checks below catch.
    if (kept_entries > position_t'(QUEUE - QUEUE_MARGIN)) begin
      queue_room = '0;
    end else begin
      queue_room = (position_t'(QUEUE - QUEUE_MARGIN) - kept_entries) >> 1;
    end
  end

  assign hold_tight = descriptors_low || buffer_free[10:5] == 6'd0;

  always_ff @(posedge clock) begin
    if (reset) begin
      buffer_free <= 11'd0;
    end else if (11'(queue_room) < chunk_room) begin
      buffer_free <= 11'(queue_room);
    end else begin
      buffer_free <= chunk_room;
    end
  end

  // Buffer writes. Every chunk is captured into the write stage of its two
  // banks and written in the next cycle. When jpf_pack reads that pair in that
  // cycle, the read goes first and the write follows a cycle later. The reader
  // never reads one pair two cycles running, so the retry always goes, and the
  // next chunk of the column comes four chunks later.
  logic [3:0] stage_capture;
  logic [3:0] stage_fresh;
  logic [3:0] stage_retry;
  logic [3:0] stage_goes;
  logic [3:0] column_reads;

  for (genvar c = 0; c < 4; c++) begin : column
    assign stage_capture[c] = chunk_arrives && received[1:0] == 2'(c);
    assign column_reads[c] = read_valid && read_half == 1'(c / 2);
    assign stage_goes[c] = stage_retry[c] || (stage_fresh[c] && !column_reads[c]);
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      stage_fresh <= '0;
      stage_retry <= '0;
      committed <= '0;
    end else begin
      stage_fresh <= stage_capture;
      stage_retry <= stage_fresh & column_reads;
      committed <= committed + 11'(stage_goes[0]) + 11'(stage_goes[1]) + 11'(stage_goes[2]) + 11'(stage_goes[3]);
    end
  end

  // Banks
  logic [127:0] bank_read_data [8];
  logic         read_half_returning;

  for (genvar k = 0; k < 8; k++) begin : bank
    localparam int COLUMN = k / 2;

    jpf_sram_256x128 u_sram (
      .clock           (clock),
      .scan_en         (scan_en),
      .capture         (stage_capture[COLUMN]),
      .capture_address (received[9:2]),
      .capture_data    (group.chunk_data[128*(k%2) +: 128]),
      .write           (stage_goes[COLUMN]),
      .read            (column_reads[COLUMN]),
      .read_address    (read_row),
      .read_data       (bank_read_data[k])
    );
  end

  always_ff @(posedge clock) begin
    read_half_returning <= read_half;
  end

  assign read_data = read_half_returning
    ? {bank_read_data[7], bank_read_data[6], bank_read_data[5], bank_read_data[4]}
    : {bank_read_data[3], bank_read_data[2], bank_read_data[1], bank_read_data[0]};

  // Checks
  int ends_in_group;

  always_comb begin
    ends_in_group = 0;
    for (int k = 0; k < SLOTS; k++) begin
      ends_in_group += int'(group.slots[k].valid && group.slots[k].record_end);
    end
  end

  always_ff @(posedge clock) begin
    if (!reset) begin
      assert ((stage_retry & column_reads) == '0);
      assert ((stage_capture & (stage_fresh | stage_retry)) == '0);
      // A staged chunk is always one of the two that jpf_pack still counts as
      // unwritten, and writes go in chunk order, so no read uses a row before
      // its write has gone in.
      assert (11'(received - committed) <= 11'd2);
      for (int c = 0; c < 4; c++) begin
        assert (!((stage_fresh[c] || stage_retry[c]) && 2'(2'(c) - committed[1:0]) > 2'd1));
      end
      assert (!(chunk_arrives && group.chunk_index != received[9:0]));
      assert (kept_entries <= position_t'(QUEUE));
      assert (waiting <= kept_entries);
      assert (!(group.valid && ends_in_group > ENDS_PER_GROUP));
      assert (used <= 11'd1024);
      assert (resume_passed || 11'(received - resume_chunk) <= 11'd1280);
      assert (candidate_count == 2'd0 || candidate_passed[0] || 11'(received - candidates[0].chunk) <= 11'd1280);
      assert (judged <= waiting);
      assert (judged <= position_t'(tail_before - head));
      assert (fetch - head == position_t'(prefetched) + position_t'(read_count));
      assert (fetch_select[1][fetch[INDEX_BITS:1]]);
      assert (fetch_select[0][fetch[0] ? fetch_second[INDEX_BITS:1] : fetch[INDEX_BITS:1]]);
      assert (!(consume > 2'(head_ready[0]) + 2'(head_ready[1])));
      assert (!(status_count == 2'd2 && status_push != 2'd0 && !status_issue));
      assert (!(restore && 2'(status_count) + 2'(status_push) > 2'd1));
      assert (!(status_issue && (sent_valid || status_confirm)));
    end
  end

endmodule
