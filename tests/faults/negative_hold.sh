#!/bin/sh
set -eu
log=$1/layout/6_final.log

grep -q '^final: [A-Za-z_]* setup .* hold ' "$log"
sed -i '0,/^final: [A-Za-z_]* setup .* hold /s/ hold -\{0,1\}[0-9.]* ps/ hold -2.5 ps/' "$log"
grep '^final: ' "$log"
