#!/usr/bin/env bash
# Reference model tests, the testbench self-check and the short top-level runs.
set -u
cd "$(dirname "$0")/../.."
build=${BUILD:-$PWD/build}
make --no-print-directory -C tb/top BUILD="$build/tb" ci
