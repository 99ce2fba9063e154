include = "signoff/ingress_cluster.limits.toml"
design = "designs/ingress_cluster.json"
patience = 4

# The reduced outline, implemented again from the base's synthesized netlist, with the
# reduced partition's views
[files]
synth = "build/ingress_cluster_reduced/1_synth.v"
odb = "build/ingress_cluster_reduced/6_final.odb"
gds = "build/ingress_cluster_reduced/6_final.gds"

# Against the base's final layout: the same logic up to sizes, buffers, cloned gates and Vt
# (the chains and their lockup latches too, stitched in the base's final order), the same
# ports, and every pin on its edge in the base's order
[frozen]
start = "build/ingress_cluster/6_final.odb"
keep = ["logic", "ports", "pin_order"]

[[mode]]
name = "func"
sdc = ["constraints/ingress_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ingress_cluster/shift.sdc"]

[[macro]]
name = "ingress_pipe"
lef = "build/ingress_pipe_reduced/abstract/ingress_pipe.lef"
gds = "build/ingress_pipe_reduced/6_final.gds"
lib = { slow = "build/ingress_pipe_reduced/abstract/ingress_pipe.ss.lib", fast = "build/ingress_pipe_reduced/abstract/ingress_pipe.ff.lib", typical = "build/ingress_pipe_reduced/abstract/ingress_pipe.tt.lib" }
report = "build/signoff/ingress_pipe_reduced/report.json"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The partitions' scan inputs are tied low in the synthesized netlist and take the chains
# after stitching. With scan_en low a partition reads them nowhere, as its own equivalence
# run shows, so the top compares them held low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "pipeline[*].u_pipe/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement, through the partitions' own chains"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches on core_clk, open while the clock is low, before and after each partition chain"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "pt_rst_n"]
modes = ["func"]
reason = "asynchronous resets at the pins, each into a two-flop synchronizer on its own clock"

# The partition ties its reserved read-data bits low, so its timing view gives them no
# arc and the top sees them as unclocked inputs of the ring's read register.
[[crossing]]
scheme = "static"
from = ["pipeline[*].u_pipe.cfg_rdata[16]", "pipeline[*].u_pipe.cfg_rdata[17]", "pipeline[*].u_pipe.cfg_rdata[18]", "pipeline[*].u_pipe.cfg_rdata[19]", "pipeline[*].u_pipe.cfg_rdata[20]", "pipeline[*].u_pipe.cfg_rdata[21]", "pipeline[*].u_pipe.cfg_rdata[22]", "pipeline[*].u_pipe.cfg_rdata[23]", "pipeline[*].u_pipe.cfg_rdata[24]", "pipeline[*].u_pipe.cfg_rdata[25]", "pipeline[*].u_pipe.cfg_rdata[26]", "pipeline[*].u_pipe.cfg_rdata[27]", "pipeline[*].u_pipe.cfg_rdata[28]", "pipeline[*].u_pipe.cfg_rdata[29]", "pipeline[*].u_pipe.cfg_rdata[30]", "pipeline[*].u_pipe.cfg_rdata[31]"]
reason = "reserved bits of each partition's read data, tied low inside the partition"

[[crossing]]
scheme = "static"
from = ["cluster_id"]
reason = "a strap, fixed before the core reset ends"

# PORT BUDGETS IN SHIFT
# The specification's port delays hold in shift mode too, so that every port
# stays constrained there. Shift times them from the mean clock arrival.
[[timing.port]]
name = "out_ready*"
modes = ["shift"]
input_ns = [0.0, 0.520]

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.475]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.475]

[[timing.port]]
name = "pfc_*"
modes = ["shift"]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "pt_in_*"
modes = ["shift"]
input_ns = [0.0, 0.410]

[[timing.port]]
name = "pt_out_*"
modes = ["shift"]
output_ns = [0.0, 0.410]

# SCAN PORTS
# A fifth of the period at each end of a chain, in both modes. The pass-through
# chains' shorter period sets the functional figure for all of them.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.181]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.181]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# OUTLINE
# A strip of 4% of the base's 335.07 um height off the north edge, the width unchanged
[[goal]]
figure = "die_height_um"
max = 321.667

[[goal]]
figure = "die_width_um"
min = 968.328
max = 968.328
