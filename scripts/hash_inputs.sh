#!/usr/bin/env bash
# ============================================================================
# hash_inputs.sh  stage stamp from the content of its inputs
# ============================================================================
#
# Usage: hash_inputs.sh STAMP INPUT...
# STAMP is rewritten only when the hash of the inputs' names and content
# differs from the one it holds, so make reruns a stage on a change of
# content and never on a date alone (a fresh checkout resets every date).

set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 STAMP INPUT..." >&2
  exit 2
fi

stamp=$1
shift

for input in "$@"; do
  if [ ! -f "$input" ]; then
    echo "$0: input $input is missing" >&2
    exit 1
  fi
done

hash=$(sha256sum -- "$@" | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp.tmp"
mv "$stamp.tmp" "$stamp"
echo "$stamp: inputs changed"
