#!/usr/bin/env bash
# ============================================================================
# stamp.sh : rewrite a stamp only when its inputs' content changes
# ============================================================================
# The stamp is rewritten only when the hash of its inputs differs, so that
# make, which compares dates, redoes a stage only for a change of content.
set -euo pipefail

stamp=${1:?usage: stamp.sh STAMP FILE... [-- TEXT...]}
shift

files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  files+=("$1")
  shift
done
[ $# -gt 0 ] && shift

# A stage that was killed while it ran leaves its database marked partial
# (run.sh): the database and the stamp go, so that make runs the stage
# again.
output=${stamp%.inputs}.odb
if [ -e "$output.partial" ]; then
  echo "stamp.sh: $output is from a stage that did not finish; it runs again" >&2
  rm -f "$output" "$output.partial" "$stamp"
fi

next=$(mktemp "$stamp.XXXXXX")
{
  for file in "${files[@]}"; do
    if [ ! -f "$file" ]; then
      echo "stamp.sh: input $file is missing" >&2
      rm -f "$next"
      exit 1
    fi
    sha256sum "$file"
  done
  for text in "$@"; do
    echo "text $text"
  done
} >"$next"

if [ -f "$stamp" ] && cmp -s "$next" "$stamp"; then
  rm -f "$next"
else
  mv "$next" "$stamp"
fi
