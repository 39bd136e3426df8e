#!/usr/bin/env bash
# The closure round's clock rail step on one routed database, in sessions that
# differ only in the size of their environment, one padding variable of 0 to
# 128 characters, and then three sessions with the address space layout fixed
# (setarch -R). Each line gives the order in which the step took the macro
# clock buffers and where it put them, as MD5 sums of scripts/clock_rails_order.tcl's
# output, so that equal sums mean equal orders or equal moves. It fails
# unless every session made the same moves.
#   scripts/clock_rails_env.sh DB RAILS_TCL OUT
# DB is the closure round's input (the routed 6_1_fill.odb), RAILS_TCL the
# step (flow/closure_clock_rails.tcl or an earlier version), OUT a folder for
# the sessions' logs.
set -euo pipefail
db=$(realpath "$1")
rails=$(realpath "$2")
out=$3
order_tcl=$(realpath "$(dirname "$0")/clock_rails_order.tcl")
mkdir -p "$out"
summary() {
  local log=$1
  if ! grep -q '^placed' "$log"; then
    echo "FAIL $(basename "$log" .log): no move written, see $log"
    return 1
  fi
  echo "$(basename "$log" .log) order $(grep '^order' "$log" | awk '{print $3}' | md5sum | cut -c1-8)" \
    "placed $(grep '^placed' "$log" | sort | md5sum | cut -c1-8)"
}
status=0
for pad in 0 8 16 24 32 40 48 56 64 72 80 88 96 104 112 120 128; do
  text=$(head -c "$pad" /dev/zero | tr '\0' x)
  env -i PATH="$PATH" HOME=/tmp PAD="$text" RAILS_DB="$db" RAILS_TCL="$rails" \
    openroad -no_init -no_splash -exit "$order_tcl" > "$out/pad$pad.log" 2>&1 || true
  summary "$out/pad$pad.log" || status=1
done
for run in 1 2 3; do
  env -i PATH="$PATH" HOME=/tmp PAD= RAILS_DB="$db" RAILS_TCL="$rails" \
    setarch "$(uname -m)" -R openroad -no_init -no_splash -exit "$order_tcl" > "$out/fixed$run.log" 2>&1 || true
  summary "$out/fixed$run.log" || status=1
done
sessions=$(ls "$out"/pad*.log "$out"/fixed*.log | wc -l)
distinct=$(for log in "$out"/pad*.log "$out"/fixed*.log; do grep '^placed' "$log" | sort | md5sum; done | sort -u | wc -l)
if [ "$status" -ne 0 ]; then
  echo "FAIL clock rails: a session wrote no move"
elif [ "$distinct" -ne 1 ]; then
  echo "FAIL clock rails: $distinct different moves in $sessions sessions"
  status=1
else
  echo "PASS clock rails: the same moves in all $sessions sessions"
fi
exit $status
