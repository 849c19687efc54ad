#!/usr/bin/env bash
# Steps of make signoff
#
# Usage: scripts/signoff_steps.sh DIR MAKE TILE_SIGNOFF TOP_SIGNOFF [XCHECK]
#
# Builds both levels, signs each off and runs the project's own checks, each
# step with its own log in DIR. Steps that do not need each other's results
# run side by side: the tile's sign-off beside the top's build, and the
# checks that read only the layouts beside the top's sign-off. Flat timing
# and the skew script read both sign-off runs' parasitics, so they wait for
# both, and run beside each other. Every step runs even after another
# fails. A sign-off run passes only with SIGNOFF PASS (SIGNOFF OPEN is shown
# as open). The summary lists every step, and the script fails if any step
# did not pass or left no result.
set -u

dir=$1
make_cmd=$2
tile_signoff=$3
top_signoff=$4
xcheck=${5:-scripts/xcheck.sh --work $dir/../xcheck}
mkdir -p "$dir"
rm -f "$dir"/*.result

# step NAME COMMAND...: run one step and write its result file
step() {
  local name=$1; shift
  local log=$dir/$name.log start=$SECONDS result verdict
  echo "signoff: $name: $*"
  if "$@" > "$log" 2>&1; then result=pass; else result=fail; fi
  verdict=$(grep -o '^SIGNOFF [A-Z]*' "$log" | tail -n 1)
  case "$1 $verdict" in
    "signoff SIGNOFF PASS") ;;
    "signoff SIGNOFF OPEN") result=open ;;
    signoff*) result=fail ;;
  esac
  echo "signoff: $name: $result ($((SECONDS - start)) s), log in $log"
  [ "$result" = pass ] || tail -n 15 "$log" | sed 's/^/    /'
  printf '%-20s %-6s %8d  %s\n' "$name" "$result" $((SECONDS - start)) "$verdict" > "$dir/$name.result"
}

# shellcheck disable=SC2086
{
  step tile_build $make_cmd tile-gds tile-handoff
  step tile_signoff $tile_signoff &
  tile_signoff_pid=$!
  step top_build $make_cmd top-gds top-handoff
  step top_signoff $top_signoff &
  top_signoff_pid=$!
  step tile_scan_sim $make_cmd tile-scan-sim
  step top_scan_sim $make_cmd top-scan-sim
  step xcheck $xcheck
  step tile_slvt $make_cmd tile-slvt
  step top_slvt $make_cmd top-slvt
  step top_channels $make_cmd top-check-channels
  step top_m7 $make_cmd top-check-m7 TOP_M7_DB=build/agu/6_final.odb
  step handoff $make_cmd handoff
  step handoff_check $make_cmd handoff-check
  wait $tile_signoff_pid
  wait $top_signoff_pid
  step flat_timing $make_cmd flat-timing &
  flat_timing_pid=$!
  step top_skew $make_cmd top-skew
  wait $flat_timing_pid
}

# Summary in the order of the steps
steps="tile_build tile_signoff top_build top_signoff tile_scan_sim top_scan_sim xcheck tile_slvt top_slvt
  top_channels top_m7 handoff handoff_check flat_timing top_skew"
summary=$dir/summary.txt
printf '%-20s %-6s %8s  %s\n' step result seconds note > "$summary"
missed=""
for name in $steps; do
  if [ -f "$dir/$name.result" ]; then
    cat "$dir/$name.result" >> "$summary"
    grep -q "^$name  *pass " "$dir/$name.result" || missed="$missed $name"
  else
    printf '%-20s %-6s %8s  %s\n' "$name" fail - "no result" >> "$summary"
    missed="$missed $name"
  fi
done
echo
cat "$summary"
if [ -n "$missed" ]; then
  echo "signoff: not passed:$missed"
  exit 1
fi
echo "signoff: every step passed"
