# Felgueiras-JPF sign-off configuration of the final revision: the patched
# copy that eco/final.mk builds, frozen against the base's routed database.
include = "signoff/jpf.limits.toml"
name = "jpf-final"
design = "build/final/design.json"
patience = 4

[files]
synth = "build/final/results/asap7/jpf/final/1_2_yosys.v"
odb = "build/final/results/asap7/jpf/final/6_final.odb"
gds = "build/final/results/asap7/jpf/final/6_final.gds"

# The final keeps the base's pins, pin order and outline.
[frozen]
start = "build/base/results/asap7/jpf/base/6_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the final revision is built in the base's outline with the base's pin order, so that chip integration takes either revision in the same place"

# Macros with the project's own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/jpf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jpf_shift.sdc"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.stages", "u_*_reset.released"]
reason = "core_rst_n clears both flops of the core reset synchronizer and the units' reset copies asynchronously, and is released through them in core_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["host_rst_n"]
to = ["u_host_reset.stages"]
reason = "host_rst_n clears both flops of the host reset synchronizer asynchronously and is released through them in host_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress_fifo_reset.released"]
to = ["u_egress_fifo.u_to_host.first[5]"]
reason = "the core reset is carried into host_clk through a jpf_sync, so that the read end of the egress FIFO stops while the write end is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_reset.stages[1]"]
to = ["u_egress_fifo.u_to_core.first[6]"]
reason = "the host reset is carried into core_clk through a jpf_sync, so that the write end of the egress FIFO stops while the read end is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress_fifo.read_cut"]
to = ["u_egress_fifo.u_to_core.first[7]"]
reason = "the read end's cut flag, set at the first host_clk edge of a host reset when the fabric holds part of a record and held until the write end has counted it and runs again"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress_fifo.taken_gray"]
to = ["u_egress_fifo.u_to_core.first[8]", "u_egress_fifo.u_to_core.first[9]", "u_egress_fifo.u_to_core.first[10]", "u_egress_fifo.u_to_core.first[11]"]
reason = "Gray-coded pointer of the beats that the fabric has taken, the read pointer one host_clk cycle late and held during a host reset, so that the write end knows where a host reset resumes"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress_fifo.write_gray", "u_egress_fifo.write_pointer[3]"]
to = ["u_egress_fifo.u_to_host.first[0]", "u_egress_fifo.u_to_host.first[1]", "u_egress_fifo.u_to_host.first[2]", "u_egress_fifo.u_to_host.first[3]"]
reason = "Gray-coded write pointer of the egress FIFO. Its top bit equals the binary pointer's, so synthesis keeps write_pointer[3] for both."

[[crossing]]
scheme = "synchroniser"
from = ["u_egress_fifo.read_gray", "u_egress_fifo.read_pointer[3]"]
to = ["u_egress_fifo.u_to_core.first[0]", "u_egress_fifo.u_to_core.first[1]", "u_egress_fifo.u_to_core.first[2]", "u_egress_fifo.u_to_core.first[3]"]
reason = "Gray-coded read pointer of the egress FIFO. Its top bit equals the binary pointer's, so synthesis keeps read_pointer[3] for both."

[[crossing]]
scheme = "synchroniser"
from = ["u_egress_fifo.write_stopped", "u_egress_fifo.read_stopped", "u_egress_fifo.read_cleared_flag"]
to = ["u_egress_fifo.u_to_host.first[4]", "u_egress_fifo.u_to_core.first[5]", "u_egress_fifo.u_to_core.first[4]"]
reason = "stop and cleared flags of the egress FIFO's reset handshake, each a level that holds until the other end has answered it"

[[crossing]]
scheme = "qualified"
from = ["u_egress_fifo.entry[*].beat"]
to = ["u_egress.out_kind", "u_egress.out_data", "u_egress.out_count", "u_egress.out_end", "u_egress.out_match", "u_egress.inside_record"]
reason = "egress FIFO entries, written in core_clk and read in host_clk by the read pointer, and taken by u_egress only when it sends, which it does only after the synchronized write pointer shows them written"

# Port budgets for the ports and modes that the locked limits leave out, as
# the specification gives them: the scan ports take a quarter of the period in
# every mode, the stream ports keep their budgets in the shift mode, and clock,
# reset and test inputs are driven like every other input.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
input_pct = [0, 25]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
input_pct = [0, 25]
driver = "BUFx2_ASAP7_75t_L"

# Coverage points that no input reaches in functional operation
[[coverage.exclude]]
module = "jpf_reset_sync"
text = ["assign reset = test_mode ? !reset_n : !stages[1];"]
reason = "test_mode is high only in the shift mode, where scan drives the resets; the functional runs hold it low as the interface requires"

[[coverage.exclude]]
module = "jpf_reset_copy"
text = ["assign reset = test_mode ? !reset_n : !released;"]
reason = "test_mode is high only in the shift mode, where scan drives the resets; the functional runs hold it low as the interface requires"

[[coverage.exclude]]
module = "jpf_recbuf"
text = ["if (status_push == 2'd2) begin"]
reason = "a status request is a group of its own, and jpf_status sends its verdict alone in the first of the two verdict slots, so at most one status verdict arrives in a cycle"
