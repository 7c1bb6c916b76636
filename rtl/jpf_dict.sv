// Key dictionaries, stage D. Each event slot has its own copy of the table,
// read at bits [7:0] of the key hash. In the next cycle the two ways are
// compared with bits [31:8] and the class goes straight on to the
// transition table address, which the timing budget allows for one compare.
module jpf_dict
  import jpf_pkg::*;
(
  input  logic                                clock,
  input  logic                                reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  group_t                              group,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                                dict_write,
  input  logic [7:0]                          dict_address,
  input  logic [63:0]                         dict_data,

  output logic [SLOTS-1:0]                    lookup_valid,
  output logic [SLOTS-1:0][CLASS_BITS-1:0]    key_class
);

  localparam int TAG_BITS = 24;
  localparam int WAY_BITS = 1 + TAG_BITS + CLASS_BITS;

  logic [SLOTS-1:0] lookup;

  for (genvar k = 0; k < SLOTS; k++) begin : copy
    logic                  enable;
    logic [7:0]            address;
    // Bits [63:62] of an entry are not used.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0]           entry;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [TAG_BITS-1:0]   tag;
    logic [WAY_BITS-1:0]   way0;
    logic [WAY_BITS-1:0]   way1;
    logic                  hit0;
    logic                  hit1;

    // Read or write
    assign lookup[k] = group.valid && group.slots[k].valid && group.slots[k].key;
    assign enable = lookup[k] || dict_write;
    // A configuration beat carries no events, so the lookup alone steers the
    // address, and the configuration decode stays off the path to the macro.
    assign address = lookup[k] ? group.slots[k].key_hash[7:0] : dict_address;

    jpf_sram_256x64 u_sram (
      .clock      (clock),
      .enable     (enable),
      .write      (dict_write),
      .address    (address),
      .write_data (dict_data),
      .read_data  (entry)
    );

    always_ff @(posedge clock) begin
      tag <= group.slots[k].key_hash[31:8];
    end

    // Tag compare, way 0 first
    assign way0 = entry[WAY_BITS-1:0];
    assign way1 = entry[2*WAY_BITS-1:WAY_BITS];
    assign hit0 = way0[WAY_BITS-1] && way0[WAY_BITS-2:CLASS_BITS] == tag;
    assign hit1 = way1[WAY_BITS-1] && way1[WAY_BITS-2:CLASS_BITS] == tag;

    always_comb begin
      if (hit0) begin
        key_class[k] = way0[CLASS_BITS-1:0];
      end else if (hit1) begin
        key_class[k] = way1[CLASS_BITS-1:0];
      end else begin
        key_class[k] = '0;
      end
    end
  end

  // Checks
  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!(dict_write && |lookup));
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      lookup_valid <= '0;
    end else begin
      lookup_valid <= lookup;
    end
  end

endmodule
