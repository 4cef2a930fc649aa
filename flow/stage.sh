#!/bin/sh
# Run a flow stage only when the content of its inputs or its command has changed.
# usage: flow/stage.sh NAME OUTPUT 'INPUT FILES' COMMAND...
set -eu
name=$1; output=$2; inputs=$3; shift 3
stamps=${BUILD:-build}/stamps
mkdir -p "$stamps"

for f in $inputs; do
    [ -f "$f" ] || { echo "stage $name: missing input $f" >&2; exit 1; }
done
key=$( { printf '%s\n' "$*"; sha256sum $inputs; } | sha256sum | cut -d' ' -f1)

if [ -e "$output" ] && [ -f "$stamps/$name" ] && [ "$(cat "$stamps/$name")" = "$key" ]; then
    echo "stage $name: inputs unchanged, kept $output"
    exit 0
fi

rm -f "$stamps/$name"
"$@"
[ -e "$output" ] || { echo "stage $name: command gave no $output" >&2; exit 1; }
echo "$key" > "$stamps/$name"
