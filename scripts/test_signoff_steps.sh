#!/usr/bin/env bash
# Show that make signoff's summary fails when a step fails
#
# Runs scripts/signoff_steps.sh with stand-ins: every make step and the
# four-state check succeed, and a stand-in signoff command prints the
# verdict that it is given and exits 0, as a sign-off run that fails does.
# The summary must pass when both verdicts are SIGNOFF PASS, and fail
# when one is SIGNOFF FAIL or SIGNOFF OPEN, or when a step fails.
set -u
work=${1:-build/checks/signoff_steps_test}
rm -rf "$work"
mkdir -p "$work/bin"
printf '#!/bin/sh\necho "SIGNOFF $2"\nexit 0\n' > "$work/bin/signoff"
chmod +x "$work/bin/signoff"
export PATH="$work/bin:$PATH"
status=0

# expect NAME WANTED TILE_VERDICT TOP_VERDICT MAKE
expect() {
  local name=$1 wanted=$2 tile=$3 top=$4 make_cmd=$5 got
  if scripts/signoff_steps.sh "$work/$name" "$make_cmd" "signoff run $tile" "signoff run $top" true \
      > "$work/$name.log" 2>&1; then got=pass; else got=fail; fi
  if [ "$got" = "$wanted" ]; then
    echo "signoff steps: $name: $got, as it must: $(tail -n 1 "$work/$name.log")"
  else
    echo "signoff steps: $name: $got, wanted $wanted"; tail -n 20 "$work/$name.log"; status=1
  fi
}
expect all_pass pass PASS PASS true
expect top_fails fail PASS FAIL true
expect tile_open fail OPEN PASS true
expect make_step_fails fail PASS PASS false
grep -q '^top_signoff  *fail .*SIGNOFF FAIL' "$work/top_fails/summary.txt" || { echo "signoff steps: top_fails summary lacks the failed verdict"; status=1; }
exit $status
