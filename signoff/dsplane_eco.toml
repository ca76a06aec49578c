include = "signoff/dsplane.limits.toml"
name = "dsplane_eco"
# Release 1.1: CONTROL.CACHE_OFF, made as an ECO on the routed database of
# release 1.0 (flow/eco.tcl), and since release 1.1.1 the register port's
# repair in the same ECO. The design is the RTL with the patches of eco/
# applied, and files.synth is that RTL synthesized on its own.
design = "build/eco/src/design.json"
# The timing audit times each input port on its own, before and after the path
# exceptions: two searches of the whole block for each of 1,242 inputs, 0.6 to
# 0.9 s each on 78,000 placed instances, in one single-threaded session. It took
# 45 minutes in a clean-clone run of the T2 layout (record A1), and had not
# finished at the 60-minute time-out in a clean-clone release run of release 1.0. With
# the exceptions taken away entirely a search was still 0.6 s (run A1), so the
# time is the block's size, and every time-out is doubled.
patience = 2

[files]
synth = "build/eco/synth/dsplane.v"
def = "build/eco/flow/6_final.def"
gds = "build/eco/flow/6_final.gds"

# The ECO starts from release 1.0's routed database and may only add cells and
# wires: the ports, their pins and order, the outline and every placed cell of
# the start stay as they were.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is an ECO on the routed database of release 1.0"

# The ECO's own targets: the cells that the RTL change needs with room for
# repair buffers, no start cell moved, and the rerouted nets few
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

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
reason = "each reset pin is asserted and released through a two-flop synchronizer in its own domain"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the sixteen scan chains are stitched in the layout; scan_out is 0 in the RTL"

# Reserved bits of a fill record: the interface says they are ignored, so no
# logic reads them (bits 7:2 of byte 9, bits 15:9 of ZMIN and ZMAX, bytes 14 and 15).
[[allow]]
what = "unread_input"
names = ["pl_rsp_record[74]", "pl_rsp_record[75]", "pl_rsp_record[76]", "pl_rsp_record[77]", "pl_rsp_record[78]", "pl_rsp_record[79]", "pl_rsp_record[89]", "pl_rsp_record[90]", "pl_rsp_record[91]", "pl_rsp_record[92]", "pl_rsp_record[93]", "pl_rsp_record[94]", "pl_rsp_record[95]", "pl_rsp_record[105]", "pl_rsp_record[106]", "pl_rsp_record[107]", "pl_rsp_record[108]", "pl_rsp_record[109]", "pl_rsp_record[110]", "pl_rsp_record[111]", "pl_rsp_record[112]", "pl_rsp_record[113]", "pl_rsp_record[114]", "pl_rsp_record[115]", "pl_rsp_record[116]", "pl_rsp_record[117]", "pl_rsp_record[118]", "pl_rsp_record[119]", "pl_rsp_record[120]", "pl_rsp_record[121]", "pl_rsp_record[122]", "pl_rsp_record[123]", "pl_rsp_record[124]", "pl_rsp_record[125]", "pl_rsp_record[126]", "pl_rsp_record[127]"]
reason = "reserved bits of the metadata record, which the interface defines as ignored on a fill"

# The core takes one more command after it has seen a register write, at the write's
# hold edge, which the bench's register-write check catches.
[[fault]]
patch = "tests/faults/register_hold_late.patch"
build = "make eco-src"
fails = "bench:run/test=directed,seed=1"

# Without the register port's repair the core performs a write acknowledged just before a
# core reset again, which the bench's reset_core run catches.
[[fault]]
patch = "tests/faults/register_ack_replay.patch"
build = "make eco-src"
fails = "bench:run/test=reset_core,seed=1"
