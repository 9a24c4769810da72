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

# Each stuck value of the flush term fails the bench
[[fault]]
name = "flush_term_stuck_1"
build = "sh tests/faults/stick_flush_term.sh 1"
fails = "bench"

[[fault]]
name = "flush_term_stuck_0"
build = "sh tests/faults/stick_flush_term.sh 0"
fails = "bench"

# The chip's grid feeds the block's M9 straps at points 50 um apart along
# each strap (rxsync specification, Power). The lists below are generated:
# the power grid stage writes the points to build/rxsync/power_sources.txt,
# and make power-sources (flow/power_sources.py) copies them here.
[power]
sources.VDD = [
    ["M9", 3.780, 26.071],
    ["M9", 3.780, 76.071],
    ["M9", 3.780, 126.071],
    ["M9", 3.780, 176.071],
    ["M9", 14.580, 26.071],
    ["M9", 14.580, 76.071],
    ["M9", 14.580, 126.071],
    ["M9", 14.580, 176.071],
    ["M9", 25.380, 26.071],
    ["M9", 25.380, 76.071],
    ["M9", 25.380, 126.071],
    ["M9", 25.380, 176.071],
    ["M9", 36.180, 26.071],
    ["M9", 36.180, 76.071],
    ["M9", 36.180, 126.071],
    ["M9", 36.180, 176.071],
    ["M9", 46.980, 26.071],
    ["M9", 46.980, 76.071],
    ["M9", 46.980, 126.071],
    ["M9", 46.980, 176.071],
    ["M9", 57.780, 26.071],
    ["M9", 57.780, 76.071],
    ["M9", 57.780, 126.071],
    ["M9", 57.780, 176.071],
    ["M9", 68.580, 26.071],
    ["M9", 68.580, 76.071],
    ["M9", 68.580, 126.071],
    ["M9", 68.580, 176.071],
    ["M9", 79.380, 26.071],
    ["M9", 79.380, 76.071],
    ["M9", 79.380, 126.071],
    ["M9", 79.380, 176.071],
    ["M9", 90.180, 26.071],
    ["M9", 90.180, 76.071],
    ["M9", 90.180, 126.071],
    ["M9", 90.180, 176.071],
    ["M9", 100.980, 26.071],
    ["M9", 100.980, 76.071],
    ["M9", 100.980, 126.071],
    ["M9", 100.980, 176.071],
    ["M9", 111.780, 26.071],
    ["M9", 111.780, 76.071],
    ["M9", 111.780, 126.071],
    ["M9", 111.780, 176.071],
    ["M9", 122.580, 26.071],
    ["M9", 122.580, 76.071],
    ["M9", 122.580, 126.071],
    ["M9", 122.580, 176.071],
    ["M9", 133.380, 26.071],
    ["M9", 133.380, 76.071],
    ["M9", 133.380, 126.071],
    ["M9", 133.380, 176.071],
    ["M9", 144.180, 26.071],
    ["M9", 144.180, 76.071],
    ["M9", 144.180, 126.071],
    ["M9", 144.180, 176.071],
    ["M9", 154.980, 26.071],
    ["M9", 154.980, 76.071],
    ["M9", 154.980, 126.071],
    ["M9", 154.980, 176.071],
    ["M9", 165.780, 26.071],
    ["M9", 165.780, 76.071],
    ["M9", 165.780, 126.071],
    ["M9", 165.780, 176.071],
    ["M9", 176.580, 26.071],
    ["M9", 176.580, 76.071],
    ["M9", 176.580, 126.071],
    ["M9", 176.580, 176.071],
    ["M9", 187.380, 26.071],
    ["M9", 187.380, 76.071],
    ["M9", 187.380, 126.071],
    ["M9", 187.380, 176.071],
    ["M9", 198.180, 26.071],
    ["M9", 198.180, 76.071],
    ["M9", 198.180, 126.071],
    ["M9", 198.180, 176.071],
    ["M9", 208.980, 26.071],
    ["M9", 208.980, 76.071],
    ["M9", 208.980, 126.071],
    ["M9", 208.980, 176.071],
    ["M9", 219.780, 26.071],
    ["M9", 219.780, 76.071],
    ["M9", 219.780, 126.071],
    ["M9", 219.780, 176.071],
    ["M9", 230.580, 26.071],
    ["M9", 230.580, 76.071],
    ["M9", 230.580, 126.071],
    ["M9", 230.580, 176.071],
    ["M9", 241.380, 26.071],
    ["M9", 241.380, 76.071],
    ["M9", 241.380, 126.071],
    ["M9", 241.380, 176.071],
    ["M9", 252.180, 26.071],
    ["M9", 252.180, 76.071],
    ["M9", 252.180, 126.071],
    ["M9", 252.180, 176.071],
    ["M9", 262.980, 26.071],
    ["M9", 262.980, 76.071],
    ["M9", 262.980, 126.071],
    ["M9", 262.980, 176.071],
    ["M9", 273.780, 26.071],
    ["M9", 273.780, 76.071],
    ["M9", 273.780, 126.071],
    ["M9", 273.780, 176.071],
    ["M9", 284.580, 26.071],
    ["M9", 284.580, 76.071],
    ["M9", 284.580, 126.071],
    ["M9", 284.580, 176.071],
    ["M9", 295.380, 26.071],
    ["M9", 295.380, 76.071],
    ["M9", 295.380, 126.071],
    ["M9", 295.380, 176.071],
    ["M9", 306.180, 26.071],
    ["M9", 306.180, 76.071],
    ["M9", 306.180, 126.071],
    ["M9", 306.180, 176.071],
    ["M9", 316.980, 26.071],
    ["M9", 316.980, 76.071],
    ["M9", 316.980, 126.071],
    ["M9", 316.980, 176.071],
    ["M9", 327.780, 26.071],
    ["M9", 327.780, 76.071],
    ["M9", 327.780, 126.071],
    ["M9", 327.780, 176.071],
    ["M9", 338.580, 26.071],
    ["M9", 338.580, 76.071],
    ["M9", 338.580, 126.071],
    ["M9", 338.580, 176.071],
    ["M9", 349.380, 26.071],
    ["M9", 349.380, 76.071],
    ["M9", 349.380, 126.071],
    ["M9", 349.380, 176.071],
    ["M9", 360.180, 26.071],
    ["M9", 360.180, 76.071],
    ["M9", 360.180, 126.071],
    ["M9", 360.180, 176.071],
    ["M9", 370.980, 26.071],
    ["M9", 370.980, 76.071],
    ["M9", 370.980, 126.071],
    ["M9", 370.980, 176.071],
    ["M9", 381.780, 26.071],
    ["M9", 381.780, 76.071],
    ["M9", 381.780, 126.071],
    ["M9", 381.780, 176.071],
    ["M9", 392.580, 26.071],
    ["M9", 392.580, 76.071],
    ["M9", 392.580, 126.071],
    ["M9", 392.580, 176.071],
    ["M9", 403.380, 26.071],
    ["M9", 403.380, 76.071],
    ["M9", 403.380, 126.071],
    ["M9", 403.380, 176.071],
    ["M9", 414.180, 26.071],
    ["M9", 414.180, 76.071],
    ["M9", 414.180, 126.071],
    ["M9", 414.180, 176.071],
    ["M9", 424.980, 26.071],
    ["M9", 424.980, 76.071],
    ["M9", 424.980, 126.071],
    ["M9", 424.980, 176.071],
    ["M9", 435.780, 26.071],
    ["M9", 435.780, 76.071],
    ["M9", 435.780, 126.071],
    ["M9", 435.780, 176.071],
    ["M9", 446.580, 26.071],
    ["M9", 446.580, 76.071],
    ["M9", 446.580, 126.071],
    ["M9", 446.580, 176.071],
    ["M9", 457.380, 26.071],
    ["M9", 457.380, 76.071],
    ["M9", 457.380, 126.071],
    ["M9", 457.380, 176.071],
    ["M9", 468.180, 26.071],
    ["M9", 468.180, 76.071],
    ["M9", 468.180, 126.071],
    ["M9", 468.180, 176.071],
]
sources.VSS = [
    ["M9", 9.180, 26.071],
    ["M9", 9.180, 76.071],
    ["M9", 9.180, 126.071],
    ["M9", 9.180, 176.071],
    ["M9", 19.980, 26.071],
    ["M9", 19.980, 76.071],
    ["M9", 19.980, 126.071],
    ["M9", 19.980, 176.071],
    ["M9", 30.780, 26.071],
    ["M9", 30.780, 76.071],
    ["M9", 30.780, 126.071],
    ["M9", 30.780, 176.071],
    ["M9", 41.580, 26.071],
    ["M9", 41.580, 76.071],
    ["M9", 41.580, 126.071],
    ["M9", 41.580, 176.071],
    ["M9", 52.380, 26.071],
    ["M9", 52.380, 76.071],
    ["M9", 52.380, 126.071],
    ["M9", 52.380, 176.071],
    ["M9", 63.180, 26.071],
    ["M9", 63.180, 76.071],
    ["M9", 63.180, 126.071],
    ["M9", 63.180, 176.071],
    ["M9", 73.980, 26.071],
    ["M9", 73.980, 76.071],
    ["M9", 73.980, 126.071],
    ["M9", 73.980, 176.071],
    ["M9", 84.780, 26.071],
    ["M9", 84.780, 76.071],
    ["M9", 84.780, 126.071],
    ["M9", 84.780, 176.071],
    ["M9", 95.580, 26.071],
    ["M9", 95.580, 76.071],
    ["M9", 95.580, 126.071],
    ["M9", 95.580, 176.071],
    ["M9", 106.380, 26.071],
    ["M9", 106.380, 76.071],
    ["M9", 106.380, 126.071],
    ["M9", 106.380, 176.071],
    ["M9", 117.180, 26.071],
    ["M9", 117.180, 76.071],
    ["M9", 117.180, 126.071],
    ["M9", 117.180, 176.071],
    ["M9", 127.980, 26.071],
    ["M9", 127.980, 76.071],
    ["M9", 127.980, 126.071],
    ["M9", 127.980, 176.071],
    ["M9", 138.780, 26.071],
    ["M9", 138.780, 76.071],
    ["M9", 138.780, 126.071],
    ["M9", 138.780, 176.071],
    ["M9", 149.580, 26.071],
    ["M9", 149.580, 76.071],
    ["M9", 149.580, 126.071],
    ["M9", 149.580, 176.071],
    ["M9", 160.380, 26.071],
    ["M9", 160.380, 76.071],
    ["M9", 160.380, 126.071],
    ["M9", 160.380, 176.071],
    ["M9", 171.180, 26.071],
    ["M9", 171.180, 76.071],
    ["M9", 171.180, 126.071],
    ["M9", 171.180, 176.071],
    ["M9", 181.980, 26.071],
    ["M9", 181.980, 76.071],
    ["M9", 181.980, 126.071],
    ["M9", 181.980, 176.071],
    ["M9", 192.780, 26.071],
    ["M9", 192.780, 76.071],
    ["M9", 192.780, 126.071],
    ["M9", 192.780, 176.071],
    ["M9", 203.580, 26.071],
    ["M9", 203.580, 76.071],
    ["M9", 203.580, 126.071],
    ["M9", 203.580, 176.071],
    ["M9", 214.380, 26.071],
    ["M9", 214.380, 76.071],
    ["M9", 214.380, 126.071],
    ["M9", 214.380, 176.071],
    ["M9", 225.180, 26.071],
    ["M9", 225.180, 76.071],
    ["M9", 225.180, 126.071],
    ["M9", 225.180, 176.071],
    ["M9", 235.980, 26.071],
    ["M9", 235.980, 76.071],
    ["M9", 235.980, 126.071],
    ["M9", 235.980, 176.071],
    ["M9", 246.780, 26.071],
    ["M9", 246.780, 76.071],
    ["M9", 246.780, 126.071],
    ["M9", 246.780, 176.071],
    ["M9", 257.580, 26.071],
    ["M9", 257.580, 76.071],
    ["M9", 257.580, 126.071],
    ["M9", 257.580, 176.071],
    ["M9", 268.380, 26.071],
    ["M9", 268.380, 76.071],
    ["M9", 268.380, 126.071],
    ["M9", 268.380, 176.071],
    ["M9", 279.180, 26.071],
    ["M9", 279.180, 76.071],
    ["M9", 279.180, 126.071],
    ["M9", 279.180, 176.071],
    ["M9", 289.980, 26.071],
    ["M9", 289.980, 76.071],
    ["M9", 289.980, 126.071],
    ["M9", 289.980, 176.071],
    ["M9", 300.780, 26.071],
    ["M9", 300.780, 76.071],
    ["M9", 300.780, 126.071],
    ["M9", 300.780, 176.071],
    ["M9", 311.580, 26.071],
    ["M9", 311.580, 76.071],
    ["M9", 311.580, 126.071],
    ["M9", 311.580, 176.071],
    ["M9", 322.380, 26.071],
    ["M9", 322.380, 76.071],
    ["M9", 322.380, 126.071],
    ["M9", 322.380, 176.071],
    ["M9", 333.180, 26.071],
    ["M9", 333.180, 76.071],
    ["M9", 333.180, 126.071],
    ["M9", 333.180, 176.071],
    ["M9", 343.980, 26.071],
    ["M9", 343.980, 76.071],
    ["M9", 343.980, 126.071],
    ["M9", 343.980, 176.071],
    ["M9", 354.780, 26.071],
    ["M9", 354.780, 76.071],
    ["M9", 354.780, 126.071],
    ["M9", 354.780, 176.071],
    ["M9", 365.580, 26.071],
    ["M9", 365.580, 76.071],
    ["M9", 365.580, 126.071],
    ["M9", 365.580, 176.071],
    ["M9", 376.380, 26.071],
    ["M9", 376.380, 76.071],
    ["M9", 376.380, 126.071],
    ["M9", 376.380, 176.071],
    ["M9", 387.180, 26.071],
    ["M9", 387.180, 76.071],
    ["M9", 387.180, 126.071],
    ["M9", 387.180, 176.071],
    ["M9", 397.980, 26.071],
    ["M9", 397.980, 76.071],
    ["M9", 397.980, 126.071],
    ["M9", 397.980, 176.071],
    ["M9", 408.780, 26.071],
    ["M9", 408.780, 76.071],
    ["M9", 408.780, 126.071],
    ["M9", 408.780, 176.071],
    ["M9", 419.580, 26.071],
    ["M9", 419.580, 76.071],
    ["M9", 419.580, 126.071],
    ["M9", 419.580, 176.071],
    ["M9", 430.380, 26.071],
    ["M9", 430.380, 76.071],
    ["M9", 430.380, 126.071],
    ["M9", 430.380, 176.071],
    ["M9", 441.180, 26.071],
    ["M9", 441.180, 76.071],
    ["M9", 441.180, 126.071],
    ["M9", 441.180, 176.071],
    ["M9", 451.980, 26.071],
    ["M9", 451.980, 76.071],
    ["M9", 451.980, 126.071],
    ["M9", 451.980, 176.071],
    ["M9", 462.780, 26.071],
    ["M9", 462.780, 76.071],
    ["M9", 462.780, 126.071],
    ["M9", 462.780, 176.071],
    ["M9", 473.580, 26.071],
    ["M9", 473.580, 76.071],
    ["M9", 473.580, 126.071],
    ["M9", 473.580, 176.071],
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
