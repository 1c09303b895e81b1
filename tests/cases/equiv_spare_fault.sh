#!/bin/sh
# A spare cell that the fix takes becomes another function with the same pins: the AOI22 that
# forms bit 4 of the read word's new terms becomes an OAI22, so that the read word differs.
# Usage: equiv_spare_fault.sh NETLIST SPARE FAULTY_NETLIST
set -eu
SPARE=$2 perl -pe '
  BEGIN { $spare = quotemeta $ENV{SPARE}; $changed = 0 }
  $changed++ if s/^(\s*)AOI22(x\w*_ASAP7_75t_[A-Z]+ $spare \()/$1OAI22$2/;
  END { exit($changed == 1 ? 0 : 1) }' "$1" > "$3"
! cmp -s "$1" "$3"
