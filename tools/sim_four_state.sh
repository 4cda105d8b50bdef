#!/usr/bin/env bash
# Four-state simulation with Poppy

set -u
if [ $# -lt 3 ]; then
  echo "usage: $0 FILELIST TOP SEED [+PLUSARG ...]" >&2
  exit 2
fi
files=$1
top=$2
seed=$3
shift 3
command -v poppy > /dev/null || { echo "poppy not found" >&2; exit 2; }

# Compile and run in one step; the caller judges the log
exec poppy sim -f "$files" --top "$top" --seed "$seed" --threads 4 "$@"
