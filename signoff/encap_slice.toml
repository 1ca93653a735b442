include = "signoff/encap_slice.limits.toml"
design = "designs/encap_slice.json"

[files]
synth = "build/encap_slice/1_synth.v"
odb = "build/encap_slice/6_final.odb"
gds = "build/encap_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/encap_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/encap_slice_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/encap_slice_mbist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
