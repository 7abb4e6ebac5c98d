include = ["signoff/nukus_dpc.limits.toml", "signoff/nukus_dpc_shared.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/nukus_dpc.v"
def = "build/flow/eco.def"
gds = "build/flow/nukus_dpc.gds"

# RELEASE TARGETS
# Release 1.3 is the 1.25 GHz grade of 1.2. It closes at 800 ps, under the limits' ceiling of 909 ps, and
# keeps 1.2's energy per sample on the same workload, 3.617 pJ, which is 36.2 mW at 10 GS/s.
[[goal]]
figure = "period_ns"
max = 0.800

[[goal]]
figure = "power_mw"
max = 36.2

# POWER
# Each supply is fed where its M9 straps, the block's supply pins, leave the core at the north and
# south edges, which is where the top's straps join them. The points are those that the grid stage
# lists in build/flow/reports/pdn/supply_sources.rpt.
[power]
sources.VDD = [
  ["M9", 163.229, 2.951], ["M9", 163.229, 109.639],
  ["M9", 157.829, 2.951], ["M9", 157.829, 109.639],
  ["M9", 152.429, 2.951], ["M9", 152.429, 109.639],
  ["M9", 147.029, 2.951], ["M9", 147.029, 109.639],
  ["M9", 141.629, 2.951], ["M9", 141.629, 109.639],
  ["M9", 136.229, 2.951], ["M9", 136.229, 109.639],
  ["M9", 130.829, 2.951], ["M9", 130.829, 109.639],
  ["M9", 125.429, 2.951], ["M9", 125.429, 109.639],
  ["M9", 120.029, 2.951], ["M9", 120.029, 109.639],
  ["M9", 114.629, 2.951], ["M9", 114.629, 109.639],
  ["M9", 109.229, 2.951], ["M9", 109.229, 109.639],
  ["M9", 103.829, 2.951], ["M9", 103.829, 109.639],
  ["M9", 98.429, 2.951], ["M9", 98.429, 109.639],
  ["M9", 93.029, 2.951], ["M9", 93.029, 109.639],
  ["M9", 87.629, 2.951], ["M9", 87.629, 109.639],
  ["M9", 82.229, 2.951], ["M9", 82.229, 109.639],
  ["M9", 76.829, 2.951], ["M9", 76.829, 109.639],
  ["M9", 71.429, 2.951], ["M9", 71.429, 109.639],
  ["M9", 66.029, 2.951], ["M9", 66.029, 109.639],
  ["M9", 60.629, 2.951], ["M9", 60.629, 109.639],
  ["M9", 55.229, 2.951], ["M9", 55.229, 109.639],
  ["M9", 49.829, 2.951], ["M9", 49.829, 109.639],
  ["M9", 44.429, 2.951], ["M9", 44.429, 109.639],
  ["M9", 39.029, 2.951], ["M9", 39.029, 109.639],
  ["M9", 33.629, 2.951], ["M9", 33.629, 109.639],
  ["M9", 28.229, 2.951], ["M9", 28.229, 109.639],
  ["M9", 22.829, 2.951], ["M9", 22.829, 109.639],
  ["M9", 17.429, 2.951], ["M9", 17.429, 109.639],
  ["M9", 12.029, 2.951], ["M9", 12.029, 109.639],
  ["M9", 6.629, 2.951], ["M9", 6.629, 109.639],
]
sources.VSS = [
  ["M9", 166.029, 2.951], ["M9", 166.029, 109.639],
  ["M9", 160.629, 2.951], ["M9", 160.629, 109.639],
  ["M9", 155.229, 2.951], ["M9", 155.229, 109.639],
  ["M9", 149.829, 2.951], ["M9", 149.829, 109.639],
  ["M9", 144.429, 2.951], ["M9", 144.429, 109.639],
  ["M9", 139.029, 2.951], ["M9", 139.029, 109.639],
  ["M9", 133.629, 2.951], ["M9", 133.629, 109.639],
  ["M9", 128.229, 2.951], ["M9", 128.229, 109.639],
  ["M9", 122.829, 2.951], ["M9", 122.829, 109.639],
  ["M9", 117.429, 2.951], ["M9", 117.429, 109.639],
  ["M9", 112.029, 2.951], ["M9", 112.029, 109.639],
  ["M9", 106.629, 2.951], ["M9", 106.629, 109.639],
  ["M9", 101.229, 2.951], ["M9", 101.229, 109.639],
  ["M9", 95.829, 2.951], ["M9", 95.829, 109.639],
  ["M9", 90.429, 2.951], ["M9", 90.429, 109.639],
  ["M9", 85.029, 2.951], ["M9", 85.029, 109.639],
  ["M9", 79.629, 2.951], ["M9", 79.629, 109.639],
  ["M9", 74.229, 2.951], ["M9", 74.229, 109.639],
  ["M9", 68.829, 2.951], ["M9", 68.829, 109.639],
  ["M9", 63.429, 2.951], ["M9", 63.429, 109.639],
  ["M9", 58.029, 2.951], ["M9", 58.029, 109.639],
  ["M9", 52.629, 2.951], ["M9", 52.629, 109.639],
  ["M9", 47.229, 2.951], ["M9", 47.229, 109.639],
  ["M9", 41.829, 2.951], ["M9", 41.829, 109.639],
  ["M9", 36.429, 2.951], ["M9", 36.429, 109.639],
  ["M9", 31.029, 2.951], ["M9", 31.029, 109.639],
  ["M9", 25.629, 2.951], ["M9", 25.629, 109.639],
  ["M9", 20.229, 2.951], ["M9", 20.229, 109.639],
  ["M9", 14.829, 2.951], ["M9", 14.829, 109.639],
  ["M9", 9.429, 2.951], ["M9", 9.429, 109.639],
  ["M9", 4.029, 2.951], ["M9", 4.029, 109.639],
]
