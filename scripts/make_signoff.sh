#!/bin/bash
# Body of 'make signoff': both levels from the netlists to GDS, the sign-off
# command at each level and the project's own checks, in three phases.
#
#   1. The partition is built.
#   2. The top is built; beside it, the partition's sign-off run and the
#      partition checks that read only finished files.
#   3. The top's sign-off run and the IR spread check; beside them, every
#      check that make builds prerequisites for.
#
# Only one make runs at a time on the stage targets, since the stage digests
# are rewritten by whichever make reads them; the side branches therefore run
# the sign-off command directly and make only targets without prerequisites.
# Within a phase every step runs even when an earlier one fails, so that one
# pass lists every miss, and each make step runs with -k. A level that was not
# built stops what reads it: when the partition's build fails, phases 2 and 3
# are not run; when the top's build fails, phase 3 is not run. The steps left
# out are named as not run, and the script fails at the end if any step
# missed or was not run. A sign-off run whose verdict is SIGNOFF OPEN (every
# miss on the pending list) exits 0 like the command itself, with the last
# line MAKE SIGNOFF OPEN and each open item listed with its figure above it;
# only MAKE SIGNOFF PASS means that both levels read SIGNOFF PASS.
#
# Called by the Makefile, which passes MAKE, PYTHON, the thread counts and the step
# lists below; the checks of phase 3 run with CHECK_MAKE_JOBS (-j2).
set -u
: "${MAKE:?}" "${PYTHON:?}" "${SIGNOFF_CHANNEL_JOBS:?}" "${SIGNOFF_TOP_JOBS:?}" "${CHECK_MAKE_JOBS:?}"
: "${BUILD_CHANNEL_STEPS:?}" "${BUILD_TOP_STEPS:?}"
: "${CHANNEL_SIDE_STEPS:?}" "${TOP_SIDE_STEPS:?}" "${CHECK_STEPS:?}"

out=build/signoff
mkdir -p "$out"
rm -f "$out"/phase_*.failed "$out"/phase_*.opened "$out"/phase_*.open "$out"/phase_*.open.tmp \
  "$out"/phase_*.log "$out"/*.verdict

# run_steps NAME STEP...: each STEP is a make target, or signoff:LEVEL for
# the sign-off command at that level. Misses go to $out/NAME.failed, which is
# written only when the branch ends, so a branch that dies leaves none.
run_steps() {
  local name=$1; shift
  local failed="" opened="" step level jobs make_jobs=""
  rm -f "$out/$name.open.tmp"
  if [ "$name" = phase_3 ]; then make_jobs=$CHECK_MAKE_JOBS; fi
  for step in "$@"; do
    echo "=== $step ($(date -u +%H:%M:%S))"
    case $step in
      signoff:*)
        level=${step#signoff:}
        if [ "$level" = lrb_channel ]; then jobs=$SIGNOFF_CHANNEL_JOBS; else jobs=$SIGNOFF_TOP_JOBS; fi
        rm -f "$out/$level/report.json"
        if ! signoff run "signoff/$level.toml" -j "$jobs" --out "$out/$level"; then
          failed="$failed $step"
        else
          # SIGNOFF OPEN exits 0 too: the verdict is read from the report.
          "$PYTHON" scripts/signoff_verdict.py "$level" "$out/$level/report.json" > "$out/$level.verdict"
          case $? in
            0) ;;
            3) opened="$opened $step(open)"; cat "$out/$level.verdict" >> "$out/$name.open.tmp" ;;
            *) failed="$failed $step(no-verdict)" ;;
          esac
          cat "$out/$level.verdict"
        fi
        ;;
      *)
        $MAKE $make_jobs --no-print-directory -k "$step" || failed="$failed $step"
        ;;
    esac
  done
  echo "$opened" > "$out/$name.opened"
  if [ -f "$out/$name.open.tmp" ]; then mv "$out/$name.open.tmp" "$out/$name.open"; fi
  echo "$failed" > "$out/$name.failed"
}

# not_run NAME REASON STEP...: the phase's steps are listed as not run.
not_run() {
  local name=$1 reason=$2; shift 2
  echo "=== $name not run: $reason"
  printf ' %s(not-run)' "$@" > "$out/$name.failed"
}

# Phase 1
run_steps phase_1 $BUILD_CHANNEL_STEPS

if [ -n "$(cat "$out/phase_1.failed")" ]; then
  reason="the partition was not built"
  not_run phase_2 "$reason" $BUILD_TOP_STEPS
  not_run phase_2_side "$reason" $CHANNEL_SIDE_STEPS
else
  # Phase 2: the side branch writes its own log, shown once both have ended.
  run_steps phase_2_side $CHANNEL_SIDE_STEPS > "$out/phase_2_side.log" 2>&1 &
  side=$!
  run_steps phase_2 $BUILD_TOP_STEPS
  wait $side
  echo "=== side branch of phase 2: $CHANNEL_SIDE_STEPS"
  cat "$out/phase_2_side.log"
fi

if [ -n "$(cat "$out/phase_1.failed")" ]; then
  reason="the partition was not built"
elif [ -n "$(cat "$out/phase_2.failed")" ]; then
  reason="the top was not built"
else
  reason=""
fi
if [ -n "$reason" ]; then
  not_run phase_3 "$reason" $CHECK_STEPS
  not_run phase_3_side "$reason" $TOP_SIDE_STEPS
else
  # Phase 3
  run_steps phase_3_side $TOP_SIDE_STEPS > "$out/phase_3_side.log" 2>&1 &
  side=$!
  run_steps phase_3 $CHECK_STEPS
  wait $side
  echo "=== side branch of phase 3: $TOP_SIDE_STEPS"
  cat "$out/phase_3_side.log"
fi

failed=""
for phase in phase_1 phase_2 phase_2_side phase_3 phase_3_side; do
  if [ ! -f "$out/$phase.failed" ]; then
    failed="$failed $phase(no-result)"
  else
    failed="$failed$(cat "$out/$phase.failed")"
  fi
done
opened=""
for phase in phase_1 phase_2 phase_2_side phase_3 phase_3_side; do
  if [ -f "$out/$phase.opened" ]; then opened="$opened$(cat "$out/$phase.opened")"; fi
done
failed=$(echo $failed)
opened=$(echo $opened)
if [ -n "$opened" ]; then
  echo "=== open items (on the pending list, so the sign-off command exits 0; not signed off)"
  cat "$out"/phase_*.open
fi
if [ -n "$failed" ]; then echo "MAKE SIGNOFF FAIL: $failed${opened:+; open: $opened}"; exit 1; fi
if [ -n "$opened" ]; then echo "MAKE SIGNOFF OPEN: $opened"; exit 0; fi
echo "MAKE SIGNOFF PASS"
