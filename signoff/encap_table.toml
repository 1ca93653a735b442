include = "signoff/encap_table.limits.toml"
design = "design.json"
# The top is large: every tool time-out is multiplied by this factor.
patience = 4

[files]
synth = "build/encap_table/1_synth.v"
odb = "build/encap_table/6_final.odb"
gds = "build/encap_table/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/encap_table_func.sdc", "constraints/encap_table_drive.sdc", "constraints/encap_table_io.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/encap_table_shift.sdc", "constraints/encap_table_drive.sdc", "constraints/encap_table_io.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/encap_table_mbist.sdc", "constraints/encap_table_drive.sdc", "constraints/encap_table_io.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.sv"]

[[macro]]
name = "encap_slice"
lef = "build/encap_slice/encap_slice.lef"
gds = "build/encap_slice/6_final.gds"
lib = { slow = "build/encap_slice/encap_slice_slow.lib", fast = "build/encap_slice/encap_slice_fast.lib", typical = "build/encap_slice/encap_slice_typical.lib" }

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address of 32-bit registers, so its two low bits are ignored (doc/interface.rst, register port). The port keeps all 16 bits as the specification gives it."

# Crossings between clk, clk_reg and the asynchronous resets, all in
# the register port (rtl/reg_port.sv) and the reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first", "u_core_reset_sync.synced", "u_reg_port.u_core_reset_sync.first", "u_reg_port.u_core_reset_sync.synced"]
reason = "The core reset asserts asynchronously and is released through a two-flop reset synchronizer in clk, and through another in clk_reg for the register port's view of the core."

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_port.u_reg_reset_sync.first", "u_reg_port.u_reg_reset_sync.synced"]
reason = "The register port reset asserts asynchronously and is released through a two-flop reset synchronizer in clk_reg."

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "rst_reg_n"]
to = ["u_core_reset_stage.first", "u_reg_port.u_core_live_sync.first", "u_reg_port.u_port_live_sync.first"]
reason = "In shift, test_mode bypasses the reset synchronizers, so the scan tester drives both resets as data into the first stages that take the reset copies, and holds them steady around every capture edge as it does its other scan inputs. With scan_en timed in shift, the capture paths through these registers' D pins are searched there."

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.core_ack", "u_vm_ctrl.core_up"]
reason = "The request (clk_reg to clk), the acknowledge and the core's ready flag (clk to clk_reg) are single levels, each through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_write", "u_reg_port.hold_word", "u_reg_port.hold_wdata"]
to = ["u_reg_port.access_write", "u_reg_port.access_word", "u_reg_port.access_wdata"]
reason = "The held transfer is loaded before the request rises and stays stable until the acknowledge falls; clk loads it only when the synchronized request is seen."

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_rdata"]
to = ["u_reg_port.result"]
reason = "The read data is held in clk while the acknowledge is high; clk_reg loads it only when the synchronized acknowledge is seen."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# Budgets the specification leaves to the block: scan ports at half the
# period in shift, where they carry scan data, and a tenth in func and mbist,
# where scan_en is low (constraints/encap_table_io.sdc); the pipe and
# register ports in shift mode as in func
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_pct = [0, 10]
output_pct = [0, 10]

[[timing.port]]
name = "resolve*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "fetch*"
modes = ["shift"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.415]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
