# Gyeongju-PME sign-off configuration
include = "signoff/gyeongju_pme.limits.toml"
design = "design.json"
patience = 4

[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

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

# Release 1.2 area recovery: standard-cell area and workload power no higher
# than the targets set against Release 1.1 (5,629.7 um2 and 75.7 mW)
[[goal]]
figure = "cell_area_um2"
max = 5250

[[goal]]
figure = "power_mw"
max = 75.7

# Clock-domain crossings of the control port
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request_level"]
reason = "four-phase request level into clk, two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.acknowledge_level"]
reason = "four-phase acknowledge level into cfg_clk, two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_write", "u_cfg_port.held_address", "u_cfg_port.held_write_data"]
reason = "request fields held stable in cfg_clk registers for the whole handshake, copied when the synchronized request level rises"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.core_read_data"]
reason = "read data held stable from before the acknowledge level rises until it falls, cleared by no reset, sampled when the synchronized acknowledge rises"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by two plain flops in every domain that uses it"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in scan shift the reset synchronizers are part of the chains and the pins are held inactive"

# Hand-off views, as make views-commit copies them from make views
[[rebuilt]]
committed = "views/gyeongju_pme.lef"
built = "$flow/views/gyeongju_pme.lef"

[[rebuilt]]
committed = "views/gyeongju_pme_ss.lib"
built = "$flow/views/gyeongju_pme_ss.lib"

[[rebuilt]]
committed = "views/gyeongju_pme_ff.lib"
built = "$flow/views/gyeongju_pme_ff.lib"

[[rebuilt]]
committed = "views/gyeongju_pme.func.sdc"
built = "$flow/views/gyeongju_pme.func.sdc"

[[rebuilt]]
committed = "views/gyeongju_pme.shift.sdc"
built = "$flow/views/gyeongju_pme.shift.sdc"
