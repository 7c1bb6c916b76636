// Configuration write decoder. Each write leaves for the pipeline stage that
// reads its table or register, so that every group sees exactly the writes
// before it in the stream: dictionary entries, constants and operators at D,
// transition rows at T, ACCEPT at A, and predicate selections and masks at P1.
module jpf_config
  import jpf_pkg::*;
#(
  parameter int NUM_PREDICATES = 16
) (
  input  logic                      clock,
  input  logic                      reset,
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  group_t                    group,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                      dict_write,
  output logic [7:0]                dict_address,
  output logic [63:0]               dict_data,
  output logic [NUM_PREDICATES-1:0] constant_write,
  output logic [99:0]               constant_data,
  output logic [NUM_PREDICATES-1:0] operator_write,
  output logic [2:0]                operator_data,

  output logic                      trans_write,
  output logic [5:0]                trans_address,
  output logic [255:0]              trans_data,

  output logic [63:0]               accept,

  output logic [NUM_PREDICATES-1:0] selection_write,
  output logic [13:0]               selection_data
);

  localparam int LATE_STAGES = 3;

  logic        write;
  logic [15:0] address;
  logic [3:0]  constant_length;
  logic [4:0]  predicate;
  logic        accept_address;
  logic        dict_address_hit;
  logic        trans_address_hit;
  logic        predicate_address_hit;

  // Address decode
  assign write = group.valid && group.beat_kind == IN_CONFIG;
  assign address = group.config_address;
  assign predicate = address[5:1];

  assign accept_address = address == ADDRESS_ACCEPT;
  assign dict_address_hit = address[15:8] == ADDRESS_DICT[15:8];
  assign trans_address_hit = address[15:7] == ADDRESS_TRANS[15:7];
  assign predicate_address_hit = address[15:6] == ADDRESS_PREDICATE[15:6] && 32'(predicate) < NUM_PREDICATES;

  // Stage D writes
  assign dict_write = write && dict_address_hit;
  assign dict_address = address[7:0];
  assign dict_data = group.config_data[63:0];

  // Bytes past the constant's length are cleared here, so the comparators can
  // compare all twelve bytes.
  assign constant_length = group.config_data[99:96];

  always_comb begin
    constant_data = group.config_data[99:0];
    for (int i = 0; i < VALUE_BYTES; i++) begin
      if (i >= 32'(constant_length)) begin
        constant_data[8*i +: 8] = 8'd0;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PREDICATES; p++) begin
      constant_write[p] = write && predicate_address_hit && predicate == 5'(p) && !address[0];
      operator_write[p] = write && predicate_address_hit && predicate == 5'(p) && address[0];
    end
  end

  assign operator_data = group.config_data[8:6];

  // Transition row halves
  logic         trans_low_write;
  logic         trans_high_write;
  logic         trans_low_clock;
  logic         trans_high_clock;
  logic [127:0] trans_low;
  logic [63:0]  trans_high;

  logic         trans_low_enable;

  assign trans_low_write = write && trans_address_hit && !address[0];
  assign trans_high_write = write && trans_address_hit && address[0];
  assign trans_low_enable = reset || trans_low_write;

  jpf_clock_gate u_trans_low_gate (
    .clock       (clock),
    .enable      (trans_low_enable),
    .test_enable (scan_en),
    .gated_clock (trans_low_clock)
  );

  always_ff @(posedge trans_low_clock) begin
    if (reset) begin
      trans_low <= '0;
    end else begin
      trans_low <= group.config_data;
    end
  end

  jpf_clock_gate u_trans_high_gate (
    .clock       (clock),
    .enable      (trans_high_write),
    .test_enable (scan_en),
    .gated_clock (trans_high_clock)
  );

  // Only bits [191:128] of a row are used, so the rest of the high half is
  // written as zero.
  always_ff @(posedge trans_high_clock) begin
    trans_high <= group.config_data[63:0];
    trans_address <= address[6:1];
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      trans_write <= 1'b0;
    end else begin
      trans_write <= trans_high_write;
    end
  end

  assign trans_data = {64'd0, trans_high, trans_low};

  // Delay to stages A and P1
  logic [LATE_STAGES-1:0] late_accept;
  logic [LATE_STAGES-1:0] late_selection;
  logic [4:0]             late_predicate [LATE_STAGES];
  logic [63:0]            late_data [LATE_STAGES];

  always_ff @(posedge clock) begin
    if (reset) begin
      late_accept <= '0;
      late_selection <= '0;
    end else begin
      late_accept <= {late_accept[LATE_STAGES-2:0], write && accept_address};
      late_selection <= {late_selection[LATE_STAGES-2:0], write && predicate_address_hit && address[0]};
    end
  end

  always_ff @(posedge clock) begin
    late_predicate[0] <= predicate;
    late_data[0] <= group.config_data[63:0];
    for (int i = 1; i < LATE_STAGES; i++) begin
      late_predicate[i] <= late_predicate[i-1];
      late_data[i] <= late_data[i-1];
    end
  end

  // ACCEPT, written at stage A
  logic accept_enable;
  logic accept_clock;

  assign accept_enable = reset || late_accept[LATE_STAGES-1];

  jpf_clock_gate u_accept_gate (
    .clock       (clock),
    .enable      (accept_enable),
    .test_enable (scan_en),
    .gated_clock (accept_clock)
  );

  always_ff @(posedge accept_clock) begin
    if (reset) begin
      accept <= '0;
    end else begin
      accept <= late_data[LATE_STAGES-1];
    end
  end

  // Predicate selection and mask, written at stage P1
  logic       selection_pending;
  logic [4:0] selection_predicate;

  always_ff @(posedge clock) begin
    if (reset) begin
      selection_pending <= 1'b0;
    end else begin
      selection_pending <= late_selection[LATE_STAGES-1];
    end
  end

  always_ff @(posedge clock) begin
    selection_predicate <= late_predicate[LATE_STAGES-1];
    selection_data <= {late_data[LATE_STAGES-1][16:9], late_data[LATE_STAGES-1][5:0]};
  end

  always_comb begin
    for (int p = 0; p < NUM_PREDICATES; p++) begin
      selection_write[p] = selection_pending && selection_predicate == 5'(p);
    end
  end

endmodule
