include = "signoff/gmp.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/gmp.v"
def = "build/flow/final/gmp.def"
gds = "build/flow/final/gmp.gds"

[[mode]]
name = "func"
sdc = ["constraints/gmp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gmp_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[power]
mode = "func"
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"
