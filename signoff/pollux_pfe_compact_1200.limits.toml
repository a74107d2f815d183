# Pollux-PFE compact derivative at 1.2 GHz: sign-off limits, from the specification's targets

kind = "block"
kit = "asap7"
# planned size about 50,000 instances; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power from the specification's figures at 1.1 GHz, scaled by the clock (1.2 / 1.1) and rounded up
[power]
macro_mw = { fakeram_256x128 = 4.4, fakeram_256x64 = 2.2, fakeram7_64x256 = 2.2 }

# clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# functional port budgets by interface: the same share of the core period as at 1.1 GHz, rounded up
# (320, 365, 410 and 455 ps of 909 ps)
[[timing.port]]
name = ["flt_*"]
modes = ["func"]
input_pct = [0.0, 35.3]
output_pct = [0.0, 35.3]

[[timing.port]]
name = ["rx_*", "rpl_*"]
modes = ["func"]
input_pct = [0.0, 40.2]
output_pct = [0.0, 40.2]

[[timing.port]]
name = ["sch_*", "rsp_*"]
modes = ["func"]
input_pct = [0.0, 45.2]
output_pct = [0.0, 45.2]

[[timing.port]]
name = ["axi_*", "db_*"]
modes = ["func"]
input_pct = [0.0, 50.1]
output_pct = [0.0, 50.1]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan shift: every port against half the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# hold margin kept for the top, after the hold uncertainty
[[goal]]
figure = "hold_slack_ns"
min = 0.010

# figures printed by the testbench
[[goal]]
figure = "bench_intake_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_fault_records_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_replay_latency_cycles"
max = 5

[[goal]]
figure = "bench_max_port_mismatches"
max = 0

# the top's slot of the compact derivative: at most 80 % of release 1.1's die (47,428 um2)
[[goal]]
figure = "die_area_um2"
max = 37943
