# release 1.2 judged over the workload's burst, cycles 48 to 408, as release
# 1.1 is by signoff/oqb_eco_burst.toml (make LP=1 power-burst)
include = ["signoff/oqb_lp.toml"]

[power]
from_ns = 55.272
to_ns = 479.808
