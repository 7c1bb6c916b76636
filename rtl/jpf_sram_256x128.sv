// Wrapper of the kit macro fakeram_256x128, with a write stage beside it.
// A write is captured into the stage registers in one cycle and enters the
// macro in a later one, when write is raised, so that the macro's write data
// comes straight from flops placed by it. A read goes to the macro in the
// cycle that it is asked for, and write must be low then.
module jpf_sram_256x128 (
  input  logic           clock,
  input  logic           scan_en,

  input  logic           capture,
  input  logic [7:0]     capture_address,
  input  logic [127:0]   capture_data,
  input  logic           write,

  input  logic           read,
  input  logic [7:0]     read_address,
  output logic [127:0]   read_data
);

  // Write stage
  logic         stage_clock;
  logic [7:0]   stage_address;
  logic [127:0] stage_data;

  jpf_clock_gate u_stage_gate (
    .clock       (clock),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clock (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_address <= capture_address;
    stage_data <= capture_data;
  end

  // Macro
  fakeram_256x128 u_macro (
    .clk     (clock),
    .ce_in   (read || write),
    .we_in   (write),
    .addr_in (read ? read_address : stage_address),
    .wd_in   (stage_data),
    .rd_out  (read_data)
  );

endmodule
