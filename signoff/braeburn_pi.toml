include = ["signoff/braeburn_pi.limits.toml", "signoff/braeburn_pi.common.toml"]
design = "design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/synth/braeburn_pi.v"
def = "$build/layout/6_final.def"
gds = "$build/layout/6_final.gds"

# own checks, each on one bad input
[[fault]]
name = "rules_blocked_track"
patch = "tests/faults/rules_blocked_track.patch"
command = "make check-rules RULES_DEF=tests/cases/rules.def"
says = "FAIL blocked_tracks_M6: 1 wires"

[[fault]]
name = "pin_wrong_edge"
build = "python3 tests/faults/pin_wrong_edge.py $build/layout/3_place.def sts_valid"
command = "scripts/with_pending.sh floorplan make --no-print-directory check-floorplan BUILD=$build THREADS=4 -o $build/layout/3_place.odb"
says = "sts_valid on west, east expected"
needs = ["$build/layout/3_place.def", "$build/layout/2_scan.def"]

[[fault]]
name = "clock_pin_cut"
build = "python3 tests/faults/clock_pin_cut.py $build/layout/4_cts.def"
command = "make clock-report BUILD=$build THREADS=4"
says = "FAIL sinks: 1 of"
needs = ["$build/layout/4_cts.def"]

[[fault]]
name = "scan_enable_tied"
build = "sh tests/faults/scan_enable_tied.sh $build"
command = "make scan-sim BUILD=$build THREADS=4 SCAN_NETLIST=$build/layout/6_final.v"
says = "1 chains failed"
needs = ["$build/layout/6_final.v"]

[[fault]]
name = "sts_valid_no_reset"
patch = "tests/faults/sts_valid_no_reset.patch"
command = "make x-check BUILD=$build THREADS=4"
says = "sts_valid x"

[[fault]]
name = "slvt_over_limit"
build = "python3 tests/faults/slvt_over_limit.py $build/layout/6_final.def"
command = "make slvt-share BUILD=$build THREADS=4"
says = "FAIL slvt_share"
needs = ["$build/layout/6_final.def"]

[[fault]]
name = "negative_hold"
build = "sh tests/faults/negative_hold.sh $build"
command = "make check-slack BUILD=$build -o $build/layout/6_final.odb"
says = "-2.5 ps and not listed in signoff/pending"

[[fault]]
name = "spare_moved"
build = "python3 tests/faults/spare_moved.py $build/layout/3_place.def"
command = "make check-spares BUILD=$build"
says = "um from the cluster centre"
needs = ["$build/layout/3_place.def"]
