// Status counters and the verdict register, stage P2. Each group's counts are
// registered as it passes P2 and added to the counters a cycle later. A
// status request at P2 leaves a status verdict in stream order among the
// record verdicts and, a cycle later, stores a snapshot of the counters,
// which then hold exactly the groups before it, in a two-entry queue.
module jpf_status
  import jpf_pkg::*;
#(
  parameter int NUM_PREDICATES = 16
) (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  group_t       group,
  /* verilator lint_on UNUSEDSIGNAL */

  input  verdict_t     record_verdicts [2],
  input  logic         host_cut_increment,
  input  logic         status_pop,

  output verdict_t     verdicts [2],
  output logic         status_valid,
  output logic [255:0] status_data
);

  localparam int STAGES = 5;
  localparam int ENTRIES = 2;
  localparam int SNAPSHOT_BITS = 192;

  // Group events, down to P2
  logic [STAGES-1:0] chunk;
  logic [STAGES-1:0] protocol_error;
  logic [STAGES-1:0] status_request;
  logic [2:0]        garbage [STAGES];
  logic [2:0]        garbage_count;

  always_comb begin
    garbage_count = '0;
    for (int k = 0; k < SLOTS; k++) begin
      garbage_count = garbage_count + 3'(group.slots[k].valid && group.slots[k].garbage);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      chunk <= '0;
      protocol_error <= '0;
      status_request <= '0;
      for (int i = 0; i < STAGES; i++) begin
        garbage[i] <= '0;
      end
    end else begin
      chunk <= {chunk[STAGES-2:0], group.valid && group.beat_kind == IN_DATA && group.chunk_last};
      protocol_error <= {protocol_error[STAGES-2:0], group.valid && group.protocol_error};
      status_request <= {status_request[STAGES-2:0], group.valid && group.status_request};
      garbage[0] <= group.valid ? garbage_count : 3'd0;
      for (int i = 1; i < STAGES; i++) begin
        garbage[i] <= garbage[i-1];
      end
    end
  end

  // Snapshot queue
  logic [1:0] count;
  logic       write_pointer;
  logic       read_pointer;
  logic       full;
  logic       push;
  logic       refused;
  logic       pop;

  assign pop = status_pop && status_valid;
  assign full = count == 2'(ENTRIES) && !pop;
  assign push = status_request[STAGES-1] && !full;
  assign refused = status_request[STAGES-1] && full;

  // Counts at P2
  logic [1:0] passed_count;
  logic [1:0] failed_count;
  logic [2:0] malformed_count;
  logic [1:0] dropped_count;

  always_comb begin
    passed_count = '0;
    failed_count = '0;
    malformed_count = garbage[STAGES-1];
    dropped_count = '0;
    for (int r = 0; r < 2; r++) begin
      if (record_verdicts[r].valid) begin
        passed_count = passed_count + 2'(record_verdicts[r].pass);
        failed_count = failed_count + 2'(record_verdicts[r].end_kind == END_WELL_FORMED && !record_verdicts[r].pass);
        malformed_count = malformed_count + 3'(record_verdicts[r].end_kind == END_MALFORMED);
        dropped_count = dropped_count + 2'(record_verdicts[r].end_kind == END_DROPPED);
      end
    end
  end

  // Increments, added a cycle later
  logic [1:0] passed_increment;
  logic [1:0] failed_increment;
  logic [2:0] malformed_increment;
  logic [1:0] dropped_increment;
  logic [1:0] protocol_error_increment;
  logic       chunk_increment;

  always_ff @(posedge clock) begin
    if (reset) begin
      passed_increment <= '0;
      failed_increment <= '0;
      malformed_increment <= '0;
      dropped_increment <= '0;
      protocol_error_increment <= '0;
      chunk_increment <= 1'b0;
    end else begin
      passed_increment <= passed_count;
      failed_increment <= failed_count;
      malformed_increment <= malformed_count;
      dropped_increment <= dropped_count;
      protocol_error_increment <= 2'(protocol_error[STAGES-1]) + 2'(refused);
      chunk_increment <= chunk[STAGES-1];
    end
  end

  // host_cut_increment comes from the write end of the egress FIFO, across
  // the block. It is registered here first, which host_cut allows because it is
  // not aligned with the stream.
  logic host_cut_pending;

  always_ff @(posedge clock) begin
    if (reset) begin
      host_cut_pending <= 1'b0;
    end else begin
      host_cut_pending <= host_cut_increment;
    end
  end

  // Counters. Each is two 16-bit halves, and the carry out of the low half
  // reaches the high half a cycle later, so that no carry chain is longer
  // than 16 bits. A counter's value is {high + carry, low}.
  localparam int COUNTERS = 6;
  localparam int HALF = 16;

  logic [COUNTERS-1:0][2:0]      increment;
  logic [COUNTERS-1:0][HALF-1:0] low;
  logic [COUNTERS-1:0][HALF-1:0] high;
  logic [COUNTERS-1:0]           carry;
  logic [COUNTERS-1:0][HALF-1:0] low_next;
  logic [COUNTERS-1:0][HALF-1:0] high_next;
  logic [COUNTERS-1:0]           carry_next;

  // In the order of the snapshot, passed in its low bits
  assign increment[0] = 3'(passed_increment);
  assign increment[1] = 3'(failed_increment);
  assign increment[2] = malformed_increment;
  assign increment[3] = 3'(dropped_increment);
  assign increment[4] = 3'(protocol_error_increment);
  assign increment[5] = 3'(chunk_increment);

  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      {carry_next[c], low_next[c]} = {1'b0, low[c]} + 17'(increment[c]);
      high_next[c] = high[c] + HALF'(carry[c]);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      low <= '0;
      high <= '0;
      carry <= '0;
    end else begin
      low <= low_next;
      high <= high_next;
      carry <= carry_next;
    end
  end

  // host_cut is shown as {high, low a cycle late}, which is its exact value
  // of the cycle before, so it needs no carry added.
  logic [HALF-1:0] host_cut_low;
  logic [HALF-1:0] host_cut_high;
  logic            host_cut_carry;
  logic [HALF-1:0] host_cut_shown;

  always_ff @(posedge clock) begin
    if (reset) begin
      host_cut_low <= '0;
      host_cut_high <= '0;
      host_cut_carry <= 1'b0;
      host_cut_shown <= '0;
    end else begin
      {host_cut_carry, host_cut_low} <= {1'b0, host_cut_low} + 17'(host_cut_pending);
      host_cut_high <= host_cut_high + HALF'(host_cut_carry);
      host_cut_shown <= host_cut_low;
    end
  end

  // A request at P2 must see the groups before it, which the counters hold
  // a cycle later, so its snapshot is written then. It is not shown before.
  logic capture;
  logic capture_pointer;

  always_ff @(posedge clock) begin
    if (reset) begin
      capture <= 1'b0;
      capture_pointer <= 1'b0;
    end else begin
      capture <= push;
      capture_pointer <= write_pointer;
    end
  end

  logic [SNAPSHOT_BITS-1:0] snapshot [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : entry
    logic                     entry_write;
    logic                     entry_clock;
    logic [SNAPSHOT_BITS-1:0] entry_data;

    assign entry_write = capture && capture_pointer == 1'(e);

    jpf_clock_gate u_gate (
      .clock       (clock),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      for (int c = 0; c < COUNTERS; c++) begin
        entry_data[2*HALF*c +: 2*HALF] <= {high_next[c], low[c]};
      end
    end

    assign snapshot[e] = entry_data;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // host_cut is not aligned with the stream, so the head shows its current value.
  assign status_valid = count > 2'(capture);
  assign status_data = {16'd0, host_cut_high, host_cut_shown, 8'(REVISION), 8'(NUM_PREDICATES), snapshot[read_pointer]};

  // Verdicts
  always_ff @(posedge clock) begin
    if (reset) begin
      verdicts[0] <= '0;
      verdicts[1] <= '0;
    end else if (status_request[STAGES-1]) begin
      verdicts[0] <= '0;
      verdicts[0].valid <= push;
      verdicts[0].status <= push;
      verdicts[1] <= '0;
    end else begin
      verdicts[0] <= record_verdicts[0];
      verdicts[1] <= record_verdicts[1];
    end
  end

endmodule
