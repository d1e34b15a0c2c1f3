# rsq_top: Tazawa-RSQ top level, high-speed grade (1.125 GHz)

kind = "block"
kit = "asap7"
cells = 28000                          # twice the top's own 14,000

[limits]
ir_drop_pct = 1.0                      # half of the 2% rail budget

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Clocks

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888888                   # 1.125 GHz, high-speed grade
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 1.777776                   # clk divided by two
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.028]

# Port budgets

[[timing.port]]
name = "lnk_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

# Throughput

[[goal]]
figure = "bench_stores_per_kcycle"
min = 1000

[[goal]]
figure = "bench_probes_per_kcycle"
min = 1000

# Outline: the same silicon as the 1.0625 GHz grade, so the same ceilings

[[goal]]
figure = "die_area_um2"
max = 78551                            # 396.36 x 198.18 um, 2:1, from the banks' 54% and the probe's 52% utilization
