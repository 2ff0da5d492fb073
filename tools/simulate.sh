#!/usr/bin/env bash
set -u
sources=$1
top=$2
log=$3
shift 3

# Netlists run untimed with the kit's cell models. Files without a timescale take the testbench's.
$SIM -nospecify --timescale 1ns/1ps -f "$sources" --top "$top" --seed 1 "$@" > "$log" 2>&1
