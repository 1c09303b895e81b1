#!/bin/sh
# The scan enable of one flop on a clk_core chain (u_cross.resp_err) is tied low, so in shift
# it loads its functional input and breaks its chain there. The chain still traces.
set -eu
perl -0pe 's/^( SDFH\w+ \\u_cross\.resp_err\$\S*\s+\([^;]*?\.SE\()[^)]*\)/${1}1\x27b0)/m' "$1" > "$2"
! cmp -s "$1" "$2"
