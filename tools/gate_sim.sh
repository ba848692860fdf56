#!/bin/bash
# Runs a gate-level bench in the four-state simulator from X, cells without timing: FILES.f TOP then plusargs.
files=$1
top=$2
shift 2
exec poppy sim -f "$files" --top "$top" --seed 1 --threads 4 -nospecify "$@"
