#!/usr/bin/env bash
# ============================================================================
# stamp.sh : content hash of a stage's inputs
# ============================================================================
# Rewrites the stamp only when the inputs' contents change, so that make
# reruns a stage for new content and never for a new date alone. A stage of
# several steps writes its target before its last step; its recipe leaves a
# marker (the stamp's name with .partial for .sha) from its first step to its
# last, so a stage that a session's end cut off has a marker, and the stamp
# is written again, newer than the target, so that make runs the stage again.
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for input in "$@"; do
    [ -f "$input" ] || { echo "stamp: missing input $input" >&2; exit 1; }
done
digest=$(for input in "$@"; do sha256sum < "$input"; done | sha256sum | cut -c1-64)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ] || [ -f "${stamp%.sha}.partial" ]; then
    echo "$digest" > "$stamp"
fi
