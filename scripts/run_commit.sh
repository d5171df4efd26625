#!/bin/bash
# Build a committed tree in a folder of its own, so a long run is tied to one commit.
# usage: run_commit.sh COMMIT MAKE-ARGUMENTS...
set -euo pipefail
commit=$(git rev-parse --short "$1")
shift
root=${RUN_ROOT:-$(readlink -f build)/commits}/$commit
if [ ! -d "$root/src" ]; then
    mkdir -p "$root/src"
    git archive "$commit" | tar -x -C "$root/src"
fi
mkdir -p "$root/build"
echo "run_commit: $commit in $root"
make -C "$root/src" BUILD="$root/build" "$@"
