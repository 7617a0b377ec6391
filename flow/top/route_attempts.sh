#!/usr/bin/env bash
# flow/top/route_attempts.sh ATTEMPTS LOG ACCESS_FILE COMMAND...
# Runs a detailed route stage. When the router stops on a pin without an
# access point (DRT-1231), the pin is added to ACCESS_FILE, whose nets the
# stage clears too, and the stage runs again, at most ATTEMPTS times in
# all. Any other failure, or the last attempt's, stops with the log's tail.
set -u
attempts=$1 log=$2 access=$3
shift 3
rm -f "$access"
for attempt in $(seq "$attempts"); do
  echo "route attempt $attempt, log in $log"
  if "$@" > "$log" 2>&1; then
    exit 0
  fi
  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log" | tail -1)
  if [ -z "$pin" ] || [ "$attempt" -eq "$attempts" ]; then
    tail -20 "$log"
    exit 1
  fi
  echo "route attempt $attempt: $pin has no access point"
  echo "$pin" >> "$access"
done
exit 1
