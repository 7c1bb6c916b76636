// Host port: output registers, the host credit count and the aborted-record
// beat. The credit count is cleared by the host reset alone. After a core
// reset alone has cleared the egress FIFO while the fabric holds part of a
// record, one aborted-record beat goes out before anything else. The egress
// FIFO also learns whether the fabric holds part of a record, which a host
// reset then cuts.
module jpf_egress
  import jpf_pkg::*;
(
  input  logic         clock,
  input  logic         reset,

  input  logic         read_valid,
  input  logic [1:0]   read_kind,
  input  logic [255:0] read_data,
  input  logic [5:0]   read_count,
  input  logic [31:0]  read_end,
  input  logic [127:0] read_match,
  input  logic         core_cleared,
  output logic         read_enable,
  output logic         fabric_in_record,

  output logic         out_valid,
  output logic [1:0]   out_kind,
  output logic [255:0] out_data,
  output logic [5:0]   out_count,
  output logic [31:0]  out_end,
  output logic [127:0] out_match,
  input  logic         out_credit
);

  logic       credit_port;
  logic       credit_delayed;
  logic [7:0] credits;
  logic       send;
  logic       abort_pending;
  logic       inside_record;
  logic       last_byte_ends;

  // Credit input
  // These two flops have no reset. The second matches the release of the
  // reset synchronizer, so that a credit in the first cycle after
  // host_rst_n rises reaches the counter in its first cycle out of reset.
  always_ff @(posedge clock) begin
    credit_port <= out_credit;
    credit_delayed <= credit_port;
  end

  // Credit count
  assign send = credits != 8'd0 && (abort_pending || read_valid);
  assign read_enable = send && !abort_pending;

  always_ff @(posedge clock) begin
    if (reset) begin
      credits <= 8'd0;
    end else if (credit_delayed && !send) begin
      if (credits != 8'd255) begin
        credits <= credits + 8'd1;
      end
    end else if (!credit_delayed && send) begin
      credits <= credits - 8'd1;
    end
  end

  // Record tracking
  assign last_byte_ends = read_end[5'(read_count - 6'd1)];

  always_ff @(posedge clock) begin
    if (reset) begin
      inside_record <= 1'b0;
      abort_pending <= 1'b0;
    end else if (send && abort_pending) begin
      inside_record <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      if (read_enable && read_kind == OUT_RECORD) begin
        inside_record <= !last_byte_ends;
      end
      if (core_cleared && inside_record) begin
        abort_pending <= 1'b1;
      end
    end
  end

  // The record that the fabric holds part of, and that a core reset has not
  // already aborted. It lags inside_record by a cycle, because the fabric
  // takes no beat once host_rst_n is low, so a beat still in the output
  // registers when a host reset begins does not count as taken.
  always_ff @(posedge clock) begin
    if (reset) begin
      fabric_in_record <= 1'b0;
    end else begin
      fabric_in_record <= inside_record && !abort_pending;
    end
  end

  // Output registers
  always_ff @(posedge clock) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_kind <= OUT_RECORD;
      out_count <= 6'd0;
      out_end <= '0;
    end else begin
      out_valid <= send;
      if (send) begin
        out_kind <= abort_pending ? OUT_ABORT : read_kind;
        out_count <= abort_pending ? 6'd0 : read_count;
        out_end <= abort_pending ? 32'd0 : read_end;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (send) begin
      out_data <= abort_pending ? 256'd0 : read_data;
      out_match <= abort_pending ? 128'd0 : read_match;
    end
  end

endmodule
