#!/bin/bash
report=$1
log=$2
shift 2
mkdir -p "$(dirname "$report")" "$(dirname "$log")"
rm -f "$report"
timeout "${MEASURE_TIMEOUT:-3600}" "$@" > "$log" 2>&1
status=$?

# a session writes its figures last, so a report stands for a finished session
if [ -s "$report" ] && [ $status -le 1 ]; then
  cat "$report"
else
  tail -15 "$log"
  echo "measure: no figures from '$*' (exit $status), see $log"
  [ $status -eq 0 ] && status=1
fi
exit $status
