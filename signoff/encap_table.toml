include = "signoff/encap_table.limits.toml"
design = "design.json"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# Budgets the specification leaves to the block: scan ports at half the
# period, and the pipe and register ports in shift mode as in func
[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]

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
