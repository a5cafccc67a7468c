#!/bin/sh
# Simulator hook: simulate.sh [--gates] TOP FILELIST [+PLUSARG ...]
# Runs the file list four-state with TOP as root and exits non-zero on an
# error or a failed assertion. --gates turns specify blocks off for netlists.
set -e
timing=
if [ "$1" = "--gates" ]; then
  timing=-nospecify
  shift
fi
top=$1
list=$2
shift 2
exec poppy sim $timing -f "$list" --top "$top" --seed 1 "$@"
