#!/usr/bin/env bash
# Moment-bank window bench on broken copies of the RTL, each of which it must fail

cd "$(dirname "$0")/../.."
status=0
slice=omb_moment_slice.sv
zero="1'b0"

# Remove one stage's row match from the forwarding, so that a hit one, two or three cycles behind an update of its
# row in the read, fetch or add stage is no longer forwarded from it.
for stage in rd fetch add; do
  case $stage in
    rd) name=no_forward_read; valid=rd_valid ;;
    fetch) name=no_forward_fetch; valid=fetch_valid ;;
    add) name=no_forward_add; valid=add_valid ;;
  esac
  match="s/assign ${stage}_match = $valid \&\& (${stage}_row == in_row);/assign ${stage}_match = $zero;/"
  bash tests/unit_common/break_bench.sh moment_window "$name" "$slice" "$match" || status=1
done

# let the port choose a hit read in the cycle after another, so that a hit whose row is in the fetch stage behind
# another row reads the SRAM before that update's write-back
bash tests/unit_common/break_bench.sh moment_window back_to_back_reads "$slice" \
  's/assign port_hit = in_valid \&\& !in_fwd \&\& !rd_read \&\& /assign port_hit = in_valid \&\& !in_fwd \&\& /' || status=1

# clock the moment macros on reads only, so that no write-back or zero write reaches a row
bash tests/unit_common/break_bench.sh moment_window gate_reads_only omb_mom_ram.sv \
  's/\.enable(ce),/.enable(ce \&\& !we),/' || status=1

# complete a maintenance read one cycle late, so that it captures the read data a cycle after the read
late_capture='s/^  logic mnt_capture;$/  logic mnt_capture;\n  logic mnt_late;/'
late_capture+='; s/^      mnt_capture <= mnt_read;$/      mnt_late <= mnt_read;\n      mnt_capture <= mnt_late;/'
bash tests/unit_common/break_bench.sh moment_window late_capture "$slice" "$late_capture" || status=1

# open the read data register's gate one cycle late, so that it takes the macro's output in the add cycle and the
# add uses the row of the previous read
late_operand='s/^  logic fetch_read;$/  logic fetch_read;\n  logic fetch_late;\n'
late_operand+='  always_ff @(posedge clk) fetch_late <= fetch_read;/'
late_operand+='; s/^    \.enable(fetch_read),$/    .enable(fetch_late),/'
bash tests/unit_common/break_bench.sh moment_window late_operand "$slice" "$late_operand" || status=1

# give a forwarded hit, whose row was not read, the read data register instead of the write-back register
bash tests/unit_common/break_bench.sh moment_window unread_operand "$slice" \
  's/add_fwd <= {SELECTS{fetch_fwd}};/add_fwd <= '"'"'0;/' || status=1

# hold the read data gate open, which changes no sum and costs only power (survivor 107 of the mutant draw)
bash tests/unit_common/break_bench.sh moment_window rdata_gate_open "$slice" \
  's/^      fetch_read <= rd_read;$/      fetch_read <= 1'"'"'b1;/' || status=1

if [ "$status" -eq 0 ]; then
  echo "moment_window broken copies: PASS (every fault caught)"
else
  echo "moment_window broken copies: FAIL"
fi
exit $status
