include = "signoff/dhub.toml"

# PEAK LOAD
# The window is the fourth source frame of the workload run, from the first pixel on all three panel
# ports to the end of the frame's last packet, while the link runs at full rate. Run it with --only
# power,ir, because the release 2.0 power goal keeps the whole run of signoff/dhub.toml as its basis.
# scripts/power_window.py finds the window at the pins and checks this one against it.
[power]
from_ns = 681787
to_ns = 786295
