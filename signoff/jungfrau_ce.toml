# Jungfrau-CE sign-off configuration
include = "signoff/jungfrau_ce.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/jungfrau_ce/results/asap7/jungfrau_ce/base/1_2_yosys.v"
odb = "build/jungfrau_ce/results/asap7/jungfrau_ce/base/6_final.odb"
gds = "build/jungfrau_ce/results/asap7/jungfrau_ce/base/6_final.gds"

[[macro]]
name = "fakeram7_256x256"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/constraints/scan_shift.sdc"]

# scan is added after synthesis and held off in the functional comparison
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after synthesis; scan_en and scan_mode are 0 in func"

# both resets come from outside pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain by reset_sync"
