// One unit's copy of a synchronized reset. It is asserted asynchronously with
// the reset input and released one edge after the synchronizer, so that the
// unit's reset net starts at a flop among its loads. In test mode it is
// bypassed like the synchronizer, so scan controls the reset directly.
module jpf_reset_copy (
  input  logic clock,
  input  logic reset_n,
  input  logic test_mode,
  input  logic reset_in,
  output logic reset
);

  logic released;

  // Kept, since flat synthesis would merge the copies of all units into one.
  (* keep *) always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      released <= 1'b0;
    end else begin
      released <= !reset_in;
    end
  end

  assign reset = test_mode ? !reset_n : !released;

endmodule
