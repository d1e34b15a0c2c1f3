# rsq_probe: L2 tag probe partition, high-speed grade (1.125 GHz)

kind = "block"
kit = "asap7"
cells = 40000                          # twice the planned 20,000

[limits]
ir_drop_pct = 1.0                      # half of the 2% rail budget

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888888                   # 1.125 GHz, high-speed grade
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.028]

# Outline: the same silicon as the 1.0625 GHz grade, so the same ceilings

[[goal]]
figure = "die_area_um2"
max = 20507                            # 115.776 x 177.12 um at 52% utilization
