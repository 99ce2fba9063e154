include = "signoff/ingress_pipe.limits.toml"
design = "designs/ingress_pipe.json"

# The reduced outline, implemented again from the base's synthesized netlist, which the
# reduced flow copies into its own build folder
[files]
synth = "build/ingress_pipe_reduced/1_synth.v"
odb = "build/ingress_pipe_reduced/6_final.odb"
gds = "build/ingress_pipe_reduced/6_final.gds"

# Against the base's final layout: the same logic up to sizes, buffers, cloned gates and Vt
# (the chains too, stitched in the base's final order), the same ports, and every pin on its
# edge in the base's order
[frozen]
start = "build/ingress_pipe/6_final.odb"
keep = ["logic", "ports", "pin_order"]

[[mode]]
name = "func"
sdc = ["constraints/ingress_pipe/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ingress_pipe/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location after global placement"

# STRUCTURE
# Pipeline registers are at most 16 bits wide (interface, section Pipeline registers), so
# the upper half of the 32-bit configuration data is not read and reads as 0. Grant bits
# 47:45 are reserved and 0 (interface, section Epochs, demand and grants), and cell bit 543
# is reserved and ignored at ingress (interface, section Cell format).
[[allow]]
what = "constant_output"
names = ["cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "pipeline registers are at most 16 bits wide; the upper half of cfg_rdata reads as 0"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "pipeline registers are at most 16 bits wide; the upper half of cfg_wdata is not stored"

[[allow]]
what = "unread_input"
names = ["arb_grant[45]", "arb_grant[46]", "arb_grant[47]", "in_data[543]"]
reason = "grant bits 47:45 are reserved and 0, and cell bit 543 is reserved and ignored at ingress"

# PORT BUDGETS
# The partition's share of each top-level budget, from the wires between the
# partition's pins and the top's ports or strip registers (plan, section on
# port budgets). These are the project's own figures, not locked limits.
[[timing.port]]
name = "in_*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "out_ready"
input_ns = [0.0, 0.540]

[[timing.port]]
name = "out_*"
output_ns = [0.0, 0.500]

[[timing.port]]
name = "pfc_*"
output_ns = [0.0, 0.450]

[[timing.port]]
name = "arb_*"
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.420]

# Scan data meets a lockup latch at the top, which passes it from the falling edge
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.536]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.060]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.060]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# OUTLINE
# 50 rows (13.5 um) off the north edge, the width unchanged, and the specification's 55% for
# the reduced outline
[[goal]]
figure = "die_height_um"
max = 308.61

[[goal]]
figure = "die_width_um"
min = 143.208
max = 143.208

[[goal]]
figure = "utilisation_pct"
max = 55
