// Packer: takes record descriptors with their verdicts in order, skips the
// records that do not pass, reads the passing ones from the record buffer up
// to three chunks at a time and packs their bytes densely into host beats.
// Passing records wait in a window of six registers, so the scheduler works
// from flops rather than from the descriptor queue. Each cycle it takes up to
// 32 bytes of at most three records from the three chunks at the cursor, then
// the extract stage lines them up and the append stage adds them to the
// partly filled beat and writes full beats to the egress FIFO. The scheduler
// reserves FIFO room for every beat that it starts, so the stages after it
// never stall.
module jpf_pack
  import jpf_pkg::*;
(
  input  logic          clock,
  input  logic          reset,
  input  logic          scan_en,

  input  logic          descriptor_waiting,
  input  logic [2:0]    head_ready,
  input  logic [15:0]   head_start [3],
  input  logic [15:0]   head_end [3],
  input  logic [7:0]    head_match [3],
  input  logic          status_first,
  input  logic          status_second,
  input  logic          status_third,
  input  logic          record_open,
  input  logic [10:0]   committed,
  output logic [1:0]    consume,
  output logic          status_issue,
  output logic          active,
  output logic [10:0]   active_chunk,

  output logic [3:0]    read_valid,
  output logic [7:0]    read_row [4],
  input  logic [3:0]    read_blocked,
  input  logic [1023:0] read_data,

  input  logic          status_valid,
  input  logic [255:0]  status_data,
  output logic          status_pop,
  output logic          host_cut_increment,

  output logic          write_enable,
  output logic [1:0]    write_kind,
  output logic [255:0]  write_data,
  output logic [5:0]    write_count,
  output logic [31:0]   write_end,
  output logic [127:0]  write_match,
  input  logic          write_ready,
  input  logic [3:0]    write_free,
  input  logic          host_clearing
);

  typedef struct packed {
    logic       valid;
    logic       status;
    logic       flush;
    logic [6:0] first_start;
    logic [5:0] first_length;
    logic       first_ends;
    logic [7:0] first_record_match;
    logic [6:0] second_start;
    logic [5:0] second_length;
    logic       second_ends;
    logic [7:0] second_record_match;
    logic [6:0] third_start;
    logic [5:0] third_length;
    logic       third_ends;
    logic [7:0] third_record_match;
  } token_t;

  // A passing record in the window
  typedef struct packed {
    logic [15:0] start;
    logic [10:0] last_chunk;
    logic [15:0] length;      // bytes, 1 to 32,768
    logic        fits_beat;   // fewer than 32 bytes
    logic [7:0]  match;
  } record_t;

  localparam int WINDOW = 6;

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

  // A chunk is in the buffer when it lies in the 1,024 chunks below
  // committed. Up to four chunks at committed wait in the write stages.
  function automatic logic chunk_written(input logic [10:0] chunk, input logic [10:0] written);
    logic [10:0] distance;
    distance = written - chunk - 11'd1;
    return !distance[10];
  endfunction

  // Descriptors from the queue head
  record_t fetched [3];
  logic    fetched_pass [3];

  for (genvar k = 0; k < 3; k++) begin : fetch
    assign fetched[k].start = head_start[k];
    assign fetched[k].last_chunk = head_end[k][15:5];
    assign fetched[k].length = head_end[k] - head_start[k] + 16'd1;
    assign fetched[k].fits_beat = 16'(head_end[k] - head_start[k]) < 16'd31;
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

  // Descriptors are taken up to the room in the window as it stands before
  // this cycle's records leave, and never past a status request, which leaves
  // once the window is empty. A window of six takes three while it holds
  // three, so that the scheduler can take three records every cycle.
  logic [1:0] fetch_limit;

  always_comb begin
    if (host_cleared_fetch || count > 3'd5 || status_first) begin
      fetch_limit = 2'd0;
    end else if (status_second || count == 3'd5) begin
      fetch_limit = 2'd1;
    end else if (status_third || count == 3'd4) begin
      fetch_limit = 2'd2;
    end else begin
      fetch_limit = 2'd3;
    end
    if (head_ready[2] && fetch_limit == 2'd3) begin
      consume = 2'd3;
    end else if (head_ready[1] && fetch_limit > 2'd1) begin
      consume = 2'd2;
    end else if (head_ready[0] && fetch_limit != 2'd0) begin
      consume = 2'd1;
    end else begin
      consume = 2'd0;
    end
  end

  // Chunks at the cursor. The scheduler takes bytes from the cursor's chunk
  // and the two after it, and each chunk lies in its own column.
  logic [10:0] chunk;
  logic [8:0]  row_next;
  logic [10:0] chunk_gap;
  logic [10:0] column_chunk [4];
  logic [3:0]  column_wanted;
  logic [3:0]  column_held;
  logic [3:0]  column_read;
  logic [8:0]  held_row [4];
  logic [3:0]  held_valid;

  assign chunk = cursor[15:5];
  assign row_next = chunk[10:2] + 9'd1;
  assign chunk_gap = committed - chunk;

  for (genvar c = 0; c < 4; c++) begin : column
    logic [1:0] step;
    logic       written;

    // A gap above 2,040 means that the cursor's chunk is not written yet.
    assign step = 2'(2'(c) - chunk[1:0]);
    assign written = chunk_gap > 11'(step) && chunk_gap < 11'd2040;
    assign column_chunk[c] = {2'(c) < chunk[1:0] ? row_next : chunk[10:2], 2'(c)};
    assign column_wanted[c] = step != 2'd3 && written;
    assign column_held[c] = held_valid[c] && held_row[c] == column_chunk[c][10:2];
    assign column_read[c] = column_wanted[c] && !column_held[c];
  end

  // First piece: the first record of the window from the cursor
  logic       first_valid;
  logic       first_ends;
  logic [5:0] budget;
  logic [5:0] first_length;

  assign first_valid = count != 3'd0 && chunk_written(records[0].last_chunk, committed);
  assign first_ends = remaining[15:6] == 10'd0 && remaining[5:0] <= 6'd32;
  assign budget = 6'd32 - remaining[5:0];
  assign first_length = first_ends ? remaining[5:0] : 6'd32;

  // Second piece: the next record, taken only when the first ends. It may be
  // cut at the end of the beat when it starts in the cursor's chunk or the
  // next, and otherwise must end in the third chunk. Third piece: the record
  // after it, taken only when the second ends and the third ends too.
  logic [10:0] second_step;
  logic [10:0] second_last_step;
  logic [10:0] third_last_step;
  logic [6:0]  second_total;
  logic [6:0]  third_total;
  logic        second_ends;
  logic        second_usable;
  logic        second_cut;
  logic        third_usable;
  logic [5:0]  second_length;
  logic [5:0]  length;

  assign second_step = records[1].start[15:5] - chunk;
  assign second_last_step = records[1].last_chunk - chunk;
  assign third_last_step = records[2].last_chunk - chunk;
  assign second_total = 7'(remaining[5:0]) + 7'(records[1].length[5:0]);
  assign third_total = second_total + 7'(records[2].length[5:0]);

  assign second_ends = records[1].fits_beat && second_total <= 7'd32 && second_last_step <= 11'd2;
  assign second_usable = first_ends && count > 3'd1 && budget != 6'd0
                      && (second_ends || second_step <= 11'd1)
                      && chunk_written(records[1].last_chunk, committed);
  assign second_cut = second_usable && !second_ends;
  assign third_usable = second_usable && second_ends && count > 3'd2
                     && records[2].fits_beat && third_total <= 7'd32 && third_last_step <= 11'd2
                     && chunk_written(records[2].last_chunk, committed);
  assign second_length = second_ends ? records[1].length[5:0] : budget;

  always_comb begin
    if (!first_ends || second_cut) begin
      length = 6'd32;
    end else if (third_usable) begin
      length = 6'(third_total);
    end else if (second_usable) begin
      length = 6'(second_total);
    end else begin
      length = remaining[5:0];
    end
  end

  // Chunk data: each column is read only when the register does not hold it
  // already. A column whose staged write has waited its longest cannot be
  // read this cycle, which stalls the scheduler for that cycle.
  logic       have_data;
  logic       room;
  logic [6:0] fill_total;
  logic       beat_follows;

  assign have_data = (column_read & read_blocked) == 4'd0;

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
  logic       retry_ready;
  logic [1:0] taken_ready;
  logic       advance;
  logic       go;
  logic       flush_now;
  logic       status_now;
  logic       status_retry;
  logic [1:0] status_owed;
  logic [1:0] taken;

  assign open_ready = !host_cleared && write_ready;
  assign retry_ready = open_ready && status_owed != 2'd0;
  assign idle_ready = open_ready && status_owed == 2'd0 && count == 3'd0;
  assign go_ready = open_ready && status_owed == 2'd0 && count != 3'd0 && first_valid && have_data;
  assign quiet = !descriptor_waiting && !record_open;
  assign flush_ready = idle_ready && fill_ahead != 5'd0 && (status_first || quiet);
  assign status_ready = idle_ready && fill_ahead == 5'd0 && status_first;

  assign taken_ready = host_cleared ? 2'(started)
                     : 2'(first_ends) + 2'(second_usable && second_ends) + 2'(third_usable);
  assign go = go_ready && room;
  assign flush_now = flush_ready && room;
  assign status_now = status_ready && room;
  assign status_retry = retry_ready && room;
  assign advance = go || host_cleared;
  assign taken = advance ? taken_ready : 2'd0;

  token_t token;
  token_t token_read;
  token_t token_return;
  token_t token_extract;
  logic   status_pop_missed;

  assign status_issue = status_now;

  // The byte fields need to be zero only in flush and status tokens, which
  // come from an empty window or a retry. Gating them with that condition
  // rather than with go keeps them off the scheduler's long path.
  logic pieces_possible;

  assign pieces_possible = count != 3'd0 && status_owed == 2'd0;

  always_comb begin
    token = '0;
    token.valid = go || flush_now || status_now || status_retry;
    token.status = status_now || status_retry;
    token.flush = flush_now;
    if (pieces_possible) begin
      token.first_start = cursor[6:0];
      token.first_length = first_length;
      token.first_ends = first_ends;
      token.first_record_match = records[0].match;
      if (second_usable) begin
        token.second_start = records[1].start[6:0];
        token.second_length = second_length;
        token.second_ends = second_ends;
        token.second_record_match = records[1].match;
      end
      if (third_usable) begin
        token.third_start = records[2].start[6:0];
        token.third_length = records[2].length[5:0];
        token.third_ends = 1'b1;
        token.third_record_match = records[2].match;
      end
    end
  end

  // Window update: drop the records taken, then append the passing ones fetched
  record_t    appended [3];
  logic [1:0] appended_count;
  record_t    records_advanced [WINDOW];
  record_t    records_idle [WINDOW];
  logic [2:0] kept_advanced;

  always_comb begin
    if (fetched_pass[0]) begin
      appended[0] = fetched[0];
    end else if (fetched_pass[1]) begin
      appended[0] = fetched[1];
    end else begin
      appended[0] = fetched[2];
    end
    appended[1] = fetched_pass[0] && fetched_pass[1] ? fetched[1] : fetched[2];
    appended[2] = fetched[2];
    appended_count = 2'd0;
    for (int k = 0; k < 3; k++) begin
      if (2'(k) < consume && fetched_pass[k]) begin
        appended_count = appended_count + 2'd1;
      end
    end
    kept_advanced = count - 3'(taken_ready);
    for (int i = 0; i < WINDOW; i++) begin
      if (3'(i) < kept_advanced) begin
        records_advanced[i] = records[(i + int'(taken_ready)) % WINDOW];
      end else begin
        records_advanced[i] = appended[(i + WINDOW - int'(kept_advanced)) % 3];
      end
      if (3'(i) < count) begin
        records_idle[i] = records[i];
      end else begin
        records_idle[i] = appended[(i + WINDOW - int'(count)) % 3];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      count <= 3'd0;
      started <= 1'b0;
    end else begin
      count <= (advance ? kept_advanced : count) + 3'(appended_count);
      if (go && (!first_ends || second_cut)) begin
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
    if (host_cleared) begin
      cursor_advanced = taken_ready != 2'd0 || count == 3'd0 ? records_advanced[0].start : cursor;
      remaining_advanced = taken_ready != 2'd0 || count == 3'd0 ? records_advanced[0].length : remaining;
    end else if (!first_ends) begin
      cursor_advanced = cursor + 16'd32;
      remaining_advanced = remaining - 16'd32;
    end else if (second_cut) begin
      cursor_advanced = records[1].start + 16'(budget);
      remaining_advanced = records[1].length - 16'(budget);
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
  assign active_chunk = chunk;

  // Scheduler registers
  logic beat_started;

  assign beat_started = (go && beat_follows) || flush_now || status_now || status_retry;

  always_ff @(posedge clock) begin
    if (reset || host_cleared) begin
      fill_ahead <= 5'd0;
      beats_ahead <= 8'd1;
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
    end
  end

  // Column reads and the rows that the data registers will hold. A held row
  // is dropped once the buffer has moved 1,024 chunks past it, so that it is
  // never taken for a chunk 2,048 later.
  for (genvar c = 0; c < 4; c++) begin : column_state
    logic [8:0]  row;
    logic [7:0]  address;
    logic        valid;
    logic [10:0] age;

    assign age = committed - {row, 2'(c)};

    always_ff @(posedge clock) begin
      if (reset || host_cleared) begin
        read_valid[c] <= 1'b0;
        valid <= 1'b0;
      end else begin
        read_valid[c] <= go && column_read[c];
        if (go && column_read[c]) begin
          valid <= 1'b1;
        end else if (age[10]) begin
          valid <= 1'b0;
        end
      end
      if (go && column_read[c]) begin
        row <= column_chunk[c][10:2];
        address <= column_chunk[c][9:2];
      end
    end

    assign held_row[c] = row;
    assign held_valid[c] = valid;
    assign read_row[c] = address;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      host_cut_increment <= 1'b0;
    end else begin
      host_cut_increment <= host_cleared && started;
    end
  end

  // A status beat that a host reset catches on its way to the egress FIFO is
  // sent again before anything else, because a status request must always be
  // answered. Its snapshot is popped only when the FIFO takes the beat.
  logic [1:0] status_lost;

  always_comb begin
    status_lost = 2'(status_pop_missed);
    if (host_cleared) begin
      status_lost = status_lost + 2'(token_read.status) + 2'(token_return.status) + 2'(token_extract.status);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      status_owed <= 2'd0;
    end else begin
      status_owed <= status_owed + status_lost - 2'(status_retry);
    end
  end

  // Chunk data returning from the buffer, a register per column, so that a
  // byte's place in it is the low seven bits of its address
  logic [3:0]    read_returning;
  logic [1023:0] chunk_data;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_returning <= 4'd0;
    end else begin
      read_returning <= read_valid;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : column_data
    logic data_clock;

    jpf_clock_gate u_data_gate (
      .clock       (clock),
      .enable      (read_returning[c]),
      .test_enable (scan_en),
      .gated_clock (data_clock)
    );

    logic [255:0] bytes;

    always_ff @(posedge data_clock) begin
      bytes <= read_data[256*c +: 256];
    end

    assign chunk_data[256*c +: 256] = bytes;
  end

  // Token pipeline, aligned with the read. The extract stage's shifts, byte
  // masks and lengths are worked out a stage ahead, so that only the shifts
  // remain in front of the piece register.
  function automatic logic [31:0] below_length(input logic [5:0] length);
    logic [31:0] mask;
    for (int j = 0; j < 32; j++) begin
      mask[j] = 6'(j) < length;
    end
    return mask;
  endfunction

  logic [5:0]  return_second_last;
  logic [5:0]  return_length;
  logic [6:0]  extract_first_shift;
  logic [6:0]  extract_second_shift;
  logic [6:0]  extract_third_shift;
  logic [31:0] extract_first_mask;
  logic [31:0] extract_second_mask;
  logic [31:0] extract_mask;
  logic [5:0]  extract_second_last;
  logic [5:0]  extract_length;

  assign return_second_last = token_return.first_length + token_return.second_length;
  assign return_length = return_second_last + token_return.third_length;

  always_ff @(posedge clock) begin
    if (reset || host_cleared) begin
      token_read <= '0;
      token_return <= '0;
      token_extract <= '0;
      extract_first_mask <= '0;
      extract_second_mask <= '0;
      extract_mask <= '0;
      extract_length <= '0;
    end else begin
      token_read <= token;
      token_return <= token_read;
      token_extract <= token_return;
      extract_first_mask <= below_length(token_return.first_length);
      extract_second_mask <= below_length(return_second_last);
      extract_mask <= below_length(return_length);
      extract_length <= return_length;
    end
  end

  always_ff @(posedge clock) begin
    extract_first_shift <= token_return.first_start;
    extract_second_shift <= token_return.second_start - 7'(token_return.first_length);
    extract_third_shift <= token_return.third_start - 7'(return_second_last);
    extract_second_last <= return_second_last - 6'd1;
  end

  // Extract: the three pieces side by side from byte 0, each turned out of
  // the four columns by the low bits of its address. The rotation takes the
  // largest step first and keeps only the bytes that later steps can still
  // reach, about a third of the multiplexers of a rotation of all 128 bytes.
  function automatic logic [255:0] rotated(input logic [1023:0] data, input logic [6:0] shift);
    logic [7:0] bytes [128];
    logic [7:0] turned [128];
    logic [255:0] result;
    for (int i = 0; i < 128; i++) begin
      bytes[i] = data[8*i +: 8];
    end
    for (int step = 6; step >= 0; step--) begin
      for (int i = 0; i < 128; i++) begin
        if (i < 32 + (1 << step) - 1) begin
          turned[i] = shift[step] ? bytes[(i + (1 << step)) % 128] : bytes[i];
        end else begin
          turned[i] = 8'd0;
        end
      end
      bytes = turned;
    end
    for (int j = 0; j < 32; j++) begin
      result[8*j +: 8] = bytes[j];
    end
    return result;
  endfunction

  logic [255:0] first_aligned;
  logic [255:0] second_aligned;
  logic [255:0] third_aligned;
  logic [255:0] extract_bytes;

  assign first_aligned = rotated(chunk_data, extract_first_shift);
  assign second_aligned = rotated(chunk_data, extract_second_shift);
  assign third_aligned = rotated(chunk_data, extract_third_shift);

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      if (extract_first_mask[j]) begin
        extract_bytes[8*j +: 8] = first_aligned[8*j +: 8];
      end else if (extract_second_mask[j]) begin
        extract_bytes[8*j +: 8] = second_aligned[8*j +: 8];
      end else if (extract_mask[j]) begin
        extract_bytes[8*j +: 8] = third_aligned[8*j +: 8];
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
  logic [5:0]   piece_second_last;
  logic [7:0]   piece_second_record_match;
  logic         piece_third_ends;
  logic [7:0]   piece_third_record_match;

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
    piece_second_last <= extract_second_last;
    piece_second_record_match <= token_extract.second_record_match;
    piece_third_ends <= token_extract.third_ends;
    piece_third_record_match <= token_extract.third_record_match;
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
  logic [3:0]   partial_ends;

  logic [511:0] window;
  logic [63:0]  window_end;
  logic [5:0]   total;
  logic [5:0]   first_position;
  logic [5:0]   second_position;
  logic [5:0]   third_position;
  logic         first_in_beat;
  logic         second_in_beat;
  logic         third_in_beat;
  logic         first_after;
  logic         second_after;
  logic         third_after;
  logic [3:0]   second_index;
  logic [3:0]   third_index;
  logic [7:0]   beat_match [16];
  logic [7:0]   rest_match [16];
  logic         full_beat;
  logic         bytes_out;

  assign window = ({256'd0, piece_bytes} << {partial_fill, 3'b000}) | {256'd0, partial_bytes};
  assign total = 6'(partial_fill) + piece_length;
  assign first_position = 6'(partial_fill) + 6'(piece_first_last);
  assign second_position = 6'(partial_fill) + piece_second_last;
  assign third_position = total - 6'd1;
  assign window_end = {32'd0, partial_end}
                    | (piece_first_ends ? 64'd1 << first_position : 64'd0)
                    | (piece_second_ends ? 64'd1 << second_position : 64'd0)
                    | (piece_third_ends ? 64'd1 << third_position : 64'd0);
  assign first_in_beat = piece_first_ends && !first_position[5];
  assign second_in_beat = piece_second_ends && !second_position[5];
  assign third_in_beat = piece_third_ends && !third_position[5];
  assign first_after = piece_first_ends && first_position[5];
  assign second_after = piece_second_ends && second_position[5];
  assign third_after = piece_third_ends && third_position[5];
  assign second_index = partial_ends + 4'(first_in_beat);
  assign third_index = second_index + 4'(second_in_beat);

  // Ends past the beat's last byte go to the next beat in order. A later
  // piece ends past the beat whenever an earlier one does.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (first_in_beat && 4'(i) == partial_ends) begin
        beat_match[i] = piece_first_record_match;
      end else if (second_in_beat && 4'(i) == second_index) begin
        beat_match[i] = piece_second_record_match;
      end else if (third_in_beat && 4'(i) == third_index) begin
        beat_match[i] = piece_third_record_match;
      end else begin
        beat_match[i] = partial_match[i];
      end
      rest_match[i] = 8'd0;
    end
    if (first_after) begin
      rest_match[0] = piece_first_record_match;
      rest_match[1] = piece_second_ends ? piece_second_record_match : 8'd0;
      rest_match[2] = piece_third_ends ? piece_third_record_match : 8'd0;
    end else if (second_after) begin
      rest_match[0] = piece_second_record_match;
      rest_match[1] = piece_third_ends ? piece_third_record_match : 8'd0;
    end else if (third_after) begin
      rest_match[0] = piece_third_record_match;
    end
  end

  assign full_beat = total >= 6'd32;
  assign bytes_out = piece_valid && !piece_status && (full_beat || (piece_flush && total != 6'd0));

  always_ff @(posedge clock) begin
    if (reset || host_cleared) begin
      partial_fill <= 5'd0;
      partial_ends <= 4'd0;
    end else if (piece_valid && !piece_status) begin
      if (full_beat) begin
        partial_fill <= 5'(total - 6'd32);
        partial_ends <= 4'(first_after) + 4'(second_after) + 4'(third_after);
      end else if (piece_flush) begin
        partial_fill <= 5'd0;
        partial_ends <= 4'd0;
      end else begin
        partial_fill <= 5'(total);
        partial_ends <= third_index + 4'(third_in_beat);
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

  assign status_pop = piece_valid && piece_status && write_ready;
  assign status_pop_missed = piece_valid && piece_status && !write_ready;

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
