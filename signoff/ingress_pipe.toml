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
