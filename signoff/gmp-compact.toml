include = "signoff/gmp-compact.limits.toml"
design = "design.json"
patience = 3

# the layout under judgement, release 2.3's with the ECO on it: -D layout=FOLDER for a trial
# build
[vars]
layout = "build/compact"

[files]
synth = "$layout/synth/gmp.v"
def = "$layout/eco/final/gmp.def"
gds = "$layout/eco/final/gmp.gds"

[[mode]]
name = "func"
sdc = ["$layout/eco/constraints/gmp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$layout/eco/constraints/gmp_shift.sdc"]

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from cfg_clk to core_clk flip-flops"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]"]
reason = "reserved bits of every register"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset, asserted and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "asynchronous register-port reset, asserted and released through the register-port reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode holds the internal core reset inactive in scan shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request_q"]
reason = "register request from cfg_clk into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.ack_core_q"]
reason = "register acknowledge from core_clk back into cfg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage_q[1]"]
reason = "core reset state into cfg_clk, which holds cfg_ack low during a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.access_addr", "u_cfg_port.access_wdata", "u_cfg_port.access_we"]
reason = "held stable from the request until the acknowledge; the core samples them only in the access cycle that follows from the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.read_data_core_q"]
reason = "held stable until the next access; cfg_rdata loads it only on the rise of the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test mode, held at 0 in functional operation"

[[coverage.exclude]]
module = "gmp_rob"
text = ["? entry_data[head_slot][head_slice] : '0"]
reason = "the head slot wraps at 2, so the read at slot 3, which gives 0, is never reached"

# The start is the netlist of release 2.3's routed layout as make final rebuilds it. The
# ECO changes the functional constraints alone, so its DEF, netlist and parasitics equal the
# start's byte for byte, which make eco requires. The command refuses a start that is the
# final layout itself, so the start is the netlist, and the placement and wires rest on that
# comparison.
[frozen]
start = "$layout/final/gmp.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "cfg_rst_n timed as an asynchronous reset into its synchronizer, bounded by one cfg_clk period from the pin with no hold check, on release 2.3's routed layout"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
