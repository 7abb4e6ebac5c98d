include = ["signoff/nukus_dpc_compact.limits.toml", "signoff/nukus_dpc_shared.toml"]
design = "design.json"

# The compact derivative of release 1.3 (version 2.0): one synthesis with 1.3, and its own layout.
[files]
synth = "build/flow/synth/nukus_dpc.v"
def = "build/compact/flow/eco.def"
gds = "build/compact/flow/nukus_dpc.gds"

# TARGETS
# The derivative keeps the targets of release 1.3: it closes at 800 ps, and keeps 1.2's energy per
# sample on the same workload, 3.617 pJ, which is 36.2 mW at 10 GS/s. Its outline goal is locked.
[[goal]]
figure = "period_ns"
max = 0.800

[[goal]]
figure = "power_mw"
max = 36.2

# POWER
# Each supply is fed where its M9 straps, the block's supply pins, leave the core at the north and
# south edges, which is where the top's straps join them. The points are those that the grid stage
# lists in build/compact/flow/reports/pdn/supply_sources.rpt.
[power]
sources.VDD = [
  ["M9", 137.039, 2.951], ["M9", 137.039, 109.639],
  ["M9", 131.639, 2.951], ["M9", 131.639, 109.639],
  ["M9", 126.239, 2.951], ["M9", 126.239, 109.639],
  ["M9", 120.839, 2.951], ["M9", 120.839, 109.639],
  ["M9", 115.439, 2.951], ["M9", 115.439, 109.639],
  ["M9", 110.039, 2.951], ["M9", 110.039, 109.639],
  ["M9", 104.639, 2.951], ["M9", 104.639, 109.639],
  ["M9", 99.239, 2.951], ["M9", 99.239, 109.639],
  ["M9", 93.839, 2.951], ["M9", 93.839, 109.639],
  ["M9", 88.439, 2.951], ["M9", 88.439, 109.639],
  ["M9", 83.039, 2.951], ["M9", 83.039, 109.639],
  ["M9", 77.639, 2.951], ["M9", 77.639, 109.639],
  ["M9", 72.239, 2.951], ["M9", 72.239, 109.639],
  ["M9", 66.839, 2.951], ["M9", 66.839, 109.639],
  ["M9", 61.439, 2.951], ["M9", 61.439, 109.639],
  ["M9", 56.039, 2.951], ["M9", 56.039, 109.639],
  ["M9", 50.639, 2.951], ["M9", 50.639, 109.639],
  ["M9", 45.239, 2.951], ["M9", 45.239, 109.639],
  ["M9", 39.839, 2.951], ["M9", 39.839, 109.639],
  ["M9", 34.439, 2.951], ["M9", 34.439, 109.639],
  ["M9", 29.039, 2.951], ["M9", 29.039, 109.639],
  ["M9", 23.639, 2.951], ["M9", 23.639, 109.639],
  ["M9", 18.239, 2.951], ["M9", 18.239, 109.639],
  ["M9", 12.839, 2.951], ["M9", 12.839, 109.639],
  ["M9", 7.439, 2.951], ["M9", 7.439, 109.639],
]
sources.VSS = [
  ["M9", 139.839, 2.951], ["M9", 139.839, 109.639],
  ["M9", 134.439, 2.951], ["M9", 134.439, 109.639],
  ["M9", 129.039, 2.951], ["M9", 129.039, 109.639],
  ["M9", 123.639, 2.951], ["M9", 123.639, 109.639],
  ["M9", 118.239, 2.951], ["M9", 118.239, 109.639],
  ["M9", 112.839, 2.951], ["M9", 112.839, 109.639],
  ["M9", 107.439, 2.951], ["M9", 107.439, 109.639],
  ["M9", 102.039, 2.951], ["M9", 102.039, 109.639],
  ["M9", 96.639, 2.951], ["M9", 96.639, 109.639],
  ["M9", 91.239, 2.951], ["M9", 91.239, 109.639],
  ["M9", 85.839, 2.951], ["M9", 85.839, 109.639],
  ["M9", 80.439, 2.951], ["M9", 80.439, 109.639],
  ["M9", 75.039, 2.951], ["M9", 75.039, 109.639],
  ["M9", 69.639, 2.951], ["M9", 69.639, 109.639],
  ["M9", 64.239, 2.951], ["M9", 64.239, 109.639],
  ["M9", 58.839, 2.951], ["M9", 58.839, 109.639],
  ["M9", 53.439, 2.951], ["M9", 53.439, 109.639],
  ["M9", 48.039, 2.951], ["M9", 48.039, 109.639],
  ["M9", 42.639, 2.951], ["M9", 42.639, 109.639],
  ["M9", 37.239, 2.951], ["M9", 37.239, 109.639],
  ["M9", 31.839, 2.951], ["M9", 31.839, 109.639],
  ["M9", 26.439, 2.951], ["M9", 26.439, 109.639],
  ["M9", 21.039, 2.951], ["M9", 21.039, 109.639],
  ["M9", 15.639, 2.951], ["M9", 15.639, 109.639],
  ["M9", 10.239, 2.951], ["M9", 10.239, 109.639],
  ["M9", 4.839, 2.951], ["M9", 4.839, 109.639],
]
