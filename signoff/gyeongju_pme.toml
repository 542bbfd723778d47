# Gyeongju-PME sign-off configuration
include = "signoff/gyeongju_pme.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# functional mode
[[mode]]
name = "func"
sdc = ["constraints/gyeongju_pme.func.sdc"]

# scan shift
[[mode]]
name = "shift"
sdc = ["constraints/gyeongju_pme.shift.sdc"]

# kit macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"
