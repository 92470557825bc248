#!/usr/bin/env bash
# One tool session of the hand-off, logged, with its output cleared first
#
#   handoff_session.sh OUTPUT LOG COMMAND...
set -uo pipefail

output=$1
log=$2
shift 2
rm -f "$output"
mkdir -p "$(dirname "$output")" "$(dirname "$log")"
echo "handoff: $(basename "$log" .log), log in $log"

# A session that hangs would hold the whole hand-off, so it gets an hour.
if ! timeout "${HANDOFF_TIMEOUT:-3600}" "$@" > "$log" 2>&1; then
    tail -n 15 "$log"
    echo "handoff: $(basename "$log" .log) failed, see $log" >&2
    exit 1
fi
