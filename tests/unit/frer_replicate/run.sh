#!/usr/bin/env bash
exec bash "$(dirname "$0")/../frer_common/run_unit.sh" frer_replicate "$@"
