#!/bin/bash
# Runs one ECO repair stage (a script that sources route_retry.tcl) in up to four attempts:
#   retry.sh LOG CELLS ALL COMMAND...
# An attempt that stops with "route_retry: rerun" (DRT-1231, the cells named now in CELLS)
# is run again in a new session; its log is kept as LOG with .attemptN before .log. Attempts
# before ALL strip the nets of the cells named so far, attempt ALL and later every net's
# wires (ALL is 1 for a stage that routes every net again from the start). Any other failure,
# or a fourth DRT-1231, stops the stage. CELLS is emptied before the first attempt.
set -u
log=$1
cells=$2
all=$3
shift 3
rm -f "$cells" "${log%.log}".attempt*.log
for attempt in 1 2 3 4; do
  if ROUTE_RETRY_CELLS=$cells ROUTE_RETRY_ATTEMPT=$attempt ROUTE_RETRY_ALL=$all "$@" > "$log" 2>&1; then
    exit 0
  fi
  if ! grep -q 'route_retry: rerun' "$log"; then
    tail -40 "$log"
    exit 1
  fi
  cp "$log" "${log%.log}.attempt$attempt.log"
  echo "$(basename "$log"): attempt $attempt stopped on DRT-1231 ($(grep 'stopped on pin' "$log" | sed 's/.*stopped on pin //' | tr '\n' ' ')), run again"
done
tail -40 "$log"
echo "$(basename "$log"): detailed routing stopped on DRT-1231 in 4 attempts"
exit 1
