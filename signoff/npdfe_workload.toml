# ---------------------------------------------------------------------------
# npdfe_workload.toml   power workload of the blocks at 133 MHz
# ---------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "load_from_ns"
to_ns    = "load_to_ns"
