#!/bin/sh
# Runs a flow stage unless its inputs and command are unchanged since its last run.
#   scripts/stage.sh STAMP INPUT... -- COMMAND...
# The stamp holds a hash of the command and of every input's content. Make
# stages depend on the outputs of the stage before, so a stage that writes the
# same files again does not restart the ones after it.
set -e

stamp=$1
shift
inputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs="$inputs $1"
    shift
done
[ "$1" = "--" ] || { echo "stage.sh: missing -- before the command" >&2; exit 2; }
shift

for file in $inputs; do
    [ -f "$file" ] || { echo "stage.sh: $stamp: missing input $file" >&2; exit 2; }
done

sum=$( { printf '%s\n' "$*"; for file in $inputs; do printf '%s ' "$file"; sha256sum < "$file"; done; } | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
    echo "$stamp: up to date"
    exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
echo "$stamp: running"
"$@"
echo "$sum" > "$stamp"
