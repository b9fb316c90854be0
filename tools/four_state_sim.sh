#!/usr/bin/env bash
# Four-state simulation of one bench run
# Arguments: file list, bench top, plusargs, seed
set -u
exec poppy sim -f "$1" --top "$2" $3 --seed "$4"
