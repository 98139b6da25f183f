# io_home_agent: the specification's limits for sign-off

kind = "block"
kit = "asap7"

# planned size is about 50,000 placed cells; this ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# port budgets, functional mode
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "coh_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# layers: signals up to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM macro is taken as 2.5 mW for static IR drop. The sign-off adds
# this figure to the power that the macro's Liberty view gives on the
# sustained workload: 2.4 mW for each RAM, so 0.2 mW brings a RAM to 2.5 mW
# or just above. A register file's Liberty view gives 4.7 mW, already above
# 2.5 mW, but the sign-off takes only additions above zero, so each register
# file gets a small one of 0.1 mW
[power]
macro_mw.fakeram_256x64 = 0.2
macro_mw.fakeram7_64x256 = 0.2
macro_mw.fakeregfile_64x64 = 0.1

# sustained 64-byte writes with no sharers, one every two cycles
[[goal]]
figure = "bench_write_interval_cycles"
max = 2.0

# a write with no sharers reaches the memory port within eight cycles of its address
[[goal]]
figure = "bench_write_latency_cycles"
max = 8

# with sharers, one line per (round trip / entries) cycles, within 10%
[[goal]]
figure = "shared_write_interval_ratio"
value = "bench_shared_write_interval_cycles * bench_tracker_entries / bench_invalidation_round_trip_cycles"
max = 1.10

# outline fixed at RTL freeze: a 2:1 rectangle at 50% starting utilization
# of the frozen RTL's synthesized cells and the twelve macros, 38,078 um2
[[goal]]
figure = "die_area_um2"
min = 37900
max = 38100
