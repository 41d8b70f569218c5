# Eight-lane derivative: LANES = 8 from the design file's define, at 100 MHz,
# on the taller outline
include = ["signoff/wittenoom_mod_l8.limits.toml", "signoff/wittenoom_mod.common.toml"]
design = "design_l8.json"
# The DRC deck on the whole layout runs for about 90 minutes on one thread,
# at the edge of the command's time-out, so every time-out is tripled.
patience = 3

# The logic checks can run before a layout on an unplaced DEF of the
# netlist: -D layout=build/l8/synth/netlist
[vars]
pnr = "build/l8/pnr"
layout = "$pnr/final"

[files]
synth = "build/l8/synth/wittenoom_mod.v"
def = "$layout.def"
gds = "$layout.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/wittenoom_mod_l8.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wittenoom_mod.shift.sdc"]

# Hand-off views, committed from the final layout by make views GRADE=l8
[[rebuilt]]
committed = "handoff/l8/wittenoom_mod.lef"
built = "$pnr/handoff/wittenoom_mod.lef"

[[rebuilt]]
committed = "handoff/l8/wittenoom_mod.ss_100C_1v60.lib"
built = "$pnr/handoff/wittenoom_mod.ss_100C_1v60.lib"

[[rebuilt]]
committed = "handoff/l8/wittenoom_mod.tt_025C_1v80.lib"
built = "$pnr/handoff/wittenoom_mod.tt_025C_1v80.lib"

[[rebuilt]]
committed = "handoff/l8/wittenoom_mod.ff_n40C_1v95.lib"
built = "$pnr/handoff/wittenoom_mod.ff_n40C_1v95.lib"

[[rebuilt]]
committed = "handoff/l8/wittenoom_mod.func.ss_100C_1v60.sdc"
built = "$pnr/handoff/wittenoom_mod.func.ss_100C_1v60.sdc"

[[rebuilt]]
committed = "handoff/l8/wittenoom_mod.func.tt_025C_1v80.sdc"
built = "$pnr/handoff/wittenoom_mod.func.tt_025C_1v80.sdc"

[[rebuilt]]
committed = "handoff/l8/wittenoom_mod.func.ff_n40C_1v95.sdc"
built = "$pnr/handoff/wittenoom_mod.func.ff_n40C_1v95.sdc"

[[rebuilt]]
committed = "handoff/l8/wittenoom_mod.shift.ss_100C_1v60.sdc"
built = "$pnr/handoff/wittenoom_mod.shift.ss_100C_1v60.sdc"

[[rebuilt]]
committed = "handoff/l8/wittenoom_mod.shift.tt_025C_1v80.sdc"
built = "$pnr/handoff/wittenoom_mod.shift.tt_025C_1v80.sdc"

[[rebuilt]]
committed = "handoff/l8/wittenoom_mod.shift.ff_n40C_1v95.sdc"
built = "$pnr/handoff/wittenoom_mod.shift.ff_n40C_1v95.sdc"

# Eight carriers at R = 9 from one START, bit-exact with no underflow; a
# bench of its own that also plays the lanes above the grades' five. The
# restart run overflows one carrier's region, then stops, flushes and
# restarts the odd lanes and after them the even lanes with new gains and
# frequencies while the other four play.
[[extra_bench]]
top = "eight_carriers_tb"
files = ["model/wittenoom_model_pkg.sv", "tb/bench_pkg.sv", "tests/eight_carriers/eight_carriers_tb.sv"]
plusargs = ["+ratio=9", "+ratio=9 +test=restart"]

# Power
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 2.5, sky130_sram_1kbyte_1rw1r_32x256_8 = 1.8 }

# The chip feeds the block at the ends of the met5 straps on the die edge.
# These points follow the grid: rewrite them with 'make power-sources'
# after the floorplan or the grid changes.
# power sources begin
sources.VDD = [
  ["met5", 1.6, 3056.7], ["met5", 1880.4, 3056.7], ["met5", 1.6, 3029.1], ["met5", 1880.4, 3029.1],
  ["met5", 1.6, 3001.5], ["met5", 1880.4, 3001.5], ["met5", 1.6, 2973.9], ["met5", 1880.4, 2973.9],
  ["met5", 1.6, 2946.3], ["met5", 1880.4, 2946.3], ["met5", 1.6, 2918.7], ["met5", 1880.4, 2918.7],
  ["met5", 1.6, 2891.1], ["met5", 1880.4, 2891.1], ["met5", 1.6, 2863.5], ["met5", 1880.4, 2863.5],
  ["met5", 1.6, 2835.9], ["met5", 1880.4, 2835.9], ["met5", 1.6, 2808.3], ["met5", 1880.4, 2808.3],
  ["met5", 1.6, 2780.7], ["met5", 1880.4, 2780.7], ["met5", 1.6, 2753.1], ["met5", 1880.4, 2753.1],
  ["met5", 1.6, 2725.5], ["met5", 1880.4, 2725.5], ["met5", 1.6, 2697.9], ["met5", 1880.4, 2697.9],
  ["met5", 1.6, 2670.3], ["met5", 1880.4, 2670.3], ["met5", 1.6, 2642.7], ["met5", 1880.4, 2642.7],
  ["met5", 1.6, 2615.1], ["met5", 1880.4, 2615.1], ["met5", 1.6, 2587.5], ["met5", 1880.4, 2587.5],
  ["met5", 1.6, 2559.9], ["met5", 1880.4, 2559.9], ["met5", 1.6, 2532.3], ["met5", 1880.4, 2532.3],
  ["met5", 1.6, 2504.7], ["met5", 1880.4, 2504.7], ["met5", 1.6, 2477.1], ["met5", 1880.4, 2477.1],
  ["met5", 1.6, 2449.5], ["met5", 1880.4, 2449.5], ["met5", 1.6, 2421.9], ["met5", 1880.4, 2421.9],
  ["met5", 1.6, 2394.3], ["met5", 1880.4, 2394.3], ["met5", 1.6, 2366.7], ["met5", 1880.4, 2366.7],
  ["met5", 1.6, 2339.1], ["met5", 1880.4, 2339.1], ["met5", 1.6, 2311.5], ["met5", 1880.4, 2311.5],
  ["met5", 1.6, 2283.9], ["met5", 1880.4, 2283.9], ["met5", 1.6, 2256.3], ["met5", 1880.4, 2256.3],
  ["met5", 1.6, 2228.7], ["met5", 1880.4, 2228.7], ["met5", 1.6, 2201.1], ["met5", 1880.4, 2201.1],
  ["met5", 1.6, 2173.5], ["met5", 1880.4, 2173.5], ["met5", 1.6, 2145.9], ["met5", 1880.4, 2145.9],
  ["met5", 1.6, 2118.3], ["met5", 1880.4, 2118.3], ["met5", 1.6, 2090.7], ["met5", 1880.4, 2090.7],
  ["met5", 1.6, 2063.1], ["met5", 1880.4, 2063.1], ["met5", 1.6, 2035.5], ["met5", 1880.4, 2035.5],
  ["met5", 1.6, 2007.9], ["met5", 1880.4, 2007.9], ["met5", 1.6, 1980.3], ["met5", 1880.4, 1980.3],
  ["met5", 1.6, 1952.7], ["met5", 1880.4, 1952.7], ["met5", 1.6, 1925.1], ["met5", 1880.4, 1925.1],
  ["met5", 1.6, 1897.5], ["met5", 1880.4, 1897.5], ["met5", 1.6, 1869.9], ["met5", 1880.4, 1869.9],
  ["met5", 1.6, 1842.3], ["met5", 1880.4, 1842.3], ["met5", 1.6, 1814.7], ["met5", 1880.4, 1814.7],
  ["met5", 1.6, 1787.1], ["met5", 3134.4, 1787.1], ["met5", 1.6, 1759.5], ["met5", 3134.4, 1759.5],
  ["met5", 1.6, 1731.9], ["met5", 3134.4, 1731.9], ["met5", 1.6, 1704.3], ["met5", 3134.4, 1704.3],
  ["met5", 1.6, 1676.7], ["met5", 3134.4, 1676.7], ["met5", 1.6, 1649.1], ["met5", 3134.4, 1649.1],
  ["met5", 1.6, 1621.5], ["met5", 3134.4, 1621.5], ["met5", 1.6, 1593.9], ["met5", 3134.4, 1593.9],
  ["met5", 1.6, 1566.3], ["met5", 3134.4, 1566.3], ["met5", 1.6, 1538.7], ["met5", 3134.4, 1538.7],
  ["met5", 1.6, 1511.1], ["met5", 3134.4, 1511.1], ["met5", 1.6, 1483.5], ["met5", 3134.4, 1483.5],
  ["met5", 1.6, 1455.9], ["met5", 3134.4, 1455.9], ["met5", 1.6, 1428.3], ["met5", 3134.4, 1428.3],
  ["met5", 1.6, 1400.7], ["met5", 3134.4, 1400.7], ["met5", 1.6, 1373.1], ["met5", 3134.4, 1373.1],
  ["met5", 1.6, 1345.5], ["met5", 3134.4, 1345.5], ["met5", 1.6, 1317.9], ["met5", 3134.4, 1317.9],
  ["met5", 1.6, 1290.3], ["met5", 3134.4, 1290.3], ["met5", 1.6, 1262.7], ["met5", 3134.4, 1262.7],
  ["met5", 1.6, 1235.1], ["met5", 3134.4, 1235.1], ["met5", 1.6, 1207.5], ["met5", 3134.4, 1207.5],
  ["met5", 1.6, 1179.9], ["met5", 3134.4, 1179.9], ["met5", 1.6, 1152.3], ["met5", 3134.4, 1152.3],
  ["met5", 1.6, 1124.7], ["met5", 3134.4, 1124.7], ["met5", 1.6, 1097.1], ["met5", 3134.4, 1097.1],
  ["met5", 1.6, 1069.5], ["met5", 3134.4, 1069.5], ["met5", 1.6, 1041.9], ["met5", 3134.4, 1041.9],
  ["met5", 1.6, 1014.3], ["met5", 3134.4, 1014.3], ["met5", 1.6, 986.7], ["met5", 3134.4, 986.7],
  ["met5", 1.6, 959.1], ["met5", 3134.4, 959.1], ["met5", 1.6, 931.5], ["met5", 3134.4, 931.5],
  ["met5", 1.6, 903.9], ["met5", 3134.4, 903.9], ["met5", 1.6, 876.3], ["met5", 3134.4, 876.3],
  ["met5", 1.6, 848.7], ["met5", 3134.4, 848.7], ["met5", 1.6, 821.1], ["met5", 3134.4, 821.1],
  ["met5", 1.6, 793.5], ["met5", 3134.4, 793.5], ["met5", 1.6, 765.9], ["met5", 3134.4, 765.9],
  ["met5", 1.6, 738.3], ["met5", 3134.4, 738.3], ["met5", 1.6, 710.7], ["met5", 3134.4, 710.7],
  ["met5", 1.6, 683.1], ["met5", 3134.4, 683.1], ["met5", 1.6, 655.5], ["met5", 3134.4, 655.5],
  ["met5", 1.6, 627.9], ["met5", 3134.4, 627.9], ["met5", 1.6, 600.3], ["met5", 3134.4, 600.3],
  ["met5", 1.6, 572.7], ["met5", 3134.4, 572.7], ["met5", 1.6, 545.1], ["met5", 3134.4, 545.1],
  ["met5", 1.6, 517.5], ["met5", 3134.4, 517.5], ["met5", 1.6, 489.9], ["met5", 3134.4, 489.9],
  ["met5", 1.6, 462.3], ["met5", 3134.4, 462.3], ["met5", 1.6, 434.7], ["met5", 3134.4, 434.7],
  ["met5", 1.6, 407.1], ["met5", 3134.4, 407.1], ["met5", 1.6, 379.5], ["met5", 3134.4, 379.5],
  ["met5", 1.6, 351.9], ["met5", 3134.4, 351.9], ["met5", 1.6, 324.3], ["met5", 3134.4, 324.3],
  ["met5", 1.6, 296.7], ["met5", 3134.4, 296.7], ["met5", 1.6, 269.1], ["met5", 3134.4, 269.1],
  ["met5", 1.6, 241.5], ["met5", 3134.4, 241.5], ["met5", 1.6, 213.9], ["met5", 3134.4, 213.9],
  ["met5", 1.6, 186.3], ["met5", 3134.4, 186.3], ["met5", 1.6, 158.7], ["met5", 3134.4, 158.7],
  ["met5", 1.6, 131.1], ["met5", 3134.4, 131.1], ["met5", 1.6, 103.5], ["met5", 3134.4, 103.5],
  ["met5", 1.6, 75.9], ["met5", 3134.4, 75.9], ["met5", 1.6, 48.3], ["met5", 3134.4, 48.3],
  ["met5", 1.6, 20.7], ["met5", 3134.4, 20.7],
]
sources.VSS = [
  ["met5", 1.6, 3070.5], ["met5", 1880.4, 3070.5], ["met5", 1.6, 3042.9], ["met5", 1880.4, 3042.9],
  ["met5", 1.6, 3015.3], ["met5", 1880.4, 3015.3], ["met5", 1.6, 2987.7], ["met5", 1880.4, 2987.7],
  ["met5", 1.6, 2960.1], ["met5", 1880.4, 2960.1], ["met5", 1.6, 2932.5], ["met5", 1880.4, 2932.5],
  ["met5", 1.6, 2904.9], ["met5", 1880.4, 2904.9], ["met5", 1.6, 2877.3], ["met5", 1880.4, 2877.3],
  ["met5", 1.6, 2849.7], ["met5", 1880.4, 2849.7], ["met5", 1.6, 2822.1], ["met5", 1880.4, 2822.1],
  ["met5", 1.6, 2794.5], ["met5", 1880.4, 2794.5], ["met5", 1.6, 2766.9], ["met5", 1880.4, 2766.9],
  ["met5", 1.6, 2739.3], ["met5", 1880.4, 2739.3], ["met5", 1.6, 2711.7], ["met5", 1880.4, 2711.7],
  ["met5", 1.6, 2684.1], ["met5", 1880.4, 2684.1], ["met5", 1.6, 2656.5], ["met5", 1880.4, 2656.5],
  ["met5", 1.6, 2628.9], ["met5", 1880.4, 2628.9], ["met5", 1.6, 2601.3], ["met5", 1880.4, 2601.3],
  ["met5", 1.6, 2573.7], ["met5", 1880.4, 2573.7], ["met5", 1.6, 2546.1], ["met5", 1880.4, 2546.1],
  ["met5", 1.6, 2518.5], ["met5", 1880.4, 2518.5], ["met5", 1.6, 2490.9], ["met5", 1880.4, 2490.9],
  ["met5", 1.6, 2463.3], ["met5", 1880.4, 2463.3], ["met5", 1.6, 2435.7], ["met5", 1880.4, 2435.7],
  ["met5", 1.6, 2408.1], ["met5", 1880.4, 2408.1], ["met5", 1.6, 2380.5], ["met5", 1880.4, 2380.5],
  ["met5", 1.6, 2352.9], ["met5", 1880.4, 2352.9], ["met5", 1.6, 2325.3], ["met5", 1880.4, 2325.3],
  ["met5", 1.6, 2297.7], ["met5", 1880.4, 2297.7], ["met5", 1.6, 2270.1], ["met5", 1880.4, 2270.1],
  ["met5", 1.6, 2242.5], ["met5", 1880.4, 2242.5], ["met5", 1.6, 2214.9], ["met5", 1880.4, 2214.9],
  ["met5", 1.6, 2187.3], ["met5", 1880.4, 2187.3], ["met5", 1.6, 2159.7], ["met5", 1880.4, 2159.7],
  ["met5", 1.6, 2132.1], ["met5", 1880.4, 2132.1], ["met5", 1.6, 2104.5], ["met5", 1880.4, 2104.5],
  ["met5", 1.6, 2076.9], ["met5", 1880.4, 2076.9], ["met5", 1.6, 2049.3], ["met5", 1880.4, 2049.3],
  ["met5", 1.6, 2021.7], ["met5", 1880.4, 2021.7], ["met5", 1.6, 1994.1], ["met5", 1880.4, 1994.1],
  ["met5", 1.6, 1966.5], ["met5", 1880.4, 1966.5], ["met5", 1.6, 1938.9], ["met5", 1880.4, 1938.9],
  ["met5", 1.6, 1911.3], ["met5", 1880.4, 1911.3], ["met5", 1.6, 1883.7], ["met5", 1880.4, 1883.7],
  ["met5", 1.6, 1856.1], ["met5", 1880.4, 1856.1], ["met5", 1.6, 1828.5], ["met5", 1880.4, 1828.5],
  ["met5", 1.6, 1800.9], ["met5", 3134.4, 1800.9], ["met5", 1.6, 1773.3], ["met5", 3134.4, 1773.3],
  ["met5", 1.6, 1745.7], ["met5", 3134.4, 1745.7], ["met5", 1.6, 1718.1], ["met5", 3134.4, 1718.1],
  ["met5", 1.6, 1690.5], ["met5", 3134.4, 1690.5], ["met5", 1.6, 1662.9], ["met5", 3134.4, 1662.9],
  ["met5", 1.6, 1635.3], ["met5", 3134.4, 1635.3], ["met5", 1.6, 1607.7], ["met5", 3134.4, 1607.7],
  ["met5", 1.6, 1580.1], ["met5", 3134.4, 1580.1], ["met5", 1.6, 1552.5], ["met5", 3134.4, 1552.5],
  ["met5", 1.6, 1524.9], ["met5", 3134.4, 1524.9], ["met5", 1.6, 1497.3], ["met5", 3134.4, 1497.3],
  ["met5", 1.6, 1469.7], ["met5", 3134.4, 1469.7], ["met5", 1.6, 1442.1], ["met5", 3134.4, 1442.1],
  ["met5", 1.6, 1414.5], ["met5", 3134.4, 1414.5], ["met5", 1.6, 1386.9], ["met5", 3134.4, 1386.9],
  ["met5", 1.6, 1359.3], ["met5", 3134.4, 1359.3], ["met5", 1.6, 1331.7], ["met5", 3134.4, 1331.7],
  ["met5", 1.6, 1304.1], ["met5", 3134.4, 1304.1], ["met5", 1.6, 1276.5], ["met5", 3134.4, 1276.5],
  ["met5", 1.6, 1248.9], ["met5", 3134.4, 1248.9], ["met5", 1.6, 1221.3], ["met5", 3134.4, 1221.3],
  ["met5", 1.6, 1193.7], ["met5", 3134.4, 1193.7], ["met5", 1.6, 1166.1], ["met5", 3134.4, 1166.1],
  ["met5", 1.6, 1138.5], ["met5", 3134.4, 1138.5], ["met5", 1.6, 1110.9], ["met5", 3134.4, 1110.9],
  ["met5", 1.6, 1083.3], ["met5", 3134.4, 1083.3], ["met5", 1.6, 1055.7], ["met5", 3134.4, 1055.7],
  ["met5", 1.6, 1028.1], ["met5", 3134.4, 1028.1], ["met5", 1.6, 1000.5], ["met5", 3134.4, 1000.5],
  ["met5", 1.6, 972.9], ["met5", 3134.4, 972.9], ["met5", 1.6, 945.3], ["met5", 3134.4, 945.3],
  ["met5", 1.6, 917.7], ["met5", 3134.4, 917.7], ["met5", 1.6, 890.1], ["met5", 3134.4, 890.1],
  ["met5", 1.6, 862.5], ["met5", 3134.4, 862.5], ["met5", 1.6, 834.9], ["met5", 3134.4, 834.9],
  ["met5", 1.6, 807.3], ["met5", 3134.4, 807.3], ["met5", 1.6, 779.7], ["met5", 3134.4, 779.7],
  ["met5", 1.6, 752.1], ["met5", 3134.4, 752.1], ["met5", 1.6, 724.5], ["met5", 3134.4, 724.5],
  ["met5", 1.6, 696.9], ["met5", 3134.4, 696.9], ["met5", 1.6, 669.3], ["met5", 3134.4, 669.3],
  ["met5", 1.6, 641.7], ["met5", 3134.4, 641.7], ["met5", 1.6, 614.1], ["met5", 3134.4, 614.1],
  ["met5", 1.6, 586.5], ["met5", 3134.4, 586.5], ["met5", 1.6, 558.9], ["met5", 3134.4, 558.9],
  ["met5", 1.6, 531.3], ["met5", 3134.4, 531.3], ["met5", 1.6, 503.7], ["met5", 3134.4, 503.7],
  ["met5", 1.6, 476.1], ["met5", 3134.4, 476.1], ["met5", 1.6, 448.5], ["met5", 3134.4, 448.5],
  ["met5", 1.6, 420.9], ["met5", 3134.4, 420.9], ["met5", 1.6, 393.3], ["met5", 3134.4, 393.3],
  ["met5", 1.6, 365.7], ["met5", 3134.4, 365.7], ["met5", 1.6, 338.1], ["met5", 3134.4, 338.1],
  ["met5", 1.6, 310.5], ["met5", 3134.4, 310.5], ["met5", 1.6, 282.9], ["met5", 3134.4, 282.9],
  ["met5", 1.6, 255.3], ["met5", 3134.4, 255.3], ["met5", 1.6, 227.7], ["met5", 3134.4, 227.7],
  ["met5", 1.6, 200.1], ["met5", 3134.4, 200.1], ["met5", 1.6, 172.5], ["met5", 3134.4, 172.5],
  ["met5", 1.6, 144.9], ["met5", 3134.4, 144.9], ["met5", 1.6, 117.3], ["met5", 3134.4, 117.3],
  ["met5", 1.6, 89.7], ["met5", 3134.4, 89.7], ["met5", 1.6, 62.1], ["met5", 3134.4, 62.1],
  ["met5", 1.6, 34.5], ["met5", 3134.4, 34.5], ["met5", 1.6, 6.9], ["met5", 3134.4, 6.9],
]
# power sources end
