#!/bin/bash
# Usage: tools/simulate.sh FILELIST TOP SEED BUILD_THREADS [PLUSARGS...]
set -u
files=$1
top=$2
seed=$3
threads=$4
shift 4
exec poppy sim -f "$files" models/*.sv --top "$top" --seed "$seed" --threads 1 --build-threads "$threads" "$@"
