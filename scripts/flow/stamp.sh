#!/usr/bin/env bash
# Content stamp of a flow stage

# Rewrite the stamp only when the inputs' content changed, so that make redoes a stage on content and not on dates.
# A fresh checkout gives every file a new date, while the build folder keeps its stages.
set -eu
stamp=$1
shift
for input in "$@"; do
  if [ ! -f "$input" ]; then
    echo "stamp: missing input $input" >&2
    exit 1
  fi
done
digest=$(for input in "$@"; do printf '%s ' "$(basename "$input")"; sha256sum < "$input"; done | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  exit 0
fi
echo "$digest" > "$stamp"
echo "stamp: $(basename "$stamp") changed, its stage will be redone"
