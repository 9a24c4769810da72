# rxsync sign-off configuration
include = "signoff/rxsync.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/rxsync/synth.v"
def = "build/rxsync/final.def"
gds = "build/rxsync/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxsync.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxsync.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "rxsync_lane"
lef = "build/rxsync_lane/views/rxsync_lane.lef"
gds = "build/rxsync_lane/final.gds"
lib = { slow = "build/rxsync_lane/views/rxsync_lane_ss.lib", typical = "build/rxsync_lane/views/rxsync_lane_tt.lib", fast = "build/rxsync_lane/views/rxsync_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after the floorplan"
