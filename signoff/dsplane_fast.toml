include = "signoff/dsplane_fast.limits.toml"
name = "dsplane_fast"
# Release 1.2, the 1.60 GHz grade: release 1.1's function (the RTL with
# eco/rtl.patch applied), synthesized and laid out afresh at 625 ps in its own
# folder (mk/fast.mk), and since release 1.2.1 the register port's repair
# (eco/reg_ack.patch) as an ECO on that routed database. The design is the RTL
# with every patch of eco/ applied, and files.synth is that RTL synthesized on
# its own with the grade's settings. Its design description is release 1.1's
# with the grade's clock period.
design = "build/fast/design.json"
# The timing audit times each input port on its own, two searches of the whole
# block for each of 1,242 inputs (record A1), so every time-out is doubled as
# for release 1.0.
patience = 2

[files]
synth = "build/fast/eco/synth/dsplane.v"
def = "build/fast/eco/flow/6_final.def"
gds = "build/fast/eco/flow/6_final.gds"

# The grade takes release 1.0's place in the partition's floorplan.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.60 GHz grade drops into release 1.0's place: same ports, pin shapes, pin order and outline"

[[mode]]
name = "func"
sdc = ["constraints/dsplane_func.sdc"]
vars = { CORE_PERIOD = "625" }

[[mode]]
name = "shift"
sdc = ["constraints/dsplane_shift.sdc"]
vars = { CORE_PERIOD = "625" }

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
build = "make build/fast/design.json"
fails = "bench:run/test=directed,seed=1"

# Without the register port's repair the core performs a write acknowledged just before a
# core reset again, which the bench's reset_core run catches.
[[fault]]
patch = "tests/faults/register_ack_replay.patch"
build = "make build/fast/design.json"
fails = "bench:run/test=reset_core,seed=1"
