#!/bin/bash
# Test of scripts/make_signoff.sh with stand-in steps and a stand-in sign-off
# command: each case gives the script's last line and exit status, which must
# be the expected ones. Run from the project's root:
#   bash tests/make_signoff/run.sh [SCRIPT]
# SCRIPT (default scripts/make_signoff.sh) is the copy under test.
set -u
root=$(pwd)
script=${1:-$root/scripts/make_signoff.sh}
here=$root/tests/make_signoff
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/scripts"
cp "$script" "$work/scripts/make_signoff.sh"
cp "$root/scripts/signoff_verdict.py" "$work/scripts/"
failures=0
# check NAME EXPECTED_STATUS EXPECTED_LAST_LINE [VAR=VALUE ...]
check() {
  local name=$1 want_status=$2 want_line=$3; shift 3
  (cd "$work" && rm -rf build && env PATH="$here:$PATH" "$@" \
     MAKE="make -f $here/steps.mk" PYTHON=python3 CHECK_MAKE_JOBS=-j2 \
     SIGNOFF_CHANNEL_JOBS=1 SIGNOFF_TOP_JOBS=1 \
     BUILD_CHANNEL_STEPS="final-a views-a" BUILD_TOP_STEPS="final-b views-b" \
     CHANNEL_SIDE_STEPS="signoff:lrb_channel side-a" TOP_SIDE_STEPS="signoff:lrb_top side-b" \
     CHECK_STEPS="check-1 check-2" bash scripts/make_signoff.sh > "$work/$name.log" 2>&1)
  local status=$? line
  line=$(tail -n 1 "$work/$name.log")
  if [ "$status" = "$want_status" ] && [ "$line" = "$want_line" ]; then
    echo "PASS $name: $line (exit $status)"
  else
    echo "FAIL $name: got '$line' (exit $status), expected '$want_line' (exit $want_status)"
    cat "$work/$name.log"
    failures=$((failures + 1))
  fi
}
check all_pass 0 "MAKE SIGNOFF PASS"
check top_open 0 "MAKE SIGNOFF OPEN: signoff:lrb_top(open)" VERDICT_lrb_top=OPEN
check top_open_check_fails 1 "MAKE SIGNOFF FAIL: check-2; open: signoff:lrb_top(open)" \
  VERDICT_lrb_top=OPEN FAIL_STEP=check-2
check top_no_report 1 "MAKE SIGNOFF FAIL: signoff:lrb_top(no-verdict)" VERDICT_lrb_top=NOREPORT
check channel_fails 1 "MAKE SIGNOFF FAIL: signoff:lrb_channel" VERDICT_lrb_channel=FAIL
check partition_build_fails 1 "MAKE SIGNOFF FAIL: views-a final-b(not-run) views-b(not-run) signoff:lrb_channel(not-run) side-a(not-run) check-1(not-run) check-2(not-run) signoff:lrb_top(not-run) side-b(not-run)" \
  FAIL_STEP=views-a
check top_build_fails 1 "MAKE SIGNOFF FAIL: final-b check-1(not-run) check-2(not-run) signoff:lrb_top(not-run) side-b(not-run)" \
  FAIL_STEP=final-b
# The open items are listed with their figures above the last line.
if ! grep -q "^OPEN lrb_top ir:drop/VDD: 2.07 % (at most 1.6); pending: tool: stand-in reason$" "$work/top_open.log"; then
  echo "FAIL top_open: the open item is not listed with its figure"
  failures=$((failures + 1))
else
  echo "PASS top_open lists the open item with its figure"
fi
if [ "$failures" -ne 0 ]; then echo "MAKE SIGNOFF SCRIPT TEST FAIL: $failures case(s)"; exit 1; fi
echo "MAKE SIGNOFF SCRIPT TEST PASS"
