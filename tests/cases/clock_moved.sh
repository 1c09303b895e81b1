#!/bin/sh
# The earliest arrival of the first registers line moves 2 ps later.
# Usage: clock_moved.sh REPORT MOVED_REPORT
set -eu
perl -pe 'if (!$done && /^\s*\w+\s+registers\s+\d+\s+(\d+\.\d)/) { my $late = sprintf("%.1f", $1 + 2.0); s/\Q$1\E/$late/; $done = 1 }
  END { exit($done ? 0 : 1) }' "$1" > "$2"
