#!/bin/sh
set -e
files=$1
top=$2
shift 2
exec poppy sim -f "$files" --top "$top" --seed 1 --threads "${SIM_THREADS:-4}" -nospecify "$@"
