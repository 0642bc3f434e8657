# Sign-off configuration of Isthmus-KVG, one flat instance
include = "signoff/kvg.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/kvg/synth.v"
def = "build/kvg/final.def"
gds = "build/kvg/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kvg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kvg_shift.sdc"]

# Our own macro models: the kit's fakeram model ORs writes and its
# fakeregfile model has other ports than the LEF.
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
