#!/bin/bash
# Run a build stage only when the content of its inputs has changed.
# usage: stage.sh STAMP "INPUT FILES" "EXTRA KEY" COMMAND...
set -euo pipefail
stamp=$1
inputs=$2
key=$3
shift 3
digest=$( (echo "$key"; cat $inputs) | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "stage $(basename "$(dirname "$stamp")"): inputs unchanged, kept"
    exit 0
fi
rm -f "$stamp"
"$@"
mkdir -p "$(dirname "$stamp")"
echo "$digest" > "$stamp"
