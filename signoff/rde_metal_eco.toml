include = "signoff/rde_metal_eco.limits.toml"
design = "build/metal_eco/src/design.json"

[files]
synth = "build/metal_eco/syn/rde.v"
def = "build/metal_eco/final.def"
gds = "build/metal_eco/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/rde_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/rde_shift.sdc"]

[frozen]
start = "build/eco/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_13_16"]
reason = "metal-only revision of the ECO revision: CONTROL.MARK_LIMIT joins spare cells of cluster 13 by new wires, and the cluster's spare flip-flop is the one sink added to the clock tree, on the ungated leaf of the enable register"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
reason = "board resets, asserted asynchronously and released through rde_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request_level", "u_cfg_port.acknowledge_level", "u_cfg_reset_core.reset_done"]
reason = "request and acknowledge levels of the register port handshake, and the core side's end of the register-port reset, which holds back the next request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_write", "u_cfg_port.held_address", "u_cfg_port.held_data", "u_cfg_port.read_data"]
reason = "held while the opposite handshake level is high, and loaded only once that level has passed its synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[[mutants.keep]]
module = "rde_action_merge"
reason = "tool: the mutant check writes the action-byte store back from Yosys as an 8-bit vector read at a negative base (A[$signed(B) +: 512]), which Verilator 5.046 places at bit 0 instead of at the byte offset, so with no mutant on every run fails on the action bytes"
