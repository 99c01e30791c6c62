#!/bin/sh
name=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"
rm -f "$log.status"

{ "$@"; echo $? > "$log.status"; } 2>&1 | tee "$log"
status=$(cat "$log.status" 2>/dev/null)
last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)

# VERDICT
# A check passes only with exit status 0 and "NAME PASS" as its last line. One
# that stops without its own verdict (a crash, a missing tool, a time-out) is
# given a FAIL line here.
if [ "$status" = 0 ] && [ "$last" = "$name PASS" ]; then
  exit 0
fi
if [ "$last" != "$name FAIL" ]; then
  echo "$name FAIL (exit status ${status:-unknown}, no verdict line from the check)" | tee -a "$log"
fi
exit 1
