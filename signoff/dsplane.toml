include = "signoff/dsplane.limits.toml"
design = "design.json"

[files]
synth = "build/synth/dsplane.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dsplane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsplane_shift.sdc"]

# The kit's models of these macros do not match their pins.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# register port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.core_ack", "u_reg_port.core_busy"]
reason = "four-phase request into clk; acknowledge and core-busy flags back into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_write", "u_reg_port.held_addr", "u_reg_port.held_wdata"]
reason = "held on reg_clk from the request until the acknowledge; the core copies them once the synchronized request is up"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_data"]
reason = "loaded before the core acknowledges and held while it does; the register side takes it on the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan mode bypasses both reset synchronizers, so the tester drives the resets on the shift clocks"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the sixteen scan chains are stitched in the layout; scan_out is 0 in the RTL"
