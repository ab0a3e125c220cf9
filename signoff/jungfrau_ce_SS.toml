# Power and static IR of the signed-off database at the SS corner, beside the main run's typical one.
# It judges the same database, workload, feed points and SRAM power as signoff/jungfrau_ce.toml,
# which it includes whole, and only moves sign-off's power corner. Its own name keeps its rows in
# signoff/pending apart from the main run's. Run it with --only power,ir and an --out of its own.
include = ["signoff/jungfrau_ce.toml"]
name = "jungfrau_ce-SS"

[power]
corner = "SS"
