# Felgueiras-JPF sign-off limits, from the specification. Both revisions (base, final) include this file.
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 3                 # static drop on each rail

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power]                         # SRAM power for IR, each instance taken as active
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x256 = 4.0

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943               # 1.06 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 1.25                # 800 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0                # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "host_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets by interface and mode
[[timing.port]]
name = "in_*"                   # storage interface, abutting, core_clk
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "out_*"                  # host fabric, across the die, host_clk
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"                 # tester, shift mode
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Sustained input rate: one chunk per core_clk cycle
[[goal]]
figure = "bench_chunks_per_kcycle"
min = 999

# Outline fixed at RTL freeze: 331.56 x 222.48 um die, 50% utilization of the base netlist
[[goal]]
figure = "die_area_um2"
min = 73765
max = 73766
