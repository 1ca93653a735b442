include = "signoff/encap_slice.limits.toml"
design = "designs/encap_slice.json"

[files]
synth = "build/encap_slice/1_synth.v"
odb = "build/encap_slice/6_final.odb"
gds = "build/encap_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/encap_slice_func.sdc", "constraints/encap_slice_drive.sdc", "constraints/encap_slice_io.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/encap_slice_shift.sdc", "constraints/encap_slice_drive.sdc", "constraints/encap_slice_io.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/encap_slice_mbist.sdc", "constraints/encap_slice_drive.sdc", "constraints/encap_slice_io.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# The slice is tested where it stands, so the top's macros need models too.
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.sv"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "The slice takes its reset already synchronized by the top, whose synchronizer test_mode bypasses, so no slice logic reads it. The port stays so that the slice's pins match the top's wiring."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# The top drives clk from a tap buffer of its clock trunk.
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_SL"

# Slice budgets: the top's plus 45 ps for the top's port buffer and wire
[[timing.port]]
name = "resolve_enable"
input_pct = [0, 50]

# scan_en in shift: the top port's half of the period and a fifth for the
# top's scan enable tree (constraints/encap_slice_io.sdc)
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_pct = [0, 70]

[[timing.port]]
name = "resolve_*"
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.378]

[[timing.port]]
name = "fetch_*"
input_ns = [0.0, 0.378]
output_ns = [0.0, 0.460]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
input_pct = [0, 50]
output_pct = [0, 50]
