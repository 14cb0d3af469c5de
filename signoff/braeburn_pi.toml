include = "signoff/braeburn_pi.limits.toml"
design = "design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/synth/braeburn_pi.v"
def = "$build/layout/6_final.def"
gds = "$build/layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/braeburn_pi.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/braeburn_pi.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan, so the synthesized netlist has unconnected scan inputs and scan outputs tied low"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_host.write_pointer_gray*", "u_ingress.u_core.read_pointer_gray*"]
reason = "the FIFO pointers cross in Gray code, one bit changing a step, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_host.request*", "u_ingress.u_core.acknowledge*"]
reason = "the host reset handshake is four-phase, so each level is held until the other side has answered"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "host_rst_n"]
to = ["u_ingress.u_host.u_cpl_ready.q", "u_tracker.u_command_port.u_cmd_ready.q", "u_tag_map.u_tag_ready.q"]
reason = "the ready registers are cleared by the reset pin itself, so that no port takes a transfer once its reset falls, and the clear is released while the synchronized reset still holds their data input at 0, so the release cannot change their output"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "host_rst_n"]
reason = "each reset pin is asynchronous and passes a two-stage reset synchronizer in its own domain"

[[coverage.exclude]]
module = "pi_ingress_host"
text = ["default: begin"]
reason = "every host reset leaves the handshake state with a defined code and no transition leads to the two unused codes"

[[allow]]
what = "unread_input"
names = ["cmd_packet[116]", "cmd_packet[117]", "cmd_packet[118]", "cmd_packet[119]", "cmd_packet[120]", "cmd_packet[121]", "cmd_packet[122]", "cmd_packet[123]", "cmd_packet[124]", "cmd_packet[125]", "cmd_packet[126]", "cmd_packet[127]"]
reason = "bits 127 to 116 of a command packet are reserved and ignored, as the interface states"

# outline fixed at RTL freeze, a 1.6:1 rectangle of the locked area
[[goal]]
figure = "die_width_um"
min = 302.02
max = 302.03

[[goal]]
figure = "die_height_um"
min = 188.72
max = 188.74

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
