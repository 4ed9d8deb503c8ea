include = "signoff/rde.limits.toml"
design = "design.json"

[files]
synth = "build/syn/rde.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/rde_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/rde_shift.sdc"]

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
from = ["u_cfg_port.request_level", "u_cfg_port.acknowledge_level"]
reason = "request and acknowledge levels of the register port handshake"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_write", "u_cfg_port.held_address", "u_cfg_port.held_data", "u_cfg_port.read_data"]
reason = "held while the opposite handshake level is high, and loaded only once that level has passed its synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# The wrappers hold no logic, only a macro or cell and its pins. A mutant on such a pin puts
# an assignment into the clock or data path of the macro, and the delta delay that this adds
# in a zero-delay simulation lets the macro sample its inputs after the registers that drive
# them have changed.
[[mutants.keep]]
module = "rde_sram_256x128"
reason = "macro wrapper without logic; a mutant on its clock pin races the macro in zero-delay simulation"

[[mutants.keep]]
module = "rde_sram_256x64"
reason = "macro wrapper without logic; a mutant on its clock pin races the macro in zero-delay simulation"

[[mutants.keep]]
module = "rde_sram_256x32"
reason = "macro wrapper without logic; a mutant on its clock pin races the macro in zero-delay simulation"

[[mutants.keep]]
module = "rde_sram_64x256"
reason = "macro wrapper without logic; a mutant on its clock pin races the macro in zero-delay simulation"

[[mutants.keep]]
module = "rde_regfile_128x64"
reason = "macro wrapper without logic; a mutant on its clock pins races the macro in zero-delay simulation"

[[mutants.keep]]
module = "rde_clock_gate"
reason = "cell wrapper without logic; a mutant on the gated clock races its registers in zero-delay simulation"
