#!/usr/bin/env bash
# Run a flow stage only when the content of its inputs has changed
#
#   stage.sh STAMP OUTPUT -- INPUT... -- COMMAND...
#
# The stamp holds a sha256 over the inputs' contents, in the order given, so a fresh checkout with
# new file dates reuses a build whose inputs are unchanged. Settings must therefore live in an input
# file, not on the command line. A missing output reruns the stage.
set -euo pipefail

stamp=$1
output=$2
shift 2
[[ ${1:-} == -- ]] || { echo "stage.sh: expected -- before the inputs" >&2; exit 2; }
shift

inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
    inputs+=("$1")
    shift
done
[[ ${1:-} == -- ]] || { echo "stage.sh: expected -- before the command" >&2; exit 2; }
shift
[[ $# -gt 0 ]] || { echo "stage.sh: no command" >&2; exit 2; }

for input in "${inputs[@]}"; do
    [[ -f $input ]] || { echo "stage.sh: missing input $input" >&2; exit 1; }
done

key=$(for input in "${inputs[@]}"; do sha256sum < "$input"; done | sha256sum | cut -d' ' -f1)
name=$(basename "$stamp" .sha256)

if [[ -f $stamp && -e $output && $(cat "$stamp") == "$key" ]]; then
    echo "$name: inputs unchanged, $output kept"
    exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
start=$(date +%s)
"$@"
[[ -e $output ]] || { echo "stage.sh: $name finished without $output" >&2; exit 1; }
echo "$key" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
