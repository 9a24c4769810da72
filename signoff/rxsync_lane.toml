# rxsync_lane sign-off configuration
include = "signoff/rxsync_lane.limits.toml"
design = "designs/rxsync_lane.json"

[files]
synth = "build/rxsync_lane/synth.v"
def = "build/rxsync_lane/final.def"
gds = "build/rxsync_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxsync_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxsync_lane.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# The top's output SRAMs, for the top's bench in which the lane is tested
[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after the floorplan"
