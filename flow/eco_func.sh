#!/bin/bash
# ----------------------------------------------------------------------------
# eco_func.sh : func ECO session, retried on router stops
# ----------------------------------------------------------------------------
# The router of the func session can stop on nets next to the new cells
# that it was not asked to touch: a broken net (DRT-0206, "checkConnectivity
# break, net X") or a pin left without an access point (DRT-1231, "Pin X/P
# does not have access point"). The session then runs again from the same
# start, with those nets' wires taken off as well, at most three times in
# all. Each attempt's log is kept as 10_eco_attemptN.log.
set -eo pipefail

openroad_command=("$@")
log_dir=${FLOW_BUILD:-build/flow}/logs
reroute=""

for attempt in 1 2 3; do
  status=0
  FLOW_ECO_MODE=func FLOW_ECO_REROUTE="$reroute" "${openroad_command[@]}" flow/eco.tcl \
    > "$log_dir/10_eco_attempt$attempt.log" 2>&1 || status=$?
  cat "$log_dir/10_eco_attempt$attempt.log"
  if [ "$status" -eq 0 ]; then
    exit 0
  fi

  nets=$(grep -h '^Error: checkConnectivity break' "$log_dir/10_eco_attempt$attempt.log" | awk '{print $NF}' || true)
  pins=$(grep -h 'ERROR DRT-1231\] Pin .* does not have access point' "$log_dir/10_eco_attempt$attempt.log" \
         | sed 's/.*\] Pin \(.*\) does not have access point.*/pin:\1/' || true)
  found=$(printf '%s\n' $nets $pins | sort -u | tr '\n' ' ')
  if [ -z "${found// /}" ]; then
    echo "eco_func.sh: attempt $attempt failed with no net to route again" >&2
    exit 1
  fi
  reroute=$(printf '%s\n' $reroute $found | sort -u | tr '\n' ' ')
  echo "eco_func.sh: attempt $attempt stopped, routing again: $reroute" >&2
done
echo "eco_func.sh: three attempts failed" >&2
exit 1
