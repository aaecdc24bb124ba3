#!/usr/bin/env bash
# Stream port bench on broken copies of the RTL, each of which it must fail

cd "$(dirname "$0")/../.."
status=0

# let pt_ready fall one cycle after the edge that takes a tile's last beat
bash tests/unit_common/break_bench.sh stream_ports ready_late omb_ingest.sv \
  's/pt_ready <= open_next \&\& !(pt_valid \&\& pt_ready \&\& pt_data\[FLAG_LAST\]);/pt_ready <= open_next;/' || status=1

# open the output register's gate in every cycle, so that it loads a new beat while ex_ready is low
bash tests/unit_common/break_bench.sh stream_ports load_stalled omb_export.sv \
  's/\.enable(ex_ready || !ex_valid || rst),/.enable(1'"'"'b1),/' || status=1

# let the second entry's valid flag ignore ex_ready, so that a beat offered to a stalled port is lost
bash tests/unit_common/break_bench.sh stream_ports held_ignored omb_export.sv \
  's/assign out_load = ex_ready || !ex_valid;/assign out_load = 1'"'"'b1;/' || status=1

# drop !ex_valid from the gate's enable, so that an empty output register waits for ex_ready
bash tests/unit_common/break_bench.sh stream_ports gate_no_empty omb_export.sv \
  's/\.enable(ex_ready || !ex_valid || rst),/.enable(ex_ready || rst),/' || status=1

# drop rst from the gate's enable, so that a beat stalled on the port survives a core reset
bash tests/unit_common/break_bench.sh stream_ports gate_no_reset omb_export.sv \
  's/\.enable(ex_ready || !ex_valid || rst),/.enable(ex_ready || !ex_valid),/' || status=1

if [ "$status" -eq 0 ]; then
  echo "stream_ports broken copies: PASS (every fault caught)"
else
  echo "stream_ports broken copies: FAIL"
fi
exit $status
