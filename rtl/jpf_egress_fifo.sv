// Egress FIFO from core_clk to host_clk: eight host beats, Gray pointers
// through two-flop synchronizers, each entry behind a clock gate.
// A reset of either side stops both ends first (the write end reads full,
// the read end reads empty), then each end clears its pointer once it has
// seen the other end stopped. The write end resumes once the read end has
// cleared, and the read end resumes once it sees the write end running.
// The read end also tells the write end whether a host reset cut a record
// that the fabric holds part of, and the write end counts it in host_cut.
// It passes back as well how many beats the fabric has taken, and for each
// of them the write end reports the records that start in the beat and
// whether it is a status beat.
module jpf_egress_fifo
  import jpf_pkg::*;
(
  input  logic         clock,
  input  logic         reset,
  input  logic         host_clock,
  input  logic         host_reset,
  input  logic         scan_en,

  input  logic         write_enable,
  input  logic [1:0]   write_kind,
  input  logic [255:0] write_data,
  input  logic [5:0]   write_count,
  input  logic [31:0]  write_end,
  input  logic [127:0] write_match,
  input  logic [4:0]   write_starts,
  output logic         write_ready,
  output logic [3:0]   write_free,
  output logic         host_clearing,
  output logic         host_cut_increment,
  output logic [4:0]   taken_starts,
  output logic         taken_status,

  input  logic         read_enable,
  output logic         read_valid,
  output logic [1:0]   read_kind,
  output logic [255:0] read_data,
  output logic [5:0]   read_count,
  output logic [31:0]  read_end,
  output logic [127:0] read_match,
  output logic         core_cleared,
  input  logic         fabric_in_record
);

  localparam int DEPTH = 8;
  localparam int BEAT_BITS = 424;
  localparam int TALLY_BITS = 6;

  // The write end waits this many core cycles in its stop state before it
  // trusts the read end's flags, so that flags left over from a handshake
  // that has just ended have passed through the synchronizers.
  localparam int STOP_WAIT = 12;

  typedef logic [BEAT_BITS-1:0] beat_t;

  beat_t entries [DEPTH];
  beat_t write_beat;
  beat_t read_beat;

  logic [TALLY_BITS-1:0] tallies [DEPTH];
  logic [TALLY_BITS-1:0] write_tally;

  logic [3:0] write_pointer;
  logic [3:0] write_gray;
  logic [3:0] read_pointer;
  logic [3:0] read_gray;
  logic [3:0] taken_gray;
  logic [3:0] taken_gray_seen;
  logic [3:0] taken_pointer_seen;
  logic [3:0] tallied;
  logic       read_stopped_held;
  logic       tally_step;

  logic                 write_stopped;
  logic                 write_cleared;
  logic [STOP_WAIT-1:0] write_age;
  logic                 write_accept;
  logic                 write_clear;
  logic [3:0]           write_pointer_next;

  logic host_reset_seen;
  logic read_cut_seen;
  logic cut_counted;
  logic read_stopped_seen;
  logic read_cleared_seen;
  logic [3:0] read_gray_seen;
  logic [3:0] read_pointer_seen;

  logic read_stopped;
  logic read_cleared;
  logic read_cleared_flag;
  logic read_cut;
  logic read_accept;
  logic read_clear;
  logic [3:0] read_pointer_next;

  logic core_reset_seen;
  logic write_stopped_seen;
  logic [3:0] write_gray_seen;
  logic [3:0] write_pointer_seen;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Crossings
  jpf_sync #(.WIDTH(12)) u_to_core (
    .clock    (clock),
    .data_in  ({taken_gray, read_cut, host_reset, read_stopped, read_cleared_flag, read_gray}),
    .data_out ({taken_gray_seen, read_cut_seen, host_reset_seen, read_stopped_seen, read_cleared_seen, read_gray_seen})
  );

  jpf_sync #(.WIDTH(6)) u_to_host (
    .clock    (host_clock),
    .data_in  ({reset, write_stopped, write_gray}),
    .data_out ({core_reset_seen, write_stopped_seen, write_gray_seen})
  );

  assign read_pointer_seen = gray_to_binary(read_gray_seen);
  assign write_pointer_seen = gray_to_binary(write_gray_seen);
  assign taken_pointer_seen = gray_to_binary(taken_gray_seen);

  // Write end handshake
  assign write_clear = write_stopped && write_age[STOP_WAIT-1] && read_stopped_seen;

  always_ff @(posedge clock) begin
    if (reset || host_reset_seen) begin
      write_stopped <= 1'b1;
    end else if (write_cleared && read_cleared_seen) begin
      write_stopped <= 1'b0;
    end

    if (!write_stopped) begin
      write_age <= '0;
    end else begin
      write_age <= {write_age[STOP_WAIT-2:0], 1'b1};
    end

    if (!write_stopped) begin
      write_cleared <= 1'b0;
    end else if (write_clear) begin
      write_cleared <= 1'b1;
    end
  end

  // The pulse that tells jpf_pack that the write end has been cleared. It is
  // registered in jpf_pack, beside the logic that it stops, rather than here.
  assign host_clearing = write_clear && !write_cleared && !reset;

  // A record cut at the host end is counted once, when the write end clears.
  // The flag stays set until the read end drops its cut flag, so that a
  // second clear seen before the read end has resumed counts nothing.
  always_ff @(posedge clock) begin
    if (reset) begin
      host_cut_increment <= 1'b0;
      cut_counted <= 1'b0;
    end else begin
      host_cut_increment <= host_clearing && read_cut_seen && !cut_counted;
      if (host_clearing && read_cut_seen) begin
        cut_counted <= 1'b1;
      end else if (!read_cut_seen) begin
        cut_counted <= 1'b0;
      end
    end
  end

  // Write pointer
  assign write_ready = !write_stopped;
  assign write_accept = write_enable && !write_stopped;
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge clock) begin
    if (write_clear) begin
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_accept) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // The free count is the read pointer seen plus a registered eight less the
  // write pointer, so only the Gray decode and one adder follow the
  // synchronizer.
  logic [3:0] write_space;

  always_ff @(posedge clock) begin
    if (write_clear) begin
      write_space <= 4'(DEPTH);
    end else if (write_accept) begin
      write_space <= 4'(DEPTH) - write_pointer_next;
    end
  end

  assign write_free = write_stopped ? 4'd0 : write_space + read_pointer_seen;

  // Entries, each with its tally for the write end
  assign write_beat = {write_kind, write_data, write_count, write_end, write_match};
  assign write_tally = {write_kind == OUT_STATUS, write_starts};

  for (genvar i = 0; i < DEPTH; i++) begin : entry
    logic gated_clock;

    jpf_clock_gate u_gate (
      .clock       (clock),
      .enable      (write_accept && write_pointer[2:0] == 3'(i)),
      .test_enable (scan_en),
      .gated_clock (gated_clock)
    );

    beat_t                 beat;
    logic [TALLY_BITS-1:0] tally;

    always_ff @(posedge gated_clock) begin
      beat <= write_beat;
      tally <= write_tally;
    end

    assign entries[i] = beat;
    assign tallies[i] = tally;
  end

  // Tallies of the beats taken, one beat a cycle. The taken pointer seen is
  // final by the time the read end is seen stopped, and it is cleared only
  // later, so the count goes on for one cycle after the stop is seen and
  // then waits until the read end runs again.
  assign tally_step = tallied != taken_pointer_seen && !read_stopped_held;
  assign taken_starts = tally_step ? tallies[tallied[2:0]][4:0] : 5'd0;
  assign taken_status = tally_step && tallies[tallied[2:0]][5];

  always_ff @(posedge clock) begin
    read_stopped_held <= read_stopped_seen;
    if (write_clear) begin
      tallied <= 4'd0;
    end else if (tally_step) begin
      tallied <= tallied + 4'd1;
    end
  end

  // Read end handshake
  assign read_clear = read_stopped && write_stopped_seen;

  always_ff @(posedge host_clock) begin
    if (host_reset || core_reset_seen) begin
      read_stopped <= 1'b1;
    end else if (read_cleared && !write_stopped_seen) begin
      read_stopped <= 1'b0;
    end

    if (!read_stopped) begin
      read_cleared <= 1'b0;
    end else if (read_clear) begin
      read_cleared <= 1'b1;
    end

    // The flag follows the cleared pointer by a cycle, so that the write end
    // sees the cleared pointer no later than the flag.
    read_cleared_flag <= read_cleared;
    core_cleared <= read_clear && !read_cleared && !host_reset;
  end

  // Cut record: taken at the first edge of a host reset, while the read end
  // still runs, and dropped once the write end is seen running again outside
  // the host reset. A core reset drops it too, since it clears host_cut.
  always_ff @(posedge host_clock) begin
    if (host_reset && !read_stopped) begin
      read_cut <= fabric_in_record;
    end else if (core_reset_seen || (!host_reset && !write_stopped_seen)) begin
      read_cut <= 1'b0;
    end
  end

  // Taken pointer: the beats that the fabric has taken. A beat read at one
  // edge is in the output registers until the next, and the fabric takes it
  // there unless a host reset has begun.
  always_ff @(posedge host_clock) begin
    if (read_clear) begin
      taken_gray <= 4'd0;
    end else if (!host_reset) begin
      taken_gray <= read_gray;
    end
  end

  // Read pointer
  assign read_valid = !read_stopped && (write_pointer_seen != read_pointer);
  assign read_accept = read_enable && read_valid;
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge host_clock) begin
    if (read_clear) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
    end else if (read_accept) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  assign read_beat = entries[read_pointer[2:0]];
  assign {read_kind, read_data, read_count, read_end, read_match} = read_beat;

  // Checks
  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!(write_accept && write_free == 4'd0));
      assert (4'(taken_pointer_seen - tallied) <= 4'd1 || read_stopped_held);
    end
  end

endmodule
