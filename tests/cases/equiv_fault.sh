#!/bin/sh
# The cell that drives one output port becomes its opposite of the same flavour, a buffer for an
# inverter or an inverter for a buffer, so that the port carries the complement. The netlist is
# read line by line, because a pattern over the whole file did not finish on a full netlist.
# Usage: equiv_fault.sh NETLIST PORT FAULTY_NETLIST
set -eu
PORT=$2 perl -ne '
  BEGIN { $port = quotemeta $ENV{PORT}; $changed = 0 }
  if (!defined $held && /^\s*(?:INV|BUF|HB)\w*_ASAP7_75t_[A-Z]+ \S+ \(/) { $held = "" }
  if (!defined $held) { print; next }
  $held .= $_;
  next unless /\);\s*$/;
  if ($held =~ /\.Y\($port\)/) {
    $held =~ s/^(\s*)INV\w*?_ASAP7_75t_/$1BUFx2_ASAP7_75t_/ or $held =~ s/^(\s*)(?:BUF|HB)\w*?_ASAP7_75t_/$1INVx2_ASAP7_75t_/;
    $changed++;
  }
  print $held;
  undef $held;
  END { exit($changed == 1 ? 0 : 1) }' "$1" > "$3"
! cmp -s "$1" "$3"
