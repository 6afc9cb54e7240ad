#!/usr/bin/env bash
# ============================================================================
# stage_log.sh : fails on each error line of a flow stage's log
# ============================================================================
# Usage: stage_log.sh LOG
# Prints each line of LOG that starts with "[ERROR" and fails if there is
# one. A stage that catches an error and recovers from it (the ECO's router
# retry on a pin without access) names the line that it handled on a line
# "handled: <error line>"; such an error line alone does not fail.
set -euo pipefail
log=${1:?usage: stage_log.sh LOG}
if [ ! -f "$log" ]; then
  echo "stage_log.sh: no log $log"
  exit 1
fi
status=0
while IFS= read -r line; do
  if ! grep -qxF "handled: $line" "$log"; then
    echo "$line"
    status=1
  fi
done < <(grep "^\[ERROR" "$log" || true)
exit $status
