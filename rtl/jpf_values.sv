// Value capture, beside the event stages.
//
// In E2 each slot takes up to 12 bytes of its gap's span from the chunk, with
// the span's length. A span that crosses chunks carries its first 12 bytes
// and two lengths, one up to the chunk's end and one up to its last byte so
// far, and the first event of the next chunk appends to them.
module jpf_values
  import jpf_pkg::*;
(
  input  logic                                 clock,

  input  logic                                 e1_chunk,
  input  logic                                 e1_last,
  input  logic                                 e1_count_zero,
  input  logic                                 e1_cont,
  input  logic [255:0]                         e1_data,
  input  logic [SLOTS:0]                       gap_has_start,
  input  logic [SLOTS:0][4:0]                  gap_start,
  input  logic [SLOTS:0]                       gap_has_end,
  input  logic [SLOTS:0][4:0]                  gap_end,
  input  logic [SLOTS:0]                       gap_has_last,
  input  logic [SLOTS:0]                       gap_nonempty,

  output logic [SLOTS-1:0][VALUE_BYTES*8-1:0]  value_bytes,
  output logic [SLOTS-1:0][3:0]                value_length,
  output logic [SLOTS-1:0]                     value_overflow
);

  // Lengths saturate at 13, one past the bytes that are kept
  localparam logic [3:0] LONG = 4'd13;

  function automatic logic [3:0] saturate(input logic [5:0] length);
    return length > 6'(LONG) ? LONG : length[3:0];
  endfunction

  // Carried span
  logic [VALUE_BYTES*8-1:0] carried_bytes;
  logic [3:0]               length_to_end;
  logic [3:0]               length_to_last;

  // The 12 bytes from a lane on, zero past the chunk. Shifting by the high
  // lane bits first needs the fewest multiplexers and the smallest load on
  // each lane bit.
  function automatic logic [VALUE_BYTES*8-1:0] bytes_from(input logic [255:0] data, input logic [4:0] lane);
    logic [255:0] shifted;
    shifted = data;
    for (int b = 4; b >= 0; b--) begin
      if (lane[b]) begin
        shifted = shifted >> (8 << b);
      end
    end
    return shifted[VALUE_BYTES*8-1:0];
  endfunction

  // Spans that begin in this chunk. A slot's window is taken from the chunk
  // with the lanes past its span's last lane already cleared, so the keep
  // decision follows gap_end alone and the window waits only for gap_start.
  logic [SLOTS-1:0][255:0]             span_data;
  logic [SLOTS-1:0][VALUE_BYTES*8-1:0] window;
  logic [VALUE_BYTES*8-1:0]            trail_window;
  logic [5:0]                          trail_span_length;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int l = 0; l < 32; l++) begin
        span_data[i][8*l +: 8] = gap_nonempty[i] && 5'(l) <= gap_end[i] ? e1_data[8*l +: 8] : 8'd0;
      end
      window[i] = bytes_from(span_data[i], gap_start[i]);
    end
    trail_window = bytes_from(e1_data, gap_start[SLOTS]);
    trail_span_length = gap_nonempty[SLOTS] ? {1'b0, gap_end[SLOTS]} - {1'b0, gap_start[SLOTS]} + 6'd1 : '0;
  end

  // Spans that continue from the previous chunk
  logic [VALUE_BYTES*8-1:0] appended;
  logic [5:0]               cont_length;
  logic [5:0]               trail_length;

  assign appended = carried_bytes | (e1_data[VALUE_BYTES*8-1:0] << {length_to_end, 3'd0});
  assign cont_length = !gap_has_last[0] ? {2'd0, length_to_last}
                     : gap_has_end[0] ? {2'd0, length_to_end} + {1'b0, gap_end[0]} + 6'd1
                     : {2'd0, length_to_end};
  assign trail_length = !gap_has_last[SLOTS] ? {2'd0, length_to_last}
                      : gap_has_end[SLOTS] ? {2'd0, length_to_end} + {1'b0, gap_end[SLOTS]} + 6'd1
                      : {2'd0, length_to_end};

  always_ff @(posedge clock) begin
    if (e1_chunk && e1_last) begin
      if (e1_count_zero && e1_cont) begin
        carried_bytes <= appended;
        length_to_end <= LONG;
        length_to_last <= saturate(trail_length);
      end else begin
        carried_bytes <= gap_has_start[SLOTS] ? trail_window : '0;
        length_to_end <= gap_has_start[SLOTS] ? saturate(6'd32 - {1'b0, gap_start[SLOTS]}) : '0;
        length_to_last <= saturate(trail_span_length);
      end
    end
  end

  // Slot values, zero past their length. A span inside the chunk never ends
  // before it begins (the events' non-empty test), so its masked window holds
  // exactly its first 12 bytes. A continued span is picked per byte at the end.
  always_ff @(posedge clock) begin
    for (int i = 0; i < SLOTS; i++) begin
      logic [4:0]               difference;
      logic                     long_value;
      logic [3:0]               length;
      logic [VALUE_BYTES*8-1:0] captured;
      difference = gap_end[i] - gap_start[i];
      long_value = gap_nonempty[i] && difference >= 5'(VALUE_BYTES);
      length = gap_nonempty[i] ? difference[3:0] + 4'd1 : 4'd0;
      captured = window[i];
      if (i == 0 && e1_cont) begin
        for (int j = 0; j < VALUE_BYTES; j++) begin
          captured[8*j +: 8] = cont_length > 6'(j) ? appended[8*j +: 8] : 8'd0;
        end
        long_value = cont_length > 6'(VALUE_BYTES);
        length = cont_length[3:0];
      end
      value_bytes[i] <= captured;
      value_length[i] <= long_value ? 4'(VALUE_BYTES) : length;
      value_overflow[i] <= long_value;
    end
  end

  // Checks
  always_ff @(posedge clock) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (e1_chunk && gap_nonempty[i] && !(i == 0 && e1_cont)) begin
        assert (gap_end[i] >= gap_start[i]);
      end
    end
  end

endmodule
