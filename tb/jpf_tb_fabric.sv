// Host fabric model. It returns credits on out_credit as the test asks and
// checks every beat against the expected byte stream and status beats of the
// running case. Beat boundaries are not predicted, only bytes, record ends,
// match vectors and the position of each status beat in the byte stream.
module jpf_tb_fabric (
  input  logic         host_clk,
  input  logic         host_rst_n,
  input  logic         core_rst_n,
  input  logic         out_valid,
  input  logic [1:0]   out_kind,
  input  logic [255:0] out_data,
  input  logic [5:0]   out_count,
  input  logic [31:0]  out_end,
  input  logic [127:0] out_match,
  output logic         out_credit,
  output int           statuses_taken
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BYTES  = 1 << 21;
  localparam int MAX_STATUS = 1 << 12;

  localparam logic [1:0] KIND_RECORD = 2'd0;
  localparam logic [1:0] KIND_STATUS = 2'd1;
  localparam logic [1:0] KIND_ABORT  = 2'd2;

  // Beats that a host reset may lose besides the record that it cuts: the
  // egress FIFO's eight and the output register's one
  localparam int EGRESS_BEATS = 9;

  // Expected output of the running case
  logic [19:0]  expected_bytes  [MAX_BYTES];
  logic [287:0] expected_status [MAX_STATUS];
  logic [95:0]  expected_counts [1];
  int           record_starts   [$];
  int           byte_total;
  int           status_total;
  int           byte_position;
  int           status_position;
  bit           loaded;

  // Credit policy, set by the test
  int credit_limit;
  int credit_percent;
  int pause_per_mille;
  int pause_min;
  int pause_max;
  bit credit_hold;
  bit credit_at_release;
  bit hold_inside_record;
  bit credit_overflow;

  // Credits that jpf holds, as the fabric counts them
  int outstanding;
  int pause_left;

  // Stream state
  bit in_record;
  bit core_cut;
  bit old_stream_closed;
  bit abort_owed;
  bit host_reset_in_case;
  bit resync;
  int resync_from;
  bit resync_mid_record;
  int resync_origin_byte;
  int resync_origin_status;
  int resync_resets;
  int candidate_start    [$];
  int candidate_position [$];
  bit candidates_built;
  logic [31:0] last_host_cut;
  int cut_least;
  int cut_most;
  bit cut_reported;
  bit port_record_at_reset;
  bit port_open_at_reset;
  bit host_reset_at_previous_edge;
  bit host_reset_started;
  bit host_reset_released;
  bit release_credit;

  // Counts for the tests
  int beats;
  int record_beats;
  int status_beats;
  int abort_beats;
  int resyncs_to_record_start;
  int credits_given;
  realtime partial_time;
  int errors;

  // A status request of the case that jpf refuses, because two requests are
  // outstanding: it gets no beat, and later status beats count it as a
  // protocol error.
  int           refused_status;

  // Status beats requested beyond the case, by the credit check
  int           extra_statuses;
  logic [255:0] extra_reference;
  bit           extra_reference_valid;

  assign statuses_taken = status_position;

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR %t fabric: %s", $realtime, message);
  endtask

  initial begin
    out_credit = 1'b0;
    loaded = 1'b0;
    byte_total = 0;
    status_total = 0;
    byte_position = 0;
    status_position = 0;
    credit_limit = 8;
    credit_percent = 100;
    pause_per_mille = 0;
    pause_min = 0;
    pause_max = 0;
    credit_hold = 1'b0;
    credit_at_release = 1'b1;
    hold_inside_record = 1'b0;
    credit_overflow = 1'b0;
    port_record_at_reset = 1'b0;
    port_open_at_reset = 1'b0;
    outstanding = 0;
    pause_left = 0;
    in_record = 1'b0;
    core_cut = 1'b0;
    old_stream_closed = 1'b0;
    abort_owed = 1'b0;
    host_reset_in_case = 1'b0;
    resync = 1'b0;
    resync_from = 0;
    resync_mid_record = 1'b0;
    resync_origin_byte = 0;
    resync_origin_status = 0;
    resync_resets = 0;
    candidates_built = 1'b0;
    last_host_cut = '0;
    cut_least = 0;
    cut_most = 0;
    cut_reported = 1'b0;
    host_reset_at_previous_edge = 1'b0;
    host_reset_started = 1'b0;
    host_reset_released = 1'b0;
    release_credit = 1'b0;
    beats = 0;
    record_beats = 0;
    status_beats = 0;
    abort_beats = 0;
    resyncs_to_record_start = 0;
    credits_given = 0;
    partial_time = 0;
    errors = 0;
    refused_status = -1;
    extra_statuses = 0;
    extra_reference = '0;
    extra_reference_valid = 1'b0;
  end

  // Case loading

  // Called after the core reset that starts a new stream, or at the first case.
  task automatic expect_case(input string name);
    logic [95:0] counts;
    $readmemh({"tests/cases/", name, "/counts.hex"}, expected_counts);
    counts = expected_counts[0];
    byte_total = int'(counts[63:32]);
    status_total = int'(counts[31:0]);
    if (byte_total > MAX_BYTES || status_total > MAX_STATUS) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      byte_total = 0;
      status_total = 0;
    end
    if (byte_total > 0) begin
      $readmemh({"tests/cases/", name, "/bytes.hex"}, expected_bytes);
    end
    if (status_total > 0) begin
      $readmemh({"tests/cases/", name, "/status.hex"}, expected_status);
    end

    record_starts.delete();
    for (int i = 0; i < byte_total; i++) begin
      if (i == 0 || expected_bytes[i - 1][8]) begin
        record_starts.push_back(i);
      end
    end

    // An aborted-record beat is owed when a core reset alone cut a record.
    abort_owed = core_cut && !old_stream_closed && in_record;
    in_record = 1'b0;
    core_cut = 1'b0;
    old_stream_closed = 1'b0;
    resync = 1'b0;
    candidates_built = 1'b0;
    host_reset_in_case = 1'b0;
    last_host_cut = '0;
    cut_least = 0;
    cut_most = 0;
    cut_reported = 1'b0;
    byte_position = 0;
    status_position = 0;
    loaded = 1'b1;
  endtask

  function automatic bit case_complete();
    return loaded && !resync && !in_record && !abort_owed
           && byte_position == byte_total && status_position == status_total;
  endfunction

  // Once the case is complete, status requests return its last counters.
  task automatic start_extra_status();
    logic [287:0] last;
    extra_statuses = 1 << 20;
    extra_reference_valid = 1'b0;
    if (status_total > 0) begin
      last = expected_at(status_total - 1);
      if (int'(last[287:256]) == byte_total) begin
        extra_reference = last[255:0];
        extra_reference_valid = 1'b1;
      end
    end
  endtask

  task automatic take_extra_status();
    logic [255:0] mask;
    mask = status_mask();
    if (!case_complete()) begin
      fail("status beat beyond the expected ones");
      return;
    end
    if (extra_reference_valid && (out_data & mask) != (extra_reference & mask)) begin
      fail($sformatf("status beat after the case is %h, expected %h", out_data, extra_reference));
    end
    if (host_reset_in_case && !cut_reported
        && (int'(out_data[239:208]) < cut_least || int'(out_data[239:208]) > cut_most)) begin
      cut_reported = 1'b1;
      fail($sformatf("host_cut %0d after the case, with %0d to %0d records cut at the host end",
                     out_data[239:208], cut_least, cut_most));
    end
    last_host_cut = out_data[239:208];
    extra_reference = out_data;
    extra_reference_valid = 1'b1;
  endtask

  // Core reset seen by the fabric
  always @(negedge core_rst_n) begin
    if (loaded && host_rst_n) begin
      core_cut = 1'b1;
    end
    else if (loaded) begin
      core_cut = 1'b1;
      old_stream_closed = 1'b1;
    end
  end

  // Credits, driven at the falling edge. At the release of host_rst_n a credit
  // is raised at once, so that the first rising edge after it counts it.
  always @(negedge host_clk or negedge host_rst_n or posedge host_rst_n) begin
    if (host_rst_n !== 1'b1) begin
      out_credit = 1'b0;
      release_credit = 1'b0;
    end
    else if (!host_reset_released) begin
      host_reset_released = 1'b1;
      release_credit = credit_at_release && !credit_hold;
      out_credit = release_credit;
    end
    else if (release_credit) begin
      out_credit = 1'b1;
    end
    else if (!host_clk) begin
      out_credit = give_credit();
    end
  end

  // The beat on the port when host_rst_n falls never reaches the fabric.
  always @(negedge host_rst_n) begin
    host_reset_released = 1'b0;
    port_record_at_reset = out_valid && out_kind == KIND_RECORD && out_count >= 1 && out_count <= 32;
    port_open_at_reset = port_record_at_reset && !out_end[int'(out_count) - 1];
  end

  function automatic bit give_credit();
    if (credit_hold || outstanding >= credit_limit || (hold_inside_record && in_record)) begin
      return 1'b0;
    end
    if (pause_left > 0) begin
      pause_left--;
      return 1'b0;
    end
    if (pause_per_mille > 0 && $urandom_range(999) < pause_per_mille) begin
      pause_left = $urandom_range(pause_max, pause_min);
      return 1'b0;
    end
    return $urandom_range(99) < credit_percent;
  endfunction

  // Beats and credits at the sampling edge
  always @(posedge host_clk) begin
    if (!host_rst_n) begin
      if (host_reset_at_previous_edge && out_valid) begin
        fail("out_valid high during the host reset");
      end
      if (out_credit) begin
        fail("bench drove out_credit during the host reset");
      end
      if (!host_reset_started) begin
        start_host_reset();
      end
      outstanding = 0;
      host_reset_at_previous_edge = 1'b1;
    end
    else begin
      host_reset_started = 1'b0;
      host_reset_at_previous_edge = 1'b0;
      if (out_valid) begin
        take_beat();
      end
      release_credit = 1'b0;
      if (out_credit) begin
        outstanding++;
        credits_given++;
        if (outstanding > 255 && !credit_overflow) begin
          fail("more than 255 credits outstanding");
        end
      end
    end
  end

  // Host reset: the fabric drops its partial record, which host_cut counts,
  // and the stream resumes at a later record start or status beat. What the
  // egress FIFO and the output register may have held from the fabric's
  // place on may be lost, and nothing after it.
  task automatic start_host_reset();
    bit open_after_port;
    host_reset_started = 1'b1;
    if (core_cut) begin
      old_stream_closed = 1'b1;
      in_record = 1'b0;
      return;
    end
    abort_owed = 1'b0;
    if (!loaded) begin
      return;
    end

    // A record beat that was on the port when the reset fell never reached
    // the fabric, but jpf may have counted it as sent.
    open_after_port = in_record;
    if (port_record_at_reset) begin
      open_after_port = port_open_at_reset;
    end
    else if (out_valid && out_kind == KIND_RECORD && out_count >= 1 && out_count <= 32) begin
      open_after_port = !out_end[int'(out_count) - 1];
    end
    cut_least += in_record && open_after_port ? 1 : 0;
    cut_most += in_record || open_after_port ? 1 : 0;

    host_reset_in_case = 1'b1;
    if (!resync) begin
      resync_mid_record = in_record;
      resync_from = next_record_start(byte_position, in_record);
      resync_origin_byte = byte_position;
      resync_origin_status = status_position;
      resync_resets = 0;
      resync = 1'b1;
      candidates_built = 1'b0;
    end
    resync_resets++;
    in_record = 1'b0;
  endtask

  function automatic int status_byte(input int position);
    return int'(expected_status[position][287:256]);
  endfunction

  // Fewest beats that hold the stream from the fabric's place at the first
  // host reset through a record byte, or through a status beat when
  // last_status is set. A record beat is short only before a status beat.
  function automatic int beats_through(input int last_byte, input int last_status);
    int count;
    int run;
    int position;
    int next;
    int status;
    count = 0;
    run = 0;
    position = resync_origin_byte;
    status = resync_origin_status;
    while (1) begin
      if (status < status_total && status_byte(status) <= position
          && (last_status >= 0 ? status <= last_status : status_byte(status) <= last_byte)) begin
        count += (run + 31) / 32 + 1;
        run = 0;
        if (status == last_status) begin
          return count;
        end
        status++;
      end
      else if (last_status < 0 ? position <= last_byte : position < status_byte(last_status)) begin
        next = last_status < 0 ? last_byte + 1 : status_byte(last_status);
        if (status < status_total && status_byte(status) > position && status_byte(status) < next) begin
          next = status_byte(status);
        end
        run += next - position;
        position = next;
      end
      else begin
        return count + (run + 31) / 32;
      end
    end
    return count;
  endfunction

  function automatic int next_record_start(input int position, input bit open_record);
    int start;
    start = position;
    if (open_record) begin
      while (start < byte_total && !expected_bytes[start][8]) begin
        start++;
      end
      start++;
    end
    return start;
  endfunction

  task automatic take_beat();
    beats++;
    if (outstanding <= 0) begin
      fail("beat sent without a credit");
    end
    else begin
      outstanding--;
    end

    if (out_kind == KIND_ABORT) begin
      take_abort();
      return;
    end
    if (out_kind != KIND_RECORD && out_kind != KIND_STATUS) begin
      fail($sformatf("beat of reserved kind %0d", out_kind));
      return;
    end

    // After a core reset only the old stream's last beats or the owed abort
    if (core_cut) begin
      if (!core_rst_n && !old_stream_closed) begin
        take_data_beat();
      end
      else if (in_record && !old_stream_closed) begin
        fail("record left open after a core reset without an aborted-record beat");
        in_record = 1'b0;
      end
      else begin
        fail("beat after a core reset before the new stream began");
      end
      return;
    end
    if (abort_owed) begin
      fail("record left open after a core reset without an aborted-record beat");
      abort_owed = 1'b0;
    end
    if (!loaded) begin
      fail("beat with no case running");
      return;
    end
    take_data_beat();
  endtask

  task automatic take_data_beat();
    if (out_kind == KIND_STATUS) begin
      status_beats++;
      take_status();
    end
    else begin
      record_beats++;
      take_record();
    end
  endtask

  task automatic take_abort();
    abort_beats++;
    if (out_count != 0 || out_end != 0 || out_match != 0) begin
      fail("aborted-record beat with a count, end or match");
    end
    if (core_cut && !old_stream_closed && in_record) begin
      in_record = 1'b0;
      old_stream_closed = 1'b1;
    end
    else if (abort_owed) begin
      abort_owed = 1'b0;
    end
    else begin
      fail("aborted-record beat where no record was cut by a core reset");
    end
  endtask

  // Status beats

  function automatic logic [255:0] status_mask();
    logic [255:0] mask;
    mask = '1;
    if (host_reset_in_case) begin
      mask[239:208] = '0;
    end
    return mask;
  endfunction

  task automatic take_status();
    logic [255:0] mask;
    logic [287:0] expected;
    int found;
    if (out_count != 6'd32 || out_end != 0 || out_match != 0) begin
      fail("status beat with a count other than 32, or an end or match");
    end
    if (in_record) begin
      fail("status beat inside a record");
      return;
    end
    mask = status_mask();

    if (!resync && status_position >= status_total && extra_statuses > 0) begin
      take_extra_status();
      return;
    end

    if (resync) begin
      found = -1;
      for (int k = status_position; k < status_total && found < 0; k++) begin
        if (int'(expected_status[k][287:256]) >= resync_from
            && (expected_status[k][255:0] & mask) == (out_data & mask)
            && (!candidates_built || position_is_candidate(int'(expected_status[k][287:256])))) begin
          found = k;
        end
      end
      if (found < 0) begin
        fail("status beat after a host reset matches no later status beat");
        resync = 1'b0;
        return;
      end
      resolve_resync(status_byte(found), status_byte(found), found);
    end

    if (status_position >= status_total) begin
      fail("status beat beyond the expected ones");
      return;
    end
    expected = expected_at(status_position);
    if (int'(expected[287:256]) != byte_position) begin
      fail($sformatf("status beat %0d after record byte %0d, expected after byte %0d",
                     status_position, byte_position, expected[287:256]));
    end
    if ((out_data & mask) != (expected[255:0] & mask)) begin
      fail($sformatf("status beat %0d is %h, expected %h", status_position, out_data, expected[255:0]));
    end
    if (host_reset_in_case) begin
      if (out_data[239:208] < last_host_cut || int'(out_data[239:208]) > cut_most) begin
        fail($sformatf("host_cut %0d after %0d, with at most %0d records cut at the host end",
                       out_data[239:208], last_host_cut, cut_most));
      end
      last_host_cut = out_data[239:208];
    end
    status_position++;
    if (status_position == refused_status) begin
      status_position++;
    end
  endtask

  function automatic logic [287:0] expected_at(input int position);
    logic [287:0] expected;
    expected = expected_status[position];
    if (refused_status >= 0 && position > refused_status) begin
      expected[159:128] = expected[159:128] + 32'd1;
    end
    return expected;
  endfunction

  function automatic bit position_is_candidate(input int position);
    foreach (candidate_position[i]) begin
      if (candidate_position[i] == position) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Record beats

  function automatic bit beat_matches(input int position);
    int ends;
    ends = 0;
    for (int j = 0; j < int'(out_count); j++) begin
      if (position + j >= byte_total) begin
        return 1'b0;
      end
      if (out_data[8*j +: 8] != expected_bytes[position + j][7:0]) begin
        return 1'b0;
      end
      if (out_end[j] != expected_bytes[position + j][8]) begin
        return 1'b0;
      end
      if (out_end[j]) begin
        if (out_match[8*ends +: 8] != expected_bytes[position + j][16:9]) begin
          return 1'b0;
        end
        ends++;
      end
    end
    return 1'b1;
  endfunction

  // The stream resumes at the record that starts at byte start, or at the
  // status beat resume_status. Records that start before it, besides the one
  // that the fabric held open, and status beats before it are lost, and
  // each of them must fit in the beats that the egress end held.
  task automatic resolve_resync(input int start, input int position, input int resume_status);
    int lost;
    int last_record;
    int last_status;
    int needed;
    int capacity;
    bit through_status;
    lost = resync_mid_record ? 1 : 0;
    last_record = -1;
    foreach (record_starts[i]) begin
      if (record_starts[i] >= resync_from && record_starts[i] < start) begin
        lost++;
        last_record = record_starts[i];
      end
    end
    last_status = resume_status > status_position ? resume_status - 1 : -1;
    through_status = last_status >= 0 && (last_record < 0 || status_byte(last_status) > last_record);
    needed = through_status ? beats_through(0, last_status) : last_record >= 0 ? beats_through(last_record, -1) : 0;
    capacity = EGRESS_BEATS * resync_resets + resync_resets - 1;
    if (needed > capacity) begin
      fail($sformatf("host reset lost %0d records and %0d status beats, which fill at least %0d beats from byte %0d, more than the %0d that the egress end held",
                     lost, resume_status - status_position, needed, resync_origin_byte, capacity));
    end

    status_position = resume_status;
    byte_position = position;
    resync = 1'b0;
    candidates_built = 1'b0;
  endtask

  // After a host reset the rest of the case may have been in the egress end.
  function automatic bit rest_may_be_lost();
    int last_record;
    int needed;
    if (!loaded || !resync || in_record) begin
      return 1'b0;
    end
    last_record = -1;
    foreach (record_starts[i]) begin
      if (record_starts[i] >= resync_from) begin
        last_record = record_starts[i];
      end
    end
    if (status_total > status_position && (last_record < 0 || status_byte(status_total - 1) > last_record)) begin
      needed = beats_through(0, status_total - 1);
    end
    else begin
      needed = last_record >= 0 ? beats_through(last_record, -1) : 0;
    end
    return needed <= EGRESS_BEATS * resync_resets + resync_resets - 1;
  endfunction

  task automatic accept_lost_rest();
    byte_position = byte_total;
    status_position = status_total;
    resync = 1'b0;
    candidates_built = 1'b0;
  endtask

  // First status beat after the resumed record's start
  function automatic int status_after(input int start);
    int position;
    position = status_position;
    while (position < status_total && status_byte(position) <= start) begin
      position++;
    end
    return position;
  endfunction

  task automatic take_record();
    int count;
    int ends;
    int start;
    logic [19:0] expected;

    count = int'(out_count);
    if (count < 1 || count > 32) begin
      fail($sformatf("record beat with out_count %0d", count));
      return;
    end
    for (int j = count; j < 32; j++) begin
      if (out_data[8*j +: 8] != 8'd0 || out_end[j]) begin
        fail($sformatf("record beat has data or an end in byte %0d beyond out_count %0d", j, count));
        break;
      end
    end

    if (resync) begin
      if (!candidates_built) begin
        candidate_start.delete();
        candidate_position.delete();
        foreach (record_starts[i]) begin
          if (record_starts[i] >= resync_from) begin
            candidate_start.push_back(record_starts[i]);
            candidate_position.push_back(record_starts[i]);
          end
        end
        candidates_built = 1'b1;
      end
      for (int i = candidate_start.size() - 1; i >= 0; i--) begin
        if (beat_matches(candidate_position[i])) begin
          candidate_position[i] = candidate_position[i] + count;
        end
        else begin
          candidate_start.delete(i);
          candidate_position.delete(i);
        end
      end
      if (candidate_start.size() == 0) begin
        fail("record beat after a host reset does not continue from any record start");
        resync = 1'b0;
        return;
      end
      if (candidate_start.size() == 1) begin
        start = candidate_start[0];
        resolve_resync(start, candidate_position[0] - count, status_after(start));
        resyncs_to_record_start++;
      end
      else begin
        // Identical records ahead: keep narrowing with the next beats.
        in_record = !out_end[count - 1];
        return;
      end
    end

    ends = 0;
    for (int j = 0; j < count; j++) begin
      if (byte_position >= byte_total) begin
        fail($sformatf("record bytes beyond the %0d expected", byte_total));
        return;
      end
      if (!in_record && status_position < status_total
          && int'(expected_status[status_position][287:256]) == byte_position) begin
        fail($sformatf("record byte %0d came before status beat %0d", byte_position, status_position));
        return;
      end
      expected = expected_bytes[byte_position];
      if (out_data[8*j +: 8] != expected[7:0]) begin
        fail($sformatf("record byte %0d is %h, expected %h (beat byte %0d)",
                       byte_position, out_data[8*j +: 8], expected[7:0], j));
        return;
      end
      if (out_end[j] != expected[8]) begin
        fail($sformatf("record byte %0d has end %0b, expected %0b", byte_position, out_end[j], expected[8]));
        return;
      end
      if (expected[8]) begin
        if (out_match[8*ends +: 8] != expected[16:9]) begin
          fail($sformatf("record ending at byte %0d has match %h, expected %h",
                         byte_position, out_match[8*ends +: 8], expected[16:9]));
          return;
        end
        ends++;
        in_record = 1'b0;
      end
      else begin
        in_record = 1'b1;
      end
      byte_position++;
    end
    if (in_record && partial_time == 0) begin
      partial_time = $realtime;
    end
    for (int r = ends; r < 16; r++) begin
      if (out_match[8*r +: 8] != 8'd0) begin
        fail($sformatf("out_match entry %0d set past the %0d record ends of the beat", r, ends));
        break;
      end
    end
  endtask

endmodule
