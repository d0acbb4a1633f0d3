#!/usr/bin/env bash
# Four-state simulation of a bench in poppy: compiles and runs at once, exit 1 on $error or a failed assertion.
# Usage: tools/sim4.sh CACHE_DIR FILE_LIST TOP TIMESCALE [PLUSARG ...]   (TIMESCALE "-" keeps the default)
set -euo pipefail

if [ $# -lt 4 ]; then
    echo "sim4: usage: tools/sim4.sh CACHE_DIR FILE_LIST TOP TIMESCALE [PLUSARG ...]" >&2
    exit 2
fi
cache=$1
file_list=$2
top=$3
timescale=$4
shift 4
if [ ! -f "$file_list" ]; then
    echo "sim4: missing $file_list" >&2
    exit 2
fi
command -v poppy > /dev/null || { echo "sim4: poppy is not on PATH" >&2; exit 2; }

options=(-f "$file_list" --top "$top" --threads 4 --cache "$cache")
if [ "$timescale" != "-" ]; then
    options+=(--timescale "$timescale")
fi
exec poppy sim "${options[@]}" "$@"
