// Felgueiras-JPF streaming JSON path filter, base revision.
// The front end turns storage beats into groups of up to four events, the
// lookup and automaton pipeline turns groups into verdicts, and the back end
// holds records until their verdicts and sends the passing ones to the host.
module jpf
  import jpf_pkg::*;
#(
  parameter int NUM_PREDICATES = 12
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         host_clk,
  input  logic         host_rst_n,

  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic [255:0] in_data,
  output logic         in_credit,

  output logic         out_valid,
  output logic [1:0]   out_kind,
  output logic [255:0] out_data,
  output logic [5:0]   out_count,
  output logic [31:0]  out_end,
  output logic [127:0] out_match,
  input  logic         out_credit,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  logic core_reset;
  logic host_reset;

  group_t   group;
  verdict_t record_verdicts [2];
  verdict_t verdicts [2];

  logic [10:0]  buffer_free;
  logic         status_valid;
  logic [255:0] status_data;
  logic         status_pop;
  logic         host_cut_increment;

  // Resets
  jpf_reset_sync u_core_reset (
    .clock     (core_clk),
    .reset_n   (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  jpf_reset_sync u_host_reset (
    .clock     (host_clk),
    .reset_n   (host_rst_n),
    .test_mode (test_mode),
    .reset     (host_reset)
  );

  // Core reset copies
  // Each unit takes its reset from a copy of its own, placed among the unit's
  // flops, so that its reset tree has a whole cycle.
  logic ingress_reset;
  logic classify_reset;
  logic events_reset;
  logic keyhash_reset;
  logic config_reset;
  logic dict_reset;
  logic automata_reset;
  logic predicates_reset;
  logic status_reset;
  logic recbuf_reset;
  logic pack_reset;
  logic egress_fifo_reset;

  jpf_reset_copy u_ingress_reset (
    .clock     (core_clk),
    .reset_n   (core_rst_n),
    .test_mode (test_mode),
    .reset_in  (core_reset),
    .reset     (ingress_reset)
  );

  jpf_reset_copy u_classify_reset (
    .clock     (core_clk),
    .reset_n   (core_rst_n),
    .test_mode (test_mode),
    .reset_in  (core_reset),
    .reset     (classify_reset)
  );

  jpf_reset_copy u_events_reset (
    .clock     (core_clk),
    .reset_n   (core_rst_n),
    .test_mode (test_mode),
    .reset_in  (core_reset),
    .reset     (events_reset)
  );

  jpf_reset_copy u_keyhash_reset (
    .clock     (core_clk),
    .reset_n   (core_rst_n),
    .test_mode (test_mode),
    .reset_in  (core_reset),
    .reset     (keyhash_reset)
  );

  jpf_reset_copy u_config_reset (
    .clock     (core_clk),
    .reset_n   (core_rst_n),
    .test_mode (test_mode),
    .reset_in  (core_reset),
    .reset     (config_reset)
  );

  jpf_reset_copy u_dict_reset (
    .clock     (core_clk),
    .reset_n   (core_rst_n),
    .test_mode (test_mode),
    .reset_in  (core_reset),
    .reset     (dict_reset)
  );

  jpf_reset_copy u_automata_reset (
    .clock     (core_clk),
    .reset_n   (core_rst_n),
    .test_mode (test_mode),
    .reset_in  (core_reset),
    .reset     (automata_reset)
  );

  jpf_reset_copy u_predicates_reset (
    .clock     (core_clk),
    .reset_n   (core_rst_n),
    .test_mode (test_mode),
    .reset_in  (core_reset),
    .reset     (predicates_reset)
  );

  jpf_reset_copy u_status_reset (
    .clock     (core_clk),
    .reset_n   (core_rst_n),
    .test_mode (test_mode),
    .reset_in  (core_reset),
    .reset     (status_reset)
  );

  jpf_reset_copy u_recbuf_reset (
    .clock     (core_clk),
    .reset_n   (core_rst_n),
    .test_mode (test_mode),
    .reset_in  (core_reset),
    .reset     (recbuf_reset)
  );

  jpf_reset_copy u_pack_reset (
    .clock     (core_clk),
    .reset_n   (core_rst_n),
    .test_mode (test_mode),
    .reset_in  (core_reset),
    .reset     (pack_reset)
  );

  jpf_reset_copy u_egress_fifo_reset (
    .clock     (core_clk),
    .reset_n   (core_rst_n),
    .test_mode (test_mode),
    .reset_in  (core_reset),
    .reset     (egress_fifo_reset)
  );

  // Ingress and classification
  logic         beat_valid;
  logic [1:0]   beat_kind;
  logic [255:0] beat_data;
  logic         advance;
  logic         c1_valid;
  logic         c2_valid;
  logic [1:0]   c2_kind;
  logic [255:0] c2_data;
  logic         c2_newline_mode;
  logic [31:0]  in_string;
  logic [2:0]   event_stage_valid;
  logic         descriptors_low;

  jpf_ingress u_ingress (
    .clock       (core_clk),
    .reset       (ingress_reset),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_kind     (in_kind),
    .in_data     (in_data),
    .in_credit   (in_credit),
    .buffer_free (buffer_free),
    .stage_valid ({event_stage_valid, c2_valid, c1_valid}),
    .beat_ready  (advance),
    .beat_valid  (beat_valid),
    .beat_kind   (beat_kind),
    .beat_data   (beat_data)
  );

  jpf_classify u_classify (
    .clock           (core_clk),
    .reset           (classify_reset),
    .advance         (advance),
    .beat_valid      (beat_valid),
    .beat_kind       (beat_kind),
    .beat_data       (beat_data),
    .c1_valid        (c1_valid),
    .c2_valid        (c2_valid),
    .c2_kind         (c2_kind),
    .c2_data         (c2_data),
    .c2_newline_mode (c2_newline_mode),
    .in_string       (in_string)
  );

  // Events, key hashes and values
  logic                               c3_valid;
  logic [1:0]                         c3_kind;
  logic [255:0]                       c3_data;
  logic [31:0]                        span_mask;
  logic [SLOTS-1:0]                   select_valid;
  logic [SLOTS-1:0][31:0]             event_select;
  logic                               select_first;
  logic                               trail_has_end;
  logic [31:0]                        trail_end_select;
  logic [4:0]                         cont_start;
  logic                               e1_chunk;
  logic                               e1_last;
  logic                               e1_count_zero;
  logic                               e1_cont;
  logic [4:0]                         e1_cont_start;
  logic [255:0]                       e1_data;
  logic [SLOTS:0]                     gap_has_start;
  logic [SLOTS:0][4:0]                gap_start;
  logic [SLOTS-1:0][4:0]              hash_start;
  logic [SLOTS:0]                     gap_has_end;
  logic [SLOTS:0][4:0]                gap_end;
  logic [SLOTS:0]                     gap_has_last;
  logic [SLOTS:0]                     gap_nonempty;
  logic [SLOTS-1:0][31:0]             key_hash;
  logic [SLOTS-1:0][VALUE_BYTES*8-1:0] value_bytes;
  logic [SLOTS-1:0][3:0]              value_length;
  logic [SLOTS-1:0]                   value_overflow;

  jpf_events u_events (
    .clock            (core_clk),
    .reset            (events_reset),
    .c2_valid         (c2_valid),
    .c2_kind          (c2_kind),
    .c2_data          (c2_data),
    .c2_newline_mode  (c2_newline_mode),
    .in_string        (in_string),
    .advance          (advance),
    .c3_valid         (c3_valid),
    .c3_kind          (c3_kind),
    .c3_data          (c3_data),
    .span_mask        (span_mask),
    .select_valid     (select_valid),
    .event_select     (event_select),
    .select_first     (select_first),
    .trail_has_end    (trail_has_end),
    .trail_end_select (trail_end_select),
    .cont_start       (cont_start),
    .e1_chunk         (e1_chunk),
    .e1_last          (e1_last),
    .e1_count_zero    (e1_count_zero),
    .e1_cont          (e1_cont),
    .e1_cont_start    (e1_cont_start),
    .e1_data          (e1_data),
    .gap_has_start    (gap_has_start),
    .gap_start        (gap_start),
    .hash_start       (hash_start),
    .gap_has_end      (gap_has_end),
    .gap_end          (gap_end),
    .gap_has_last     (gap_has_last),
    .gap_nonempty     (gap_nonempty),
    .key_hash         (key_hash),
    .value_bytes      (value_bytes),
    .value_length     (value_length),
    .value_overflow   (value_overflow),
    .hold             (descriptors_low),
    .stage_valid      (event_stage_valid),
    .group            (group)
  );

  jpf_keyhash u_keyhash (
    .clock            (core_clk),
    .reset            (keyhash_reset),
    .scan_en          (scan_en),
    .c3_valid         (c3_valid),
    .c3_kind          (c3_kind),
    .c3_data          (c3_data),
    .span_mask        (span_mask),
    .select_valid     (select_valid),
    .event_select     (event_select),
    .select_first     (select_first),
    .trail_has_end    (trail_has_end),
    .trail_end_select (trail_end_select),
    .cont_start       (cont_start),
    .e1_chunk         (e1_chunk),
    .e1_last          (e1_last),
    .e1_count_zero    (e1_count_zero),
    .e1_cont          (e1_cont),
    .e1_cont_start    (e1_cont_start),
    .hash_start       (hash_start),
    .gap_has_end      (gap_has_end),
    .gap_end          (gap_end),
    .gap_has_last     (gap_has_last),
    .key_hash         (key_hash)
  );

  jpf_values u_values (
    .clock          (core_clk),
    .e1_chunk       (e1_chunk),
    .e1_last        (e1_last),
    .e1_count_zero  (e1_count_zero),
    .e1_cont        (e1_cont),
    .e1_data        (e1_data),
    .gap_has_start  (gap_has_start),
    .gap_start      (gap_start),
    .gap_has_end    (gap_has_end),
    .gap_end        (gap_end),
    .gap_has_last   (gap_has_last),
    .gap_nonempty   (gap_nonempty),
    .value_bytes    (value_bytes),
    .value_length   (value_length),
    .value_overflow (value_overflow)
  );

  // Configuration
  logic                      dict_write;
  logic [7:0]                dict_address;
  logic [63:0]               dict_data;
  logic [NUM_PREDICATES-1:0] constant_write;
  logic [99:0]               constant_data;
  logic [NUM_PREDICATES-1:0] operator_write;
  logic [2:0]                operator_data;
  logic                      trans_write;
  logic [5:0]                trans_address;
  logic [255:0]              trans_data;
  logic [63:0]               accept;
  logic [NUM_PREDICATES-1:0] selection_write;
  logic [13:0]               selection_data;

  jpf_config #(.NUM_PREDICATES(NUM_PREDICATES)) u_config (
    .clock           (core_clk),
    .reset           (config_reset),
    .scan_en         (scan_en),
    .group           (group),
    .dict_write      (dict_write),
    .dict_address    (dict_address),
    .dict_data       (dict_data),
    .constant_write  (constant_write),
    .constant_data   (constant_data),
    .operator_write  (operator_write),
    .operator_data   (operator_data),
    .trans_write     (trans_write),
    .trans_address   (trans_address),
    .trans_data      (trans_data),
    .accept          (accept),
    .selection_write (selection_write),
    .selection_data  (selection_data)
  );

  // Dictionary, transition tables and automata
  logic [SLOTS-1:0]                 lookup_valid;
  logic [SLOTS-1:0][CLASS_BITS-1:0] key_class;
  logic [SLOTS-1:0][191:0]          rows;
  logic [SLOTS-1:0]                 slot_value;
  logic [SLOTS-1:0]                 slot_key;
  logic [SLOTS-1:0]                 slot_record_start;
  logic [SLOTS-1:0]                 slot_record_end;
  end_kind_t [SLOTS-1:0]            slot_end_kind;
  state_vector_t [SLOTS-1:0]        slot_state;

  jpf_dict u_dict (
    .clock        (core_clk),
    .reset        (dict_reset),
    .group        (group),
    .dict_write   (dict_write),
    .dict_address (dict_address),
    .dict_data    (dict_data),
    .lookup_valid (lookup_valid),
    .key_class    (key_class)
  );

  jpf_trans u_trans (
    .clock         (core_clk),
    .lookup_valid  (lookup_valid),
    .key_class     (key_class),
    .trans_write   (trans_write),
    .trans_address (trans_address),
    .trans_data    (trans_data),
    .rows          (rows)
  );

  jpf_automata u_automata (
    .clock             (core_clk),
    .reset             (automata_reset),
    .scan_en           (scan_en),
    .group             (group),
    .rows              (rows),
    .slot_value        (slot_value),
    .slot_key          (slot_key),
    .slot_record_start (slot_record_start),
    .slot_record_end   (slot_record_end),
    .slot_end_kind     (slot_end_kind),
    .slot_state        (slot_state)
  );

  // Predicates, verdicts and status
  jpf_predicates #(.NUM_PREDICATES(NUM_PREDICATES)) u_predicates (
    .clock             (core_clk),
    .reset             (predicates_reset),
    .scan_en           (scan_en),
    .group             (group),
    .constant_write    (constant_write),
    .constant_data     (constant_data),
    .operator_write    (operator_write),
    .operator_data     (operator_data),
    .selection_write   (selection_write),
    .selection_data    (selection_data),
    .accept            (accept),
    .slot_value        (slot_value),
    .slot_key          (slot_key),
    .slot_record_start (slot_record_start),
    .slot_record_end   (slot_record_end),
    .slot_end_kind     (slot_end_kind),
    .slot_state        (slot_state),
    .record_verdicts   (record_verdicts)
  );

  jpf_status #(.NUM_PREDICATES(NUM_PREDICATES)) u_status (
    .clock              (core_clk),
    .reset              (status_reset),
    .scan_en            (scan_en),
    .group              (group),
    .record_verdicts    (record_verdicts),
    .host_cut_increment (host_cut_increment),
    .status_pop         (status_pop),
    .verdicts           (verdicts),
    .status_valid       (status_valid),
    .status_data        (status_data)
  );

  // Record buffer and packer
  logic         descriptor_waiting;
  logic [1:0]   head_ready;
  logic [15:0]  head_start [2];
  logic [15:0]  head_end [2];
  logic [7:0]   head_match [2];
  logic         status_first;
  logic         status_second;
  logic         record_open;
  logic [10:0]  committed;
  logic [1:0]   consume;
  logic         status_issue;
  logic         pack_active;
  logic [10:0]  pack_chunk;
  logic         pack_rewind;
  logic [8:0]   appended_total;
  logic [8:0]   taken_total;
  logic         pack_holding;
  logic         hold_tight;
  logic         read_valid;
  logic [7:0]   read_row;
  logic         read_half;
  logic [511:0] read_data;

  jpf_recbuf u_recbuf (
    .clock              (core_clk),
    .reset              (recbuf_reset),
    .scan_en            (scan_en),
    .group              (group),
    .verdicts           (verdicts),
    .buffer_free        (buffer_free),
    .descriptor_waiting (descriptor_waiting),
    .descriptors_low    (descriptors_low),
    .head_ready         (head_ready),
    .head_start         (head_start),
    .head_end           (head_end),
    .head_match         (head_match),
    .status_first       (status_first),
    .status_second      (status_second),
    .record_open        (record_open),
    .committed          (committed),
    .consume            (consume),
    .status_issue       (status_issue),
    .status_confirm     (status_pop),
    .pack_active        (pack_active),
    .pack_chunk         (pack_chunk),
    .rewind             (pack_rewind),
    .appended_total     (appended_total),
    .taken_total        (taken_total),
    .pack_holding       (pack_holding),
    .hold_tight         (hold_tight),
    .read_valid         (read_valid),
    .read_row           (read_row),
    .read_half          (read_half),
    .read_data          (read_data)
  );

  logic         write_enable;
  logic [1:0]   write_kind;
  logic [255:0] write_data;
  logic [5:0]   write_count;
  logic [31:0]  write_end;
  logic [127:0] write_match;
  logic [4:0]   write_starts;
  logic [4:0]   taken_starts;
  logic         taken_status;
  logic         write_ready;
  logic [3:0]   write_free;
  logic         host_clearing;

  jpf_pack u_pack (
    .clock              (core_clk),
    .reset              (pack_reset),
    .scan_en            (scan_en),
    .descriptor_waiting (descriptor_waiting),
    .head_ready         (head_ready),
    .head_start         (head_start),
    .head_end           (head_end),
    .head_match         (head_match),
    .status_first       (status_first),
    .status_second      (status_second),
    .record_open        (record_open),
    .committed          (committed),
    .consume            (consume),
    .status_issue       (status_issue),
    .active             (pack_active),
    .active_chunk       (pack_chunk),
    .rewind             (pack_rewind),
    .appended_total     (appended_total),
    .taken_total        (taken_total),
    .holding            (pack_holding),
    .hold_tight         (hold_tight),
    .read_valid         (read_valid),
    .read_row           (read_row),
    .read_half          (read_half),
    .read_data          (read_data),
    .status_valid       (status_valid),
    .status_data        (status_data),
    .status_pop         (status_pop),
    .write_enable       (write_enable),
    .write_kind         (write_kind),
    .write_data         (write_data),
    .write_count        (write_count),
    .write_end          (write_end),
    .write_match        (write_match),
    .write_starts       (write_starts),
    .write_ready        (write_ready),
    .write_free         (write_free),
    .host_clearing      (host_clearing),
    .taken_starts       (taken_starts),
    .taken_status       (taken_status)
  );

  // Crossing to the host clock
  logic         fifo_read;
  logic         fifo_valid;
  logic [1:0]   fifo_kind;
  logic [255:0] fifo_data;
  logic [5:0]   fifo_count;
  logic [31:0]  fifo_end;
  logic [127:0] fifo_match;
  logic         core_cleared;
  logic         fabric_in_record;

  jpf_egress_fifo u_egress_fifo (
    .clock              (core_clk),
    .reset              (egress_fifo_reset),
    .host_clock         (host_clk),
    .host_reset         (host_reset),
    .scan_en            (scan_en),
    .write_enable       (write_enable),
    .write_kind         (write_kind),
    .write_data         (write_data),
    .write_count        (write_count),
    .write_end          (write_end),
    .write_match        (write_match),
    .write_starts       (write_starts),
    .write_ready        (write_ready),
    .write_free         (write_free),
    .host_clearing      (host_clearing),
    .host_cut_increment (host_cut_increment),
    .taken_starts       (taken_starts),
    .taken_status       (taken_status),
    .read_enable        (fifo_read),
    .read_valid         (fifo_valid),
    .read_kind          (fifo_kind),
    .read_data          (fifo_data),
    .read_count         (fifo_count),
    .read_end           (fifo_end),
    .read_match         (fifo_match),
    .core_cleared       (core_cleared),
    .fabric_in_record   (fabric_in_record)
  );

  jpf_egress u_egress (
    .clock            (host_clk),
    .reset            (host_reset),
    .read_valid       (fifo_valid),
    .read_kind        (fifo_kind),
    .read_data        (fifo_data),
    .read_count       (fifo_count),
    .read_end         (fifo_end),
    .read_match       (fifo_match),
    .core_cleared     (core_cleared),
    .read_enable      (fifo_read),
    .fabric_in_record (fabric_in_record),
    .out_valid        (out_valid),
    .out_kind         (out_kind),
    .out_data         (out_data),
    .out_count        (out_count),
    .out_end          (out_end),
    .out_match        (out_match),
    .out_credit       (out_credit)
  );

  // Scan chains are stitched by location after placement, so the RTL ties the outputs low.
  assign scan_out = '0;

endmodule
