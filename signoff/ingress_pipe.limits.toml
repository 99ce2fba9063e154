# Ingress pipeline partition: one hardened block, placed once for each pipeline
kind = "block"
kit = "asap7"
cells = 54000                      # twice the planned 27,000

[timing]
max_delay_ns = 0.952               # reset and static inputs settle within one core period

[[timing.clock]]
name = "core_clk*"
modes = ["func"]
period_ns = 0.952                  # 1.05 GHz
uncertainty_ns = [0.008, 0.029]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.029]

[limits]
ir_drop_pct = 1.5                  # the partition's share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram_256x64 = 3.0

# Outline at RTL freeze: about 10,000 um2 of placed cells after tree and repair
# beside 12,640 um2 of macros, at 50% utilization
[[goal]]
figure = "die_area_um2"
max = 46500
