# release 1.1 judged over the workload's burst, cycles 48 to 408, in which
# seven banks are written and one is read in every cycle (run 017); the name
# stays oqb-eco, since an included file's name cannot be overridden
include = ["signoff/oqb_eco.toml"]

# falling edges before cycle 48 and after cycle 408, at 1.176 ns
[power]
from_ns = 55.272
to_ns = 479.808
