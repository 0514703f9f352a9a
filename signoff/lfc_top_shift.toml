# Markdale-LFC block sign-off, shift power
include = "signoff/lfc_top.toml"
name = "lfc_top-shift"

# The second IR workload: the scan run's shift window, with a new random bit on every scan
# input at each edge of its phase, so that about half of the chain flops toggle
[power]
mode = "shift"
workload = "test=scan"
from_ns = "shift_power_start_ns"
to_ns = "shift_power_end_ns"
