include = "signoff/ingress_pipe.limits.toml"
design = "designs/ingress_pipe.json"

[files]
synth = "build/ingress_pipe/1_synth.v"
odb = "build/ingress_pipe/6_final.odb"
gds = "build/ingress_pipe/6_final.gds"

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

# PORT BUDGETS
# The partition's share of each top-level budget, from the wires between the
# partition's pins and the top's ports or strip registers (plan, section on
# port budgets). These are the project's own figures, not locked limits.
[[timing.port]]
name = "in_*"
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.660]

[[timing.port]]
name = "out_ready"
input_ns = [0.0, 0.700]

[[timing.port]]
name = "out_*"
output_ns = [0.0, 0.660]

[[timing.port]]
name = "pfc_*"
output_ns = [0.0, 0.610]

[[timing.port]]
name = "arb_*"
input_ns = [0.0, 0.540]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.540]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.540]

# Scan data meets a lockup latch at the top, which passes it from the falling edge
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.656]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.180]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.180]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
