// Packer: takes record descriptors with their verdicts in order, skips the
// records that do not pass, reads the passing ones from the record buffer an
// aligned pair of chunks at a time and packs their bytes densely into host
// beats. Passing records wait in a window of four registers, so the scheduler
// works from flops rather than from the descriptor queue. Each cycle it takes
// up to 32 bytes of at most two records from one pair, then the extract stage
// lines them up and the append stage adds them to the partly filled beat and
// writes full beats to the egress FIFO. The scheduler reserves FIFO room for
// every beat that it starts, so the stages after it never stall.
// After a host reset the record buffer rewinds its descriptor queue to the
// first passing record that the fabric had taken no byte of, and the window
// fills again from there.
module jpf_pack
  import jpf_pkg::*;
(
  input  logic          clock,
  input  logic          reset,
  input  logic          scan_en,

  input  logic          descriptor_waiting,
  input  logic [1:0]    head_ready,
  input  logic [15:0]   head_start [2],
  input  logic [15:0]   head_end [2],
  input  logic [7:0]    head_match [2],
  input  logic          status_first,
  input  logic          status_second,
  input  logic          record_open,
  input  logic [10:0]   committed,
  output logic [1:0]    consume,
  output logic          status_issue,
  output logic          active,
  output logic [10:0]   active_chunk,
  output logic          rewind,
  output logic [8:0]    appended_total,
  output logic [8:0]    taken_total,
  output logic          holding,
  input  logic          hold_tight,

  output logic          read_valid,
  output logic [7:0]    read_row,
  output logic          read_half,
  input  logic [511:0]  read_data,

  input  logic          status_valid,
  input  logic [255:0]  status_data,
  output logic          status_pop,

  output logic          write_enable,
  output logic [1:0]    write_kind,
  output logic [255:0]  write_data,
  output logic [5:0]    write_count,
  output logic [31:0]   write_end,
  output logic [127:0]  write_match,
  output logic [4:0]    write_starts,
  input  logic          write_ready,
  input  logic [3:0]    write_free,
  input  logic          host_clearing,
  input  logic [4:0]    taken_starts,
  input  logic          taken_status
);

  typedef struct packed {
    logic       valid;
    logic       status;
    logic       flush;
    logic [5:0] first_offset;
    logic [5:0] first_length;
    logic       first_ends;
    logic [7:0] first_record_match;
    logic [5:0] second_shift;
    logic [5:0] second_length;
    logic       second_ends;
    logic [7:0] second_record_match;
  } token_t;

  // A passing record in the window
  typedef struct packed {
    logic [15:0] start;
    logic [10:0] last_chunk;
    logic [15:0] length;      // bytes, 1 to 32,768
    logic [6:0]  span;        // bytes in the pair of its first byte, 1 to 64
    logic        span_ends;   // the record ends in that pair
    logic [7:0]  match;
  } record_t;

  localparam int WINDOW = 4;

  // The egress FIFO's clear pulse, registered here in two kept copies. The
  // fetch copy leads to the record buffer's read pointers and the other one
  // to the packer's own registers, and the FIFO stands too far away for
  // either path to start there.
  logic host_cleared;
  logic host_cleared_fetch;

  (* keep *) always_ff @(posedge clock) begin
    host_cleared <= host_clearing;
  end

  (* keep *) always_ff @(posedge clock) begin
    host_cleared_fetch <= host_clearing;
  end

  assign rewind = host_cleared_fetch;

  // A chunk is in the buffer unless it is the one being written or the next.
  function automatic logic chunk_written(input logic [10:0] chunk, input logic [10:0] written);
    return 11'(chunk - written) > 11'd1;
  endfunction

  // Descriptors from the queue head
  record_t fetched [2];
  logic    fetched_pass [2];

  for (genvar k = 0; k < 2; k++) begin : fetch
    logic same_pair;

    assign same_pair = head_end[k][15:6] == head_start[k][15:6];
    assign fetched[k].start = head_start[k];
    assign fetched[k].last_chunk = head_end[k][15:5];
    assign fetched[k].length = head_end[k] - head_start[k] + 16'd1;
    assign fetched[k].span = same_pair ? 7'(head_end[k][5:0]) - 7'(head_start[k][5:0]) + 7'd1
                                       : 7'd64 - 7'(head_start[k][5:0]);
    assign fetched[k].span_ends = same_pair;
    assign fetched[k].match = head_match[k];
    assign fetched_pass[k] = head_match[k] != 8'd0;
  end

  // Window and the position in its first record
  record_t     records [WINDOW];
  logic [2:0]  count;
  logic [15:0] cursor;
  logic [15:0] remaining;
  logic        started;

  // Scheduler state
  logic [4:0]  fill_ahead;
  logic [7:0]  beats_ahead;
  logic        data_valid;
  logic [9:0]  data_pair;
  logic        data_odd_written;

  // Descriptors are taken up to the room in the window as it stands before
  // this cycle's records leave, and never past a status request, which leaves
  // once the window is empty. A window of three still takes one, because with
  // two records taken every cycle a rule of room for two alone settles into
  // four records in three cycles.
  logic [1:0] fetch_limit;

  always_comb begin
    if (host_cleared_fetch || count > 3'd3 || status_first) begin
      fetch_limit = 2'd0;
    end else if (status_second || count == 3'd3) begin
      fetch_limit = 2'd1;
    end else begin
      fetch_limit = 2'd2;
    end
    if (head_ready[1] && fetch_limit == 2'd2) begin
      consume = 2'd2;
    end else if (head_ready[0] && fetch_limit != 2'd0) begin
      consume = 2'd1;
    end else begin
      consume = 2'd0;
    end
  end

  // First piece: the first record of the window from the cursor
  logic [9:0] pair;
  logic [5:0] offset;
  logic [5:0] even_room;
  logic [5:0] pair_room;
  logic       remaining_short;
  logic       first_valid;
  logic       first_ends;
  logic       first_in_even;
  logic [5:0] first_length;

  assign pair = cursor[15:6];
  assign offset = cursor[5:0];
  assign even_room = 6'd32 - 6'(offset[4:0]);
  assign pair_room = offset[5] ? even_room : 6'd32;
  assign remaining_short = remaining[15:6] == 10'd0;
  assign first_valid = count != 3'd0 && chunk_written(records[0].last_chunk, committed);
  assign first_ends = remaining_short && remaining[5:0] <= pair_room;
  assign first_in_even = !offset[5] && remaining_short && remaining[5:0] <= even_room;
  assign first_length = first_ends ? remaining[5:0] : pair_room;

  // Second piece: the next record, when it starts in the same pair. It is
  // taken only when the first record ends, so the bytes left for it follow
  // from the remaining count alone and stay out of the first piece's path.
  logic       second_in_pair;
  logic       second_usable;
  logic [5:0] budget;
  logic [5:0] second_length;
  logic       second_ends;
  logic [5:0] length;

  assign second_in_pair = count > 3'd1 && records[1].start[15:6] == pair;
  assign budget = 6'd32 - remaining[5:0];
  assign second_usable = first_ends && second_in_pair && budget != 6'd0
                      && chunk_written(records[1].last_chunk, committed);
  assign second_length = records[1].span > 7'(budget) ? budget : records[1].span[5:0];
  assign second_ends = records[1].span_ends && records[1].span <= 7'(budget);
  assign length = second_usable ? remaining[5:0] + second_length : first_length;

  // Pair data: reuse the last pair read when it holds every byte needed. The
  // odd chunk counts as needed unless the first piece ends in the even chunk
  // and no second record starts in the pair.
  logic       odd_needed;
  logic       have_data;
  logic       read_allowed;
  logic       room;
  logic [6:0] fill_total;
  logic       beat_follows;

  assign odd_needed = !first_in_even || second_in_pair;
  assign have_data = data_valid && data_pair == pair && (!odd_needed || data_odd_written);
  assign read_allowed = !(read_valid && read_half == pair[0]);

  // The count of beats ahead is kept one-hot, so that its compare with the
  // FIFO's free count, which arrives late, is one AND-OR over the counts.
  logic [7:0] free_above;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      free_above[k] = write_free > 4'(k);
    end
  end

  assign room = |(beats_ahead & free_above);

  assign fill_total = 7'(fill_ahead) + 7'(length);
  assign beat_follows = fill_total >= 7'd32;

  // Every choice is made as if the egress FIFO had room, and room gates the
  // result last, because the FIFO's free count arrives late in the cycle.
  // The status and descriptor flags from the record buffer also arrive late,
  // so they enter the idle choices only at the end.
  logic       open_ready;
  logic       idle_ready;
  logic       quiet;
  logic       go_ready;
  logic       flush_ready;
  logic       status_ready;
  logic [1:0] taken_ready;
  logic       advance;
  logic       go;
  logic       flush_now;
  logic       status_now;
  logic [1:0] taken;
  logic       status_busy;

  assign open_ready = !host_cleared && write_ready;
  assign idle_ready = open_ready && count == 3'd0;
  assign go_ready = open_ready && count != 3'd0 && first_valid && (have_data || read_allowed);
  assign quiet = !descriptor_waiting && !record_open;
  assign flush_ready = idle_ready && fill_ahead != 5'd0 && (status_first || quiet || hold_tight);
  assign status_ready = idle_ready && fill_ahead == 5'd0 && status_first && !status_busy;

  assign taken_ready = 2'(first_ends) + 2'(second_usable && second_ends);
  assign go = go_ready && room;
  assign flush_now = flush_ready && room;
  assign status_now = status_ready && room;
  assign advance = go;
  assign taken = advance ? taken_ready : 2'd0;

  logic   issue_read;
  token_t token;
  token_t token_read;
  token_t token_return;
  token_t token_extract;

  assign issue_read = go && !have_data;
  assign status_issue = status_now;

  // The byte fields need to be zero only in flush and status tokens, which
  // come from an empty window. Gating them with that condition rather than
  // with go keeps them off the scheduler's long path.
  always_comb begin
    token = '0;
    token.valid = go || flush_now || status_now;
    token.status = status_now;
    token.flush = flush_now;
    if (count != 3'd0) begin
      token.first_offset = offset;
      token.first_length = first_length;
      token.first_ends = first_ends;
      token.first_record_match = records[0].match;
      if (second_usable) begin
        token.second_shift = records[1].start[5:0] - remaining[5:0];
        token.second_length = second_length;
        token.second_ends = second_ends;
        token.second_record_match = records[1].match;
      end
    end
  end

  // Window update: drop the records taken, then append the passing ones fetched
  record_t    appended [2];
  logic [1:0] appended_count;
  record_t    records_advanced [WINDOW];
  record_t    records_idle [WINDOW];
  logic [2:0] kept_advanced;

  always_comb begin
    appended[0] = fetched_pass[0] ? fetched[0] : fetched[1];
    appended[1] = fetched[1];
    appended_count = 2'd0;
    if (consume != 2'd0 && fetched_pass[0]) begin
      appended_count = appended_count + 2'd1;
    end
    if (consume == 2'd2 && fetched_pass[1]) begin
      appended_count = appended_count + 2'd1;
    end
    kept_advanced = count - 3'(taken_ready);
    for (int i = 0; i < WINDOW; i++) begin
      if (3'(i) < kept_advanced) begin
        records_advanced[i] = records[(i + int'(taken_ready)) % WINDOW];
      end else if (3'(i) == kept_advanced) begin
        records_advanced[i] = appended[0];
      end else begin
        records_advanced[i] = appended[1];
      end
      if (3'(i) < count) begin
        records_idle[i] = records[i];
      end else if (3'(i) == count) begin
        records_idle[i] = appended[0];
      end else begin
        records_idle[i] = appended[1];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset || host_cleared) begin
      count <= 3'd0;
      started <= 1'b0;
    end else begin
      count <= (advance ? kept_advanced : count) + 3'(appended_count);
      if (go && (!first_ends || (second_usable && !second_ends))) begin
        started <= 1'b1;
      end else if (taken != 2'd0) begin
        started <= 1'b0;
      end
    end
  end

  // Cursor and remaining bytes, after a go or a host reset and otherwise
  logic [15:0] cursor_advanced;
  logic [15:0] remaining_advanced;
  logic [15:0] cursor_idle;
  logic [15:0] remaining_idle;

  always_comb begin
    if (!first_ends) begin
      cursor_advanced = offset[5] ? {pair + 10'd1, 6'd0} : {pair, 1'b1, offset[4:0]};
      remaining_advanced = remaining - 16'(pair_room);
    end else if (second_usable && !second_ends) begin
      cursor_advanced = records[1].start + 16'(second_length);
      remaining_advanced = records[1].length - 16'(second_length);
    end else begin
      cursor_advanced = records_advanced[0].start;
      remaining_advanced = records_advanced[0].length;
    end
    if (count == 3'd0) begin
      cursor_idle = records_idle[0].start;
      remaining_idle = records_idle[0].length;
    end else begin
      cursor_idle = cursor;
      remaining_idle = remaining;
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < WINDOW; i++) begin
      records[i] <= advance ? records_advanced[i] : records_idle[i];
    end
    cursor <= advance ? cursor_advanced : cursor_idle;
    remaining <= advance ? remaining_advanced : remaining_idle;
  end

  assign active = count != 3'd0;
  assign active_chunk = cursor[15:5];

  // Passing records appended to the window, counted modulo 512. A host reset
  // rewinds the descriptor queue to the first record that the fabric had
  // taken no byte of, so the count restarts there.
  always_ff @(posedge clock) begin
    if (reset) begin
      appended_total <= 9'd0;
    end else if (host_cleared) begin
      appended_total <= taken_total;
    end else begin
      appended_total <= appended_total + 9'(appended_count);
    end
  end

  // Scheduler registers
  logic       beat_started;

  assign beat_started = (go && beat_follows) || flush_now || status_now;

  always_ff @(posedge clock) begin
    if (reset || host_cleared) begin
      fill_ahead <= 5'd0;
      beats_ahead <= 8'd1;
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      if (go) begin
        fill_ahead <= 5'(fill_total);
      end else if (flush_now || status_now) begin
        fill_ahead <= 5'd0;
      end
      if (beat_started && !write_enable) begin
        beats_ahead <= {beats_ahead[6:0], beats_ahead[7]};
      end else if (!beat_started && write_enable) begin
        beats_ahead <= {beats_ahead[0], beats_ahead[7:1]};
      end
      read_valid <= issue_read;
      if (issue_read) begin
        data_valid <= 1'b1;
        data_pair <= pair;
        data_odd_written <= chunk_written({pair, 1'b1}, committed);
      end else if (data_valid && 11'(committed - {data_pair, 1'b0}) >= 11'd1024) begin
        // The pair held may have been written over since it was read.
        data_valid <= 1'b0;
      end
    end
    if (issue_read) begin
      read_row <= pair[8:1];
      read_half <= pair[0];
    end
  end

  // Pair data returning from the buffer
  logic         read_returning;
  logic [511:0] pair_data;
  logic         pair_clock;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_returning <= 1'b0;
    end else begin
      read_returning <= read_valid;
    end
  end

  jpf_clock_gate u_pair_gate (
    .clock       (clock),
    .enable      (read_returning),
    .test_enable (scan_en),
    .gated_clock (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    pair_data <= read_data;
  end

  // Token pipeline, aligned with the read. The extract stage's byte masks
  // and length are worked out a stage ahead, so that only the shifts remain
  // in front of the piece register.
  function automatic logic [31:0] below_length(input logic [5:0] length);
    logic [31:0] mask;
    for (int j = 0; j < 32; j++) begin
      mask[j] = 6'(j) < length;
    end
    return mask;
  endfunction

  logic [5:0]  return_length;
  logic [31:0] extract_first_mask;
  logic [31:0] extract_mask;
  logic [5:0]  extract_length;

  assign return_length = token_return.first_length + token_return.second_length;

  always_ff @(posedge clock) begin
    if (reset || host_cleared) begin
      token_read <= '0;
      token_return <= '0;
      token_extract <= '0;
      extract_first_mask <= '0;
      extract_mask <= '0;
      extract_length <= '0;
    end else begin
      token_read <= token;
      token_return <= token_read;
      token_extract <= token_return;
      extract_first_mask <= below_length(token_return.first_length);
      extract_mask <= below_length(return_length);
      extract_length <= return_length;
    end
  end

  // Extract: the two pieces side by side from byte 0
  logic [511:0] first_aligned;
  logic [511:0] second_aligned;
  logic [255:0] extract_bytes;

  assign first_aligned = pair_data >> {token_extract.first_offset, 3'b000};
  assign second_aligned = pair_data >> {token_extract.second_shift, 3'b000};

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      if (extract_first_mask[j]) begin
        extract_bytes[8*j +: 8] = first_aligned[8*j +: 8];
      end else if (extract_mask[j]) begin
        extract_bytes[8*j +: 8] = second_aligned[8*j +: 8];
      end else begin
        extract_bytes[8*j +: 8] = 8'd0;
      end
    end
  end

  logic         piece_valid;
  logic         piece_status;
  logic         piece_flush;
  logic [255:0] piece_bytes;
  logic [5:0]   piece_length;
  logic         piece_first_ends;
  logic [4:0]   piece_first_last;
  logic [7:0]   piece_first_record_match;
  logic         piece_second_ends;
  logic [7:0]   piece_second_record_match;

  always_ff @(posedge clock) begin
    if (reset || host_cleared) begin
      piece_valid <= 1'b0;
    end else begin
      piece_valid <= token_extract.valid;
    end
    piece_flush <= token_extract.flush;
    piece_bytes <= extract_bytes;
    piece_length <= extract_length;
    piece_first_ends <= token_extract.first_ends;
    piece_first_last <= 5'(token_extract.first_length - 6'd1);
    piece_first_record_match <= token_extract.first_record_match;
    piece_second_ends <= token_extract.second_ends;
    piece_second_record_match <= token_extract.second_record_match;
  end

  // Copies of the piece flags for the wide registers below and for the
  // egress FIFO's beat select, each with about a hundred loads. Each copy is
  // kept so that synthesis does not merge it back into one flop.
  logic [2:0] piece_append;
  logic [3:0] piece_status_select;

  (* keep *) always_ff @(posedge clock) begin
    piece_status <= token_extract.status;
  end

  for (genvar k = 0; k < 3; k++) begin : append_copy
    (* keep *) always_ff @(posedge clock) begin
      if (reset || host_cleared) begin
        piece_append[k] <= 1'b0;
      end else begin
        piece_append[k] <= token_extract.valid && !token_extract.status;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : status_copy
    (* keep *) always_ff @(posedge clock) begin
      piece_status_select[k] <= token_extract.status;
    end
  end

  // Append: add the piece after the bytes of the partly filled beat
  logic [255:0] partial_bytes;
  logic [4:0]   partial_fill;
  logic [31:0]  partial_end;
  logic [7:0]   partial_match [16];
  logic [4:0]   partial_ends;

  logic [511:0] window;
  logic [63:0]  window_end;
  logic [5:0]   total;
  logic [5:0]   first_position;
  logic [5:0]   second_position;
  logic         first_in_beat;
  logic         second_in_beat;
  logic [7:0]   beat_match [16];
  logic [7:0]   rest_match [16];
  logic         full_beat;
  logic         bytes_out;

  assign window = ({256'd0, piece_bytes} << {partial_fill, 3'b000}) | {256'd0, partial_bytes};
  assign total = 6'(partial_fill) + piece_length;
  assign first_position = 6'(partial_fill) + 6'(piece_first_last);
  assign second_position = total - 6'd1;
  assign window_end = {32'd0, partial_end}
                    | (piece_first_ends ? 64'd1 << first_position : 64'd0)
                    | (piece_second_ends ? 64'd1 << second_position : 64'd0);
  assign first_in_beat = piece_first_ends && !first_position[5];
  assign second_in_beat = piece_second_ends && !second_position[5];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (first_in_beat && 5'(i) == partial_ends) begin
        beat_match[i] = piece_first_record_match;
      end else if (second_in_beat && 5'(i) == partial_ends + 5'(first_in_beat)) begin
        beat_match[i] = piece_second_record_match;
      end else begin
        beat_match[i] = partial_match[i];
      end
      rest_match[i] = 8'd0;
    end
    if (piece_first_ends && first_position[5]) begin
      rest_match[0] = piece_first_record_match;
      rest_match[1] = piece_second_ends ? piece_second_record_match : 8'd0;
    end else if (piece_second_ends && second_position[5]) begin
      rest_match[0] = piece_second_record_match;
    end
  end

  assign full_beat = total >= 6'd32;
  assign bytes_out = piece_valid && !piece_status && (full_beat || (piece_flush && total != 6'd0));

  always_ff @(posedge clock) begin
    if (reset || host_cleared) begin
      partial_fill <= 5'd0;
      partial_ends <= 5'd0;
    end else if (piece_valid && !piece_status) begin
      if (full_beat) begin
        partial_fill <= 5'(total - 6'd32);
        partial_ends <= 5'(piece_first_ends && first_position[5]) + 5'(piece_second_ends && second_position[5]);
      end else if (piece_flush) begin
        partial_fill <= 5'd0;
        partial_ends <= 5'd0;
      end else begin
        partial_fill <= 5'(total);
        partial_ends <= partial_ends + 5'(first_in_beat) + 5'(second_in_beat);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset || host_cleared) begin
      partial_bytes <= '0;
    end else begin
      if (piece_append[0]) begin
        if (full_beat) begin
          partial_bytes[127:0] <= window[383:256];
        end else if (piece_flush) begin
          partial_bytes[127:0] <= '0;
        end else begin
          partial_bytes[127:0] <= window[127:0];
        end
      end
      if (piece_append[1]) begin
        if (full_beat) begin
          partial_bytes[255:128] <= window[511:384];
        end else if (piece_flush) begin
          partial_bytes[255:128] <= '0;
        end else begin
          partial_bytes[255:128] <= window[255:128];
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset || host_cleared) begin
      partial_end <= '0;
      for (int i = 0; i < 16; i++) begin
        partial_match[i] <= 8'd0;
      end
    end else if (piece_append[2]) begin
      if (full_beat) begin
        partial_end <= window_end[63:32];
        partial_match <= rest_match;
      end else if (piece_flush) begin
        partial_end <= '0;
        for (int i = 0; i < 16; i++) begin
          partial_match[i] <= 8'd0;
        end
      end else begin
        partial_end <= window_end[31:0];
        partial_match <= beat_match;
      end
    end
  end

  // Beats to the egress FIFO
  assign write_enable = bytes_out || (piece_valid && piece_status);
  assign write_kind = piece_status_select[3] ? OUT_STATUS : OUT_RECORD;
  assign write_data[127:0] = piece_status_select[0] ? status_data[127:0] : window[127:0];
  assign write_data[255:128] = piece_status_select[1] ? status_data[255:128] : window[255:128];
  assign write_count = piece_status_select[3] || full_beat ? 6'd32 : total;
  assign write_end = piece_status_select[3] ? 32'd0 : window_end[31:0];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      write_match[8*i +: 8] = piece_status_select[2] ? 8'd0 : beat_match[i];
    end
  end

  // Passing records that the fabric has taken a byte of. Each record beat
  // carries the count of records that start in it through the egress FIFO,
  // which returns the counts of the beats that the fabric takes. A status
  // beat's snapshot is popped once the fabric takes the beat, and until then
  // no other status beat is sent.
  logic       accepted_inside;
  logic       beat_inside;
  logic       status_waiting;

  assign beat_inside = full_beat && !window_end[31];
  assign write_starts = bytes_out ? partial_ends + 5'(first_in_beat) + 5'(second_in_beat)
                                    + 5'(beat_inside) - 5'(accepted_inside)
                                  : 5'd0;

  always_ff @(posedge clock) begin
    if (reset || host_cleared) begin
      accepted_inside <= 1'b0;
      status_waiting <= 1'b0;
    end else begin
      if (bytes_out && write_ready) begin
        accepted_inside <= beat_inside;
      end
      if (piece_valid && piece_status && write_ready) begin
        status_waiting <= 1'b1;
      end else if (taken_status) begin
        status_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      taken_total <= 9'd0;
    end else begin
      taken_total <= taken_total + 9'(taken_starts);
    end
  end

  assign status_busy = token_read.status || token_return.status || token_extract.status
                    || (piece_valid && piece_status) || status_waiting;

  // The record buffer holds the chunks from the rewind position while a
  // record before the window, or the window's first record, has no byte at
  // the fabric. It is worked out from this cycle's registers, because a
  // second piece can carry the cursor past the start of a record in the
  // cycle that the record becomes the first.
  logic [8:0] window_lead;

  assign window_lead = appended_total - 9'(count) - taken_total;
  assign holding = count != 3'd0 ? !window_lead[8] : window_lead != 9'd0;

  assign status_pop = taken_status;

  // Checks
  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!(status_pop && !status_valid));
      assert (count <= 3'(WINDOW));
      assert (beats_ahead != 8'd0 && (beats_ahead & (beats_ahead - 8'd1)) == 8'd0);
      assert (!(started && count == 3'd0));
    end
  end

endmodule
