# rxsync sign-off configuration
include = "signoff/rxsync.limits.toml"
design = "design.json"
patience = 6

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

# The chip's grid feeds the block's M9 straps at points 50 um apart along
# each strap (rxsync specification, Power). The layout flow writes them to
# build/rxsync/power_sources.txt.
[power]
sources.VDD = [
    ["M9", 6.480, 26.071],
    ["M9", 6.480, 76.071],
    ["M9", 6.480, 126.071],
    ["M9", 6.480, 176.071],
    ["M9", 28.080, 26.071],
    ["M9", 28.080, 76.071],
    ["M9", 28.080, 126.071],
    ["M9", 28.080, 176.071],
    ["M9", 49.680, 26.071],
    ["M9", 49.680, 76.071],
    ["M9", 49.680, 126.071],
    ["M9", 49.680, 176.071],
    ["M9", 71.280, 26.071],
    ["M9", 71.280, 76.071],
    ["M9", 71.280, 126.071],
    ["M9", 71.280, 176.071],
    ["M9", 92.880, 26.071],
    ["M9", 92.880, 76.071],
    ["M9", 92.880, 126.071],
    ["M9", 92.880, 176.071],
    ["M9", 114.480, 26.071],
    ["M9", 114.480, 76.071],
    ["M9", 114.480, 126.071],
    ["M9", 114.480, 176.071],
    ["M9", 136.080, 26.071],
    ["M9", 136.080, 76.071],
    ["M9", 136.080, 126.071],
    ["M9", 136.080, 176.071],
    ["M9", 157.680, 26.071],
    ["M9", 157.680, 76.071],
    ["M9", 157.680, 126.071],
    ["M9", 157.680, 176.071],
    ["M9", 179.280, 26.071],
    ["M9", 179.280, 76.071],
    ["M9", 179.280, 126.071],
    ["M9", 179.280, 176.071],
    ["M9", 200.880, 26.071],
    ["M9", 200.880, 76.071],
    ["M9", 200.880, 126.071],
    ["M9", 200.880, 176.071],
    ["M9", 222.480, 26.071],
    ["M9", 222.480, 76.071],
    ["M9", 222.480, 126.071],
    ["M9", 222.480, 176.071],
    ["M9", 244.080, 26.071],
    ["M9", 244.080, 76.071],
    ["M9", 244.080, 126.071],
    ["M9", 244.080, 176.071],
    ["M9", 265.680, 26.071],
    ["M9", 265.680, 76.071],
    ["M9", 265.680, 126.071],
    ["M9", 265.680, 176.071],
    ["M9", 287.280, 26.071],
    ["M9", 287.280, 76.071],
    ["M9", 287.280, 126.071],
    ["M9", 287.280, 176.071],
    ["M9", 308.880, 26.071],
    ["M9", 308.880, 76.071],
    ["M9", 308.880, 126.071],
    ["M9", 308.880, 176.071],
    ["M9", 330.480, 26.071],
    ["M9", 330.480, 76.071],
    ["M9", 330.480, 126.071],
    ["M9", 330.480, 176.071],
    ["M9", 352.080, 26.071],
    ["M9", 352.080, 76.071],
    ["M9", 352.080, 126.071],
    ["M9", 352.080, 176.071],
    ["M9", 373.680, 26.071],
    ["M9", 373.680, 76.071],
    ["M9", 373.680, 126.071],
    ["M9", 373.680, 176.071],
    ["M9", 395.280, 26.071],
    ["M9", 395.280, 76.071],
    ["M9", 395.280, 126.071],
    ["M9", 395.280, 176.071],
    ["M9", 416.880, 26.071],
    ["M9", 416.880, 76.071],
    ["M9", 416.880, 126.071],
    ["M9", 416.880, 176.071],
    ["M9", 438.480, 26.071],
    ["M9", 438.480, 76.071],
    ["M9", 438.480, 126.071],
    ["M9", 438.480, 176.071],
    ["M9", 460.080, 26.071],
    ["M9", 460.080, 76.071],
    ["M9", 460.080, 126.071],
    ["M9", 460.080, 176.071],
]
sources.VSS = [
    ["M9", 17.280, 26.071],
    ["M9", 17.280, 76.071],
    ["M9", 17.280, 126.071],
    ["M9", 17.280, 176.071],
    ["M9", 38.880, 26.071],
    ["M9", 38.880, 76.071],
    ["M9", 38.880, 126.071],
    ["M9", 38.880, 176.071],
    ["M9", 60.480, 26.071],
    ["M9", 60.480, 76.071],
    ["M9", 60.480, 126.071],
    ["M9", 60.480, 176.071],
    ["M9", 82.080, 26.071],
    ["M9", 82.080, 76.071],
    ["M9", 82.080, 126.071],
    ["M9", 82.080, 176.071],
    ["M9", 103.680, 26.071],
    ["M9", 103.680, 76.071],
    ["M9", 103.680, 126.071],
    ["M9", 103.680, 176.071],
    ["M9", 125.280, 26.071],
    ["M9", 125.280, 76.071],
    ["M9", 125.280, 126.071],
    ["M9", 125.280, 176.071],
    ["M9", 146.880, 26.071],
    ["M9", 146.880, 76.071],
    ["M9", 146.880, 126.071],
    ["M9", 146.880, 176.071],
    ["M9", 168.480, 26.071],
    ["M9", 168.480, 76.071],
    ["M9", 168.480, 126.071],
    ["M9", 168.480, 176.071],
    ["M9", 190.080, 26.071],
    ["M9", 190.080, 76.071],
    ["M9", 190.080, 126.071],
    ["M9", 190.080, 176.071],
    ["M9", 211.680, 26.071],
    ["M9", 211.680, 76.071],
    ["M9", 211.680, 126.071],
    ["M9", 211.680, 176.071],
    ["M9", 233.280, 26.071],
    ["M9", 233.280, 76.071],
    ["M9", 233.280, 126.071],
    ["M9", 233.280, 176.071],
    ["M9", 254.880, 26.071],
    ["M9", 254.880, 76.071],
    ["M9", 254.880, 126.071],
    ["M9", 254.880, 176.071],
    ["M9", 276.480, 26.071],
    ["M9", 276.480, 76.071],
    ["M9", 276.480, 126.071],
    ["M9", 276.480, 176.071],
    ["M9", 298.080, 26.071],
    ["M9", 298.080, 76.071],
    ["M9", 298.080, 126.071],
    ["M9", 298.080, 176.071],
    ["M9", 319.680, 26.071],
    ["M9", 319.680, 76.071],
    ["M9", 319.680, 126.071],
    ["M9", 319.680, 176.071],
    ["M9", 341.280, 26.071],
    ["M9", 341.280, 76.071],
    ["M9", 341.280, 126.071],
    ["M9", 341.280, 176.071],
    ["M9", 362.880, 26.071],
    ["M9", 362.880, 76.071],
    ["M9", 362.880, 126.071],
    ["M9", 362.880, 176.071],
    ["M9", 384.480, 26.071],
    ["M9", 384.480, 76.071],
    ["M9", 384.480, 126.071],
    ["M9", 384.480, 176.071],
    ["M9", 406.080, 26.071],
    ["M9", 406.080, 76.071],
    ["M9", 406.080, 126.071],
    ["M9", 406.080, 176.071],
    ["M9", 427.680, 26.071],
    ["M9", 427.680, 76.071],
    ["M9", 427.680, 126.071],
    ["M9", 427.680, 176.071],
    ["M9", 449.280, 26.071],
    ["M9", 449.280, 76.071],
    ["M9", 449.280, 126.071],
    ["M9", 449.280, 176.071],
    ["M9", 470.880, 26.071],
    ["M9", 470.880, 76.071],
    ["M9", 470.880, 126.071],
    ["M9", 470.880, 176.071],
]

# Crossings: request and acknowledge levels
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_frontend.request", "u_reset_distribution.flush_ack_sample", "u_sync_control.flush_request", "u_sync_regs.core_acknowledge", "u_sync_regs.core_ready"]
reason = "request and acknowledge levels of the APB access and of the flush handshake, each through a two-flop synchronizer"

# Crossings: held APB data
[[crossing]]
scheme = "qualified"
from = ["u_apb_frontend.request_write", "u_apb_frontend.request_wdata", "u_apb_frontend.request_strb", "u_apb_frontend.request_addr"]
to = ["u_sync_regs.access_write", "u_sync_regs.access_wdata", "u_sync_regs.access_strb", "u_sync_regs.access_addr"]
reason = "held in pclk while the request crosses; the core samples them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_sync_regs.core_rdata"]
to = ["u_apb_frontend.prdata"]
reason = "held in the core until the next request; pclk samples it on the synchronized acknowledge"

# Crossings: reset pins and the registered resets between domains
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_reset_distribution.u_core_sync.stages"]
reason = "core reset pin into its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_sample_n"]
to = ["u_reset_distribution.u_sample_sync.stages"]
reason = "sample reset pin into its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_reset_distribution.u_apb_sync.stages"]
reason = "APB reset pin into its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_reset_distribution.core_stage", "u_reset_distribution.u_sample_sync.stages[1]"]
reason = "the synchronized core reset into the sample domain and the synchronized sample reset into the core, each through a two-flop synchronizer"

# The synchronizers assert at once and release on the clock, so the pin's
# falling edge reaches the first distribution flop through the
# synchronizer's clear; that flop takes it at its next edge.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_core_n", "rst_sample_n"]
to = ["u_reset_distribution.core_stage", "u_reset_distribution.sample_stage", "u_reset_distribution.u_sample_reset_seen.meta"]
reason = "asynchronous assertion of a reset through its synchronizer's clear; release is synchronous to the receiving clock"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_2"]
reason = "lockup latch between the top's clk_sample flops and the pclk part of scan chain 2"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pprot", "penable"]
reason = "registers are word aligned, the block has no protection levels, and an access starts on psel and completes only after the crossing to the core, at least four pclk cycles later, when penable is high"
