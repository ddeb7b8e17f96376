# Selfheal-RKE top sign-off in shift mode
include = ["signoff/rke_top.common.toml", "signoff/rke_top.bumps.toml"]

# Power while shifting
[power]
mode = "shift"
workload = "test=shift"

# Each partition draws its own shift-mode power, 15.53 mW in the partition's
# shift run on its signed-off database (signoff/rke_part_shift.toml, run
# part-shift-8).
macro_mw.rke_part = 15.53
