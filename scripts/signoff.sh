#!/usr/bin/env bash
# Both levels from the sources to GDS, the sign-off command at each level, the idle power run and the own
# checks; every step runs whatever the others give. Logs in build/signoff-logs/.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
JOBS=${SIGNOFF_JOBS:-4}
# A release compares its figures with the record, so only a plain run writes it
WHOLE=(-j "$JOBS" --record)
if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
  WHOLE=(-j "$JOBS" --release)
fi
LOGS=build/signoff-logs
mkdir -p "$LOGS"
failed=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo "done  $name  ($((SECONDS - start)) s): $(tail -1 "$LOGS/$name.log")"
  else
    failed+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
    tail -15 "$LOGS/$name.log" | sed 's/^/    /'
  fi
}

# Layouts, views and pictures
step layout make gds-bic_tile abstract-bic_tile gds-bic_top picture-bic_tile picture-bic_top THREADS="$THREADS"

# The sign-off command, a whole run at each level, at the release bars with SIGNOFF_RELEASE=1; OPEN (exit 0)
# lists what is pending
step signoff-bic_tile signoff run signoff/bic_tile.toml "${WHOLE[@]}"
step signoff-bic_top signoff run signoff/bic_top.toml "${WHOLE[@]}"

# Power of the idle run on the same layouts, at each level, for the idle power ratio
IDLE=(-D workload=test=idle -D power_from=idle_from_ns -D power_to=idle_to_ns)
step power-idle-bic_tile signoff run signoff/bic_tile.toml --only power "${IDLE[@]}" --out build/signoff/bic_tile.idle
step power-idle-bic_top signoff run signoff/bic_top.toml --only power "${IDLE[@]}" --out build/signoff/bic_top.idle

# Own checks of what the command does not measure
step own-checks make own-checks

if [ "${#failed[@]}" -ne 0 ]; then
  echo "signoff: failed steps: ${failed[*]}"
  exit 1
fi
echo "signoff: every step ran; see the verdicts above"
