#!/usr/bin/env bash
# ============================================================================
# run.sh : run one flow step with its log and run time
# ============================================================================
# With FLOW_TARGET set, the step's output file is marked FILE.partial while
# the step runs, and is removed with its mark when the step fails, so that
# make never takes the output of a failed step as done. A step that is
# killed outright leaves the mark, and stamp.sh then removes the output
# before make looks at it. FLOW_OUTPUTS names the step's other files (the
# final stage's netlist, DEF and SPEF), which go before the step runs and
# again when it fails, so that no check reads them from a failed step.
set -uo pipefail

log=${1:?usage: run.sh LOG COMMAND...}
shift
mkdir -p "$(dirname "$log")"

target=${FLOW_TARGET:-}
read -r -a outputs <<<"${FLOW_OUTPUTS:-}"
if [ ${#outputs[@]} -gt 0 ]; then
  rm -f "${outputs[@]}"
fi
if [ -n "$target" ]; then
  mkdir -p "$(dirname "$target")"
  : >"$target.partial"
fi

start=$(date +%s)
"$@" >"$log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))

# A step that exits 0 without writing its output failed too: the global
# route, which runs in a GUI session, has exited 0 after an error.
if [ -n "$target" ] && [ $status -eq 0 ] && ! [ "$target" -nt "$target.partial" ]; then
  echo "run.sh: $target was not written" >>"$log"
  status=1
fi

if [ -n "$target" ]; then
  if [ $status -eq 0 ]; then
    rm -f "$target.partial"
  else
    rm -f "$target" "$target.partial"
  fi
fi
if [ $status -ne 0 ] && [ ${#outputs[@]} -gt 0 ]; then
  rm -f "${outputs[@]}"
fi

step=$(basename "$log" .log)
printf "%-12s %6d s  exit %d\n" "$step" "$elapsed" "$status" | tee -a "$(dirname "$log")/times.txt"
if [ $status -ne 0 ]; then
  tail -n 30 "$log"
fi
exit $status
