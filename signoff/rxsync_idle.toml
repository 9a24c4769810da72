# rxsync idle-listening power
#
# This configuration takes the top's files, modes, macros, inserted ports and
# grid feed points from signoff/rxsync.toml by including it, so that the two
# never differ, and runs the power check alone on another workload:
#
#   signoff run signoff/rxsync_idle.toml --only power --out build/signoff/rxsync_idle
#
# Each lane counts with the power_mw of its own sign-off run on the lane
# bench's workload, so the top's own idle power is power_mw less four times
# that figure (make idle-power). It is recorded with no bound and must not
# rise (rxsync specification, Release 1.5: power recovery at 1.1 GHz). The
# lane's idle power is not measured, because the lane bench has no idle run.
include = ["signoff/rxsync.limits.toml", "signoff/rxsync.toml"]
name = "rxsync_idle"

# Noise run of the top bench, over the noise samples alone
#
# The times follow from the bench (run_noise, power_up, configure) and from
# the noise case (tests/cases/noise.exp.hex: 8000 samples, no packet):
#   - The APB, sample and core resets end at 193.6, 194.9 and 195.6 ns.
#   - An ID read and nine writes (six REF words, REF_OFFSET, STREAM_LEN and
#     CTRL.ENABLE) take 60 ns each on pclk, and the last completes at 833.6 ns.
#     An access completes only after the core has taken it.
#   - The first noise sample is driven on the next clk_sample edge, at
#     835.7 ns. The simulator runs clk_sample at 3.126 ns, so the 8000
#     samples end at 835.7 + 8000 x 3.126 = 25843.7 ns.
#   - After status and statistics reads and a sample reset, the first sample
#     of the low-SNR packet arrives at 26343.8 ns.
# The window opens 1.66 us (532 samples) after the first noise sample, when
# the autocorrelator's delay line and the 256-entry histories hold noise
# alone, and closes 0.34 us (110 samples) before the last one ends, so that
# a change of a few pclk cycles in the register accesses ahead of the noise
# still leaves it on noise alone. No register access falls in the window,
# and workload_ns becomes its length, 23000 ns.
[power]
workload = "+test=noise +verilator+error+limit+100"
from_ns = 2500.0
to_ns = 25500.0
