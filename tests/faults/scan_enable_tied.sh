#!/bin/sh
set -eu
netlist=$1/layout/6_final.v

grep -q '\.SE(scan_en' "$netlist"
sed -i '0,/\.SE(scan_en[^)]*)/s//.SE(1'"'"'b0)/' "$netlist"
grep -m 1 -B 4 ".SE(1'b0)" "$netlist"
