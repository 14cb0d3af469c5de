include = ["signoff/braeburn_pi.limits.toml", "signoff/braeburn_pi.common.toml"]
design = "$build/eco/src/design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/eco/synth/braeburn_pi.v"
def = "$build/eco/layout/6_final.def"
gds = "$build/eco/layout/6_final.gds"

# release 2.0's routed layout, which the ECO changes in spare cells and on M2 to M4 alone
[frozen]
start = "$build/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]

# the ECO's own targets, counted from the edit list before its first sign-off run: 13 spares rewired,
# and 25 nets whose pins change (7 nets tapped or cut at an existing pin, 12 new nets, the scan chain
# net at the new register's output tapped, 6 tie nets cut, counting the chain net once among the taps)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 25

# own checks on the ECO's layout, each on one bad input
[[fault]]
name = "eco_scan_enable_tied"
build = "sh tests/faults/scan_enable_tied.sh $build/eco"
command = "make scan-sim BUILD=$build THREADS=4 SCAN_NETLIST=$build/eco/layout/6_final.v SCAN_DIR=$build/verify/eco_scan"
says = "1 chains failed"
needs = ["$build/eco/layout/6_final.v"]

[[fault]]
name = "eco_slvt_over_limit"
build = "python3 tests/faults/slvt_over_limit.py $build/eco/layout/6_final.def"
command = "make slvt-share BUILD=$build THREADS=4 SLVT_DEF=$build/eco/layout/6_final.def"
says = "FAIL slvt_share"
needs = ["$build/eco/layout/6_final.def"]
