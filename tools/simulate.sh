#!/bin/bash
# Usage: tools/simulate.sh FILELIST TOP SEED BUILD_THREADS [PLUSARGS...]
set -u
files=$1
top=$2
seed=$3
threads=$4
shift 4

# The survivor units run in two states from a random start, since four states cannot see that their scores of
# stale loop registers at a window's first step all saturate to 4095. They hold no register with a reset, so
# every reset of the design is still checked in four states.
exec poppy sim -f "$files" models/*.sv --top "$top" --seed "$seed" --threads 1 --build-threads "$threads" \
  --two-state=random:"$seed" --two-state-module survivor_unit "$@"
