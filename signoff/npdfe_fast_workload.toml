# ---------------------------------------------------------------------------
# npdfe_fast_workload.toml   power workload of the speed grade at 160 MHz
# ---------------------------------------------------------------------------

[power]
workload = "test=workload,period_ns=6.25"
from_ns  = "load_from_ns"
to_ns    = "load_to_ns"
