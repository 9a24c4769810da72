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

# Port budgets of the partition (rxsync specification, Floorplan): the top
# keeps 550 ps of each lane boundary path, and rx_* carry the top's sample
# input delay and its route to the lane.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 1.45]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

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

# The lane's grid is fed only where the top's M8 straps cross its M5
# straps (rxsync specification, Power). The lists below are generated: the
# power grid stage writes the points to build/rxsync_lane/power_sources.txt,
# and make power-sources (flow/power_sources.py) copies them here.
[power]
sources.VDD = [
    ["M5", 2.430, 2.700],
    ["M5", 2.430, 13.500],
    ["M5", 2.430, 24.300],
    ["M5", 2.430, 35.100],
    ["M5", 2.430, 45.900],
    ["M5", 2.430, 56.700],
    ["M5", 2.430, 67.500],
    ["M5", 2.430, 78.300],
    ["M5", 2.430, 89.100],
    ["M5", 2.430, 99.900],
    ["M5", 2.430, 110.700],
    ["M5", 7.830, 2.700],
    ["M5", 7.830, 13.500],
    ["M5", 7.830, 24.300],
    ["M5", 7.830, 35.100],
    ["M5", 7.830, 45.900],
    ["M5", 7.830, 56.700],
    ["M5", 7.830, 67.500],
    ["M5", 7.830, 78.300],
    ["M5", 7.830, 89.100],
    ["M5", 7.830, 99.900],
    ["M5", 7.830, 110.700],
    ["M5", 13.230, 2.700],
    ["M5", 13.230, 13.500],
    ["M5", 13.230, 24.300],
    ["M5", 13.230, 35.100],
    ["M5", 13.230, 45.900],
    ["M5", 13.230, 56.700],
    ["M5", 13.230, 67.500],
    ["M5", 13.230, 78.300],
    ["M5", 13.230, 89.100],
    ["M5", 13.230, 99.900],
    ["M5", 13.230, 110.700],
    ["M5", 18.630, 2.700],
    ["M5", 18.630, 13.500],
    ["M5", 18.630, 24.300],
    ["M5", 18.630, 35.100],
    ["M5", 18.630, 45.900],
    ["M5", 18.630, 56.700],
    ["M5", 18.630, 67.500],
    ["M5", 18.630, 78.300],
    ["M5", 18.630, 89.100],
    ["M5", 18.630, 99.900],
    ["M5", 18.630, 110.700],
    ["M5", 24.030, 2.700],
    ["M5", 24.030, 13.500],
    ["M5", 24.030, 24.300],
    ["M5", 24.030, 35.100],
    ["M5", 24.030, 45.900],
    ["M5", 24.030, 56.700],
    ["M5", 24.030, 67.500],
    ["M5", 24.030, 78.300],
    ["M5", 24.030, 89.100],
    ["M5", 24.030, 99.900],
    ["M5", 24.030, 110.700],
    ["M5", 29.430, 2.700],
    ["M5", 29.430, 13.500],
    ["M5", 29.430, 24.300],
    ["M5", 29.430, 35.100],
    ["M5", 29.430, 45.900],
    ["M5", 29.430, 56.700],
    ["M5", 29.430, 67.500],
    ["M5", 29.430, 78.300],
    ["M5", 29.430, 89.100],
    ["M5", 29.430, 99.900],
    ["M5", 29.430, 110.700],
    ["M5", 34.830, 2.700],
    ["M5", 34.830, 13.500],
    ["M5", 34.830, 24.300],
    ["M5", 34.830, 35.100],
    ["M5", 34.830, 45.900],
    ["M5", 34.830, 56.700],
    ["M5", 34.830, 67.500],
    ["M5", 34.830, 78.300],
    ["M5", 34.830, 89.100],
    ["M5", 34.830, 99.900],
    ["M5", 34.830, 110.700],
    ["M5", 40.230, 2.700],
    ["M5", 40.230, 13.500],
    ["M5", 40.230, 24.300],
    ["M5", 40.230, 35.100],
    ["M5", 40.230, 45.900],
    ["M5", 40.230, 56.700],
    ["M5", 40.230, 67.500],
    ["M5", 40.230, 78.300],
    ["M5", 40.230, 89.100],
    ["M5", 40.230, 99.900],
    ["M5", 40.230, 110.700],
    ["M5", 45.630, 2.700],
    ["M5", 45.630, 13.500],
    ["M5", 45.630, 24.300],
    ["M5", 45.630, 35.100],
    ["M5", 45.630, 45.900],
    ["M5", 45.630, 56.700],
    ["M5", 45.630, 67.500],
    ["M5", 45.630, 78.300],
    ["M5", 45.630, 89.100],
    ["M5", 45.630, 99.900],
    ["M5", 45.630, 110.700],
    ["M5", 51.030, 2.700],
    ["M5", 51.030, 13.500],
    ["M5", 51.030, 24.300],
    ["M5", 51.030, 35.100],
    ["M5", 51.030, 45.900],
    ["M5", 51.030, 56.700],
    ["M5", 51.030, 67.500],
    ["M5", 51.030, 78.300],
    ["M5", 51.030, 89.100],
    ["M5", 51.030, 99.900],
    ["M5", 51.030, 110.700],
    ["M5", 56.430, 2.700],
    ["M5", 56.430, 13.500],
    ["M5", 56.430, 24.300],
    ["M5", 56.430, 35.100],
    ["M5", 56.430, 45.900],
    ["M5", 56.430, 56.700],
    ["M5", 56.430, 67.500],
    ["M5", 56.430, 78.300],
    ["M5", 56.430, 89.100],
    ["M5", 56.430, 99.900],
    ["M5", 56.430, 110.700],
    ["M5", 61.830, 2.700],
    ["M5", 61.830, 13.500],
    ["M5", 61.830, 24.300],
    ["M5", 61.830, 35.100],
    ["M5", 61.830, 45.900],
    ["M5", 61.830, 56.700],
    ["M5", 61.830, 67.500],
    ["M5", 61.830, 78.300],
    ["M5", 61.830, 89.100],
    ["M5", 61.830, 99.900],
    ["M5", 61.830, 110.700],
    ["M5", 67.230, 2.700],
    ["M5", 67.230, 13.500],
    ["M5", 67.230, 24.300],
    ["M5", 67.230, 35.100],
    ["M5", 67.230, 45.900],
    ["M5", 67.230, 56.700],
    ["M5", 67.230, 67.500],
    ["M5", 67.230, 78.300],
    ["M5", 67.230, 89.100],
    ["M5", 67.230, 99.900],
    ["M5", 67.230, 110.700],
    ["M5", 72.630, 2.700],
    ["M5", 72.630, 13.500],
    ["M5", 72.630, 24.300],
    ["M5", 72.630, 35.100],
    ["M5", 72.630, 45.900],
    ["M5", 72.630, 56.700],
    ["M5", 72.630, 67.500],
    ["M5", 72.630, 78.300],
    ["M5", 72.630, 89.100],
    ["M5", 72.630, 99.900],
    ["M5", 72.630, 110.700],
    ["M5", 78.030, 2.700],
    ["M5", 78.030, 13.500],
    ["M5", 78.030, 24.300],
    ["M5", 78.030, 35.100],
    ["M5", 78.030, 45.900],
    ["M5", 78.030, 56.700],
    ["M5", 78.030, 67.500],
    ["M5", 78.030, 78.300],
    ["M5", 78.030, 89.100],
    ["M5", 78.030, 99.900],
    ["M5", 78.030, 110.700],
    ["M5", 83.430, 2.700],
    ["M5", 83.430, 13.500],
    ["M5", 83.430, 24.300],
    ["M5", 83.430, 35.100],
    ["M5", 83.430, 45.900],
    ["M5", 83.430, 56.700],
    ["M5", 83.430, 67.500],
    ["M5", 83.430, 78.300],
    ["M5", 83.430, 89.100],
    ["M5", 83.430, 99.900],
    ["M5", 83.430, 110.700],
    ["M5", 88.830, 2.700],
    ["M5", 88.830, 13.500],
    ["M5", 88.830, 24.300],
    ["M5", 88.830, 35.100],
    ["M5", 88.830, 45.900],
    ["M5", 88.830, 56.700],
    ["M5", 88.830, 67.500],
    ["M5", 88.830, 78.300],
    ["M5", 88.830, 89.100],
    ["M5", 88.830, 99.900],
    ["M5", 88.830, 110.700],
    ["M5", 94.230, 2.700],
    ["M5", 94.230, 13.500],
    ["M5", 94.230, 24.300],
    ["M5", 94.230, 35.100],
    ["M5", 94.230, 45.900],
    ["M5", 94.230, 56.700],
    ["M5", 94.230, 67.500],
    ["M5", 94.230, 78.300],
    ["M5", 94.230, 89.100],
    ["M5", 94.230, 99.900],
    ["M5", 94.230, 110.700],
    ["M5", 99.630, 2.700],
    ["M5", 99.630, 13.500],
    ["M5", 99.630, 24.300],
    ["M5", 99.630, 35.100],
    ["M5", 99.630, 45.900],
    ["M5", 99.630, 56.700],
    ["M5", 99.630, 67.500],
    ["M5", 99.630, 78.300],
    ["M5", 99.630, 89.100],
    ["M5", 99.630, 99.900],
    ["M5", 99.630, 110.700],
    ["M5", 105.030, 2.700],
    ["M5", 105.030, 13.500],
    ["M5", 105.030, 24.300],
    ["M5", 105.030, 35.100],
    ["M5", 105.030, 45.900],
    ["M5", 105.030, 56.700],
    ["M5", 105.030, 67.500],
    ["M5", 105.030, 78.300],
    ["M5", 105.030, 89.100],
    ["M5", 105.030, 99.900],
    ["M5", 105.030, 110.700],
]
sources.VSS = [
    ["M5", 5.130, 8.100],
    ["M5", 5.130, 18.900],
    ["M5", 5.130, 29.700],
    ["M5", 5.130, 40.500],
    ["M5", 5.130, 51.300],
    ["M5", 5.130, 62.100],
    ["M5", 5.130, 72.900],
    ["M5", 5.130, 83.700],
    ["M5", 5.130, 94.500],
    ["M5", 5.130, 105.300],
    ["M5", 10.530, 8.100],
    ["M5", 10.530, 18.900],
    ["M5", 10.530, 29.700],
    ["M5", 10.530, 40.500],
    ["M5", 10.530, 51.300],
    ["M5", 10.530, 62.100],
    ["M5", 10.530, 72.900],
    ["M5", 10.530, 83.700],
    ["M5", 10.530, 94.500],
    ["M5", 10.530, 105.300],
    ["M5", 15.930, 8.100],
    ["M5", 15.930, 18.900],
    ["M5", 15.930, 29.700],
    ["M5", 15.930, 40.500],
    ["M5", 15.930, 51.300],
    ["M5", 15.930, 62.100],
    ["M5", 15.930, 72.900],
    ["M5", 15.930, 83.700],
    ["M5", 15.930, 94.500],
    ["M5", 15.930, 105.300],
    ["M5", 21.330, 8.100],
    ["M5", 21.330, 18.900],
    ["M5", 21.330, 29.700],
    ["M5", 21.330, 40.500],
    ["M5", 21.330, 51.300],
    ["M5", 21.330, 62.100],
    ["M5", 21.330, 72.900],
    ["M5", 21.330, 83.700],
    ["M5", 21.330, 94.500],
    ["M5", 21.330, 105.300],
    ["M5", 26.730, 8.100],
    ["M5", 26.730, 18.900],
    ["M5", 26.730, 29.700],
    ["M5", 26.730, 40.500],
    ["M5", 26.730, 51.300],
    ["M5", 26.730, 62.100],
    ["M5", 26.730, 72.900],
    ["M5", 26.730, 83.700],
    ["M5", 26.730, 94.500],
    ["M5", 26.730, 105.300],
    ["M5", 32.130, 8.100],
    ["M5", 32.130, 18.900],
    ["M5", 32.130, 29.700],
    ["M5", 32.130, 40.500],
    ["M5", 32.130, 51.300],
    ["M5", 32.130, 62.100],
    ["M5", 32.130, 72.900],
    ["M5", 32.130, 83.700],
    ["M5", 32.130, 94.500],
    ["M5", 32.130, 105.300],
    ["M5", 37.530, 8.100],
    ["M5", 37.530, 18.900],
    ["M5", 37.530, 29.700],
    ["M5", 37.530, 40.500],
    ["M5", 37.530, 51.300],
    ["M5", 37.530, 62.100],
    ["M5", 37.530, 72.900],
    ["M5", 37.530, 83.700],
    ["M5", 37.530, 94.500],
    ["M5", 37.530, 105.300],
    ["M5", 42.930, 8.100],
    ["M5", 42.930, 18.900],
    ["M5", 42.930, 29.700],
    ["M5", 42.930, 40.500],
    ["M5", 42.930, 51.300],
    ["M5", 42.930, 62.100],
    ["M5", 42.930, 72.900],
    ["M5", 42.930, 83.700],
    ["M5", 42.930, 94.500],
    ["M5", 42.930, 105.300],
    ["M5", 48.330, 8.100],
    ["M5", 48.330, 18.900],
    ["M5", 48.330, 29.700],
    ["M5", 48.330, 40.500],
    ["M5", 48.330, 51.300],
    ["M5", 48.330, 62.100],
    ["M5", 48.330, 72.900],
    ["M5", 48.330, 83.700],
    ["M5", 48.330, 94.500],
    ["M5", 48.330, 105.300],
    ["M5", 53.730, 8.100],
    ["M5", 53.730, 18.900],
    ["M5", 53.730, 29.700],
    ["M5", 53.730, 40.500],
    ["M5", 53.730, 51.300],
    ["M5", 53.730, 62.100],
    ["M5", 53.730, 72.900],
    ["M5", 53.730, 83.700],
    ["M5", 53.730, 94.500],
    ["M5", 53.730, 105.300],
    ["M5", 59.130, 8.100],
    ["M5", 59.130, 18.900],
    ["M5", 59.130, 29.700],
    ["M5", 59.130, 40.500],
    ["M5", 59.130, 51.300],
    ["M5", 59.130, 62.100],
    ["M5", 59.130, 72.900],
    ["M5", 59.130, 83.700],
    ["M5", 59.130, 94.500],
    ["M5", 59.130, 105.300],
    ["M5", 64.530, 8.100],
    ["M5", 64.530, 18.900],
    ["M5", 64.530, 29.700],
    ["M5", 64.530, 40.500],
    ["M5", 64.530, 51.300],
    ["M5", 64.530, 62.100],
    ["M5", 64.530, 72.900],
    ["M5", 64.530, 83.700],
    ["M5", 64.530, 94.500],
    ["M5", 64.530, 105.300],
    ["M5", 69.930, 8.100],
    ["M5", 69.930, 18.900],
    ["M5", 69.930, 29.700],
    ["M5", 69.930, 40.500],
    ["M5", 69.930, 51.300],
    ["M5", 69.930, 62.100],
    ["M5", 69.930, 72.900],
    ["M5", 69.930, 83.700],
    ["M5", 69.930, 94.500],
    ["M5", 69.930, 105.300],
    ["M5", 75.330, 8.100],
    ["M5", 75.330, 18.900],
    ["M5", 75.330, 29.700],
    ["M5", 75.330, 40.500],
    ["M5", 75.330, 51.300],
    ["M5", 75.330, 62.100],
    ["M5", 75.330, 72.900],
    ["M5", 75.330, 83.700],
    ["M5", 75.330, 94.500],
    ["M5", 75.330, 105.300],
    ["M5", 80.730, 8.100],
    ["M5", 80.730, 18.900],
    ["M5", 80.730, 29.700],
    ["M5", 80.730, 40.500],
    ["M5", 80.730, 51.300],
    ["M5", 80.730, 62.100],
    ["M5", 80.730, 72.900],
    ["M5", 80.730, 83.700],
    ["M5", 80.730, 94.500],
    ["M5", 80.730, 105.300],
    ["M5", 86.130, 8.100],
    ["M5", 86.130, 18.900],
    ["M5", 86.130, 29.700],
    ["M5", 86.130, 40.500],
    ["M5", 86.130, 51.300],
    ["M5", 86.130, 62.100],
    ["M5", 86.130, 72.900],
    ["M5", 86.130, 83.700],
    ["M5", 86.130, 94.500],
    ["M5", 86.130, 105.300],
    ["M5", 91.530, 8.100],
    ["M5", 91.530, 18.900],
    ["M5", 91.530, 29.700],
    ["M5", 91.530, 40.500],
    ["M5", 91.530, 51.300],
    ["M5", 91.530, 62.100],
    ["M5", 91.530, 72.900],
    ["M5", 91.530, 83.700],
    ["M5", 91.530, 94.500],
    ["M5", 91.530, 105.300],
    ["M5", 96.930, 8.100],
    ["M5", 96.930, 18.900],
    ["M5", 96.930, 29.700],
    ["M5", 96.930, 40.500],
    ["M5", 96.930, 51.300],
    ["M5", 96.930, 62.100],
    ["M5", 96.930, 72.900],
    ["M5", 96.930, 83.700],
    ["M5", 96.930, 94.500],
    ["M5", 96.930, 105.300],
    ["M5", 102.330, 8.100],
    ["M5", 102.330, 18.900],
    ["M5", 102.330, 29.700],
    ["M5", 102.330, 40.500],
    ["M5", 102.330, 51.300],
    ["M5", 102.330, 62.100],
    ["M5", 102.330, 72.900],
    ["M5", 102.330, 83.700],
    ["M5", 102.330, 94.500],
    ["M5", 102.330, 105.300],
]

# Crossings of the sample FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.overflow_flag", "u_fifo.read_gray", "u_fifo.write_gray"]
reason = "Gray-coded pointers and the overflow level, each bit through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["sample_reset_in"]
reason = "the write side's registered reset, brought into the core domain so that the read side holds itself empty"

# The read enable is the top's sample step, which the top issues only when
# every lane's level, taken from the synchronized Gray write pointer, shows
# three samples or more, so the enable does not follow from a synchronizer
# inside the lane and the scheme cannot be traced here.
[[crossing]]
scheme = "other"
from = ["u_fifo.g_entry[*].value"]
to = ["u_fifo.read_data"]
reason = "a FIFO word is read only on a sample step, issued when the synchronized write pointer shows it written; it stays unchanged until read"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "part of the partition's scan interface; the lane has no reset synchronizer for it to bypass, since every lane reset comes registered from the top"
