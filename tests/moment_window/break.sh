#!/usr/bin/env bash
# Moment-bank window bench on broken copies of the RTL, each of which it must fail

cd "$(dirname "$0")/../.."
status=0
slice=omb_moment_slice.sv
zero="1'b0"

# Pick the match of the stage that holds an update one and two cycles ahead of the input stage. A slice with a read
# stage between input and add has three matches, the release 2.1 slice two.
if grep -q 'assign rd_match = rd_valid && (rd_row == in_row);' "rtl/$slice"; then
  one_apart="s/assign rd_match = rd_valid \&\& (rd_row == in_row);/assign rd_match = $zero;/"
  two_apart="s/assign add_match = add_valid \&\& (add_row == in_row);/assign add_match = $zero;/"
else
  one_apart="s/assign add_match = add_valid \&\& (add_row == in_row);/assign add_match = $zero;/"
  two_apart="s/assign wb_match = wb_live \&\& (wb_row == in_row);/assign wb_match = $zero;/"
fi

# send a hit one cycle behind an update of its row to the SRAM instead of forwarding the sum
bash tests/unit_common/break_bench.sh moment_window no_forward_1 "$slice" "$one_apart" || status=1

# keep a hit two cycles behind an update of its row from forwarding, so it waits for the port
bash tests/unit_common/break_bench.sh moment_window no_forward_2 "$slice" "$two_apart" || status=1

# clock the moment macros on reads only, so that no write-back or zero write reaches a row
bash tests/unit_common/break_bench.sh moment_window gate_reads_only omb_mom_ram.sv \
  's/\.enable(ce),/.enable(ce \&\& !we),/' || status=1

# complete a maintenance read one cycle late, so that it captures the read data a cycle after the read
late_capture='s/^  logic mnt_capture;$/  logic mnt_capture;\n  logic mnt_late;/'
late_capture+='; s/^      mnt_capture <= mnt_read;$/      mnt_late <= mnt_read;\n      mnt_capture <= mnt_late;/'
bash tests/unit_common/break_bench.sh moment_window late_capture "$slice" "$late_capture" || status=1

# give the add of a hit that does not forward its read data one cycle after the read
late_operand='s/^  logic \[ROW_W-1:0\] operand;$/  logic [ROW_W-1:0] operand;\n  logic [ROW_W-1:0] late_rdata;\n'
late_operand+='  always_ff @(posedge clk) late_rdata <= ram_rdata[ROW_W-1:0];/'
late_operand+='; s/? wb_data\[index\] : ram_rdata\[index\];/? wb_data[index] : late_rdata[index];/'
bash tests/unit_common/break_bench.sh moment_window late_operand "$slice" "$late_operand" || status=1

# give a forwarded hit, whose row was not read, the SRAM's read data instead of the write-back register
bash tests/unit_common/break_bench.sh moment_window unread_operand "$slice" \
  's/add_fwd <= {SELECTS{rd_fwd}};/add_fwd <= '"'"'0;/' || status=1

if [ "$status" -eq 0 ]; then
  echo "moment_window broken copies: PASS (every fault caught)"
else
  echo "moment_window broken copies: FAIL"
fi
exit $status
