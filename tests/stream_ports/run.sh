#!/usr/bin/env bash
# Stream port bench on the RTL, or on a netlist with --netlist FILE
exec bash "$(dirname "$0")/../unit_common/run_bench.sh" stream_ports "$@"
