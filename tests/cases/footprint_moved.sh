#!/bin/sh
# Pin ahb_haddr[0] moves by one M5 track (0.048 um) along its edge in a copy of the abstract, and
# the engine's request memory by one site (54 database units) in a copy of the DEF.
# Usage: footprint_moved.sh LEF DEF FOLDER
set -eu
awk '$1 == "PIN" { pin = $2 }
  pin == "ahb_haddr[0]" && $1 == "RECT" && !done {
    $2 = sprintf("%.3f", $2 + 0.048); $4 = sprintf("%.3f", $4 + 0.048); done = 1 }
  { print }
  END { exit(done ? 0 : 1) }' "$1" > "$3/psw.lef"
awk '$1 == "-" && $2 == "u_engine.u_request_ram.u_macro" && $5 == "FIXED" && !done { $7 = $7 + 54; done = 1 }
  { print }
  END { exit(done ? 0 : 1) }' "$2" > "$3/psw.def"
