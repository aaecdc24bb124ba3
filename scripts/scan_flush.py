#!/usr/bin/env python3
"""Scan chain flush test"""

import argparse
import collections
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
VT_SUFFIXES = ["R", "L", "SL"]
MARKER_LENGTH = 7

TESTBENCH = """`timescale 1ns/1ps

module tb_scan_flush;

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int MARKER_LENGTH = {marker_length};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};

  logic clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  int mismatches [CHAINS];
  int first_bad [CHAINS];
  logic first_got [CHAINS];
  int passed = 0;

  worsted_omb dut (
    .clk_core(clk),
    .hclk(clk),
    .rst_core_n(1'b1),
    .hresetn(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // 0011 repeated, with a run of ones at a place of each chain's own
  function automatic logic stimulus(int chain, int cycle);
    int marker = 4 + 5 * chain;
    if (cycle < 0) begin
      return 1'bx;
    end
    if (cycle >= marker && cycle < marker + MARKER_LENGTH) begin
      return 1'b1;
    end
    return cycle[1];
  endfunction

  always #5 clk = ~clk;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_bad[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // check the bit shifted in LENGTH cycles ago, inverted once per flop
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (cycle < LENGTH[chain]) begin
          continue;
        end
        expected = stimulus(chain, cycle - LENGTH[chain]) ^ LENGTH[chain][0];
        if (scan_out[chain] !== expected) begin
          if (first_bad[chain] < 0) begin
            first_bad[chain] = cycle;
            first_got[chain] = scan_out[chain];
          end
          mismatches[chain]++;
        end
      end
      #6;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus(chain, cycle + 1);
      end
      if (cycle % 200 == 0) begin
        $display("scan_flush: shift cycle %0d of %0d", cycle, CYCLES);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        passed++;
        $display("scan_flush: chain %0d, %0d flops: PASS", chain, LENGTH[chain]);
      end else begin
        $display("scan_flush: chain %0d, %0d flops: FAIL, %0d mismatches, first at cycle %0d (scan_out %b)",
                 chain, LENGTH[chain], mismatches[chain], first_bad[chain], first_got[chain]);
      end
    end
    $display("scan_flush: %0d passed, %0d failed", passed, CHAINS - passed);
    $finish;
  end

  initial begin
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stimulus(chain, 0);
    end
  end

endmodule
"""


def read_chains(path):
    lengths = collections.Counter()
    spares = 0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "spare":
                spares += 1
                continue
            lengths[int(words[0])] += 1
    print("scan_flush: %d spare flops listed off the chains" % spares)
    count = max(lengths) + 1
    return [lengths[chain] for chain in range(count)]


def write_cell_models(out, own_modules):
    """Copy the kit's RVT models once per threshold voltage."""
    paths = []
    for suffix in VT_SUFFIXES:
        for name in MODEL_FILES:
            with open(os.path.join(CELL_MODELS, name)) as handle:
                text = handle.read()

            # Keep the primitives in the first copy only
            if suffix != "R":
                text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
                text = text.replace("_ASAP7_75t_R", "_ASAP7_75t_" + suffix)

            # Drop the cells that the project models itself
            for module in own_modules:
                text = re.sub(r"^module %s\b.*?^endmodule\b" % re.escape(module), "", text, flags=re.S | re.M)

            # Delay the flop outputs by 50 ps, so that a flop behind more
            # zero-delay clock buffers than its neighbour still takes the old bit
            text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.05 (\1, \2);", text)

            path = os.path.join(out, "cells_%s_%s" % (suffix, name))
            with open(path, "w") as handle:
                handle.write(text)
            paths.append(path)
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="gate-level netlist with stitched chains")
    parser.add_argument("--chains", required=True, help="chain order written by the stitching step")
    parser.add_argument("--out", required=True, help="folder for the testbench, models and log")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--margin", type=int, default=128, help="cycles shifted beyond the longest chain")
    args = parser.parse_args()

    for path in (args.netlist, args.chains):
        if not os.path.isfile(path):
            print("scan_flush: missing input %s" % path)
            print("scan_flush: 0 passed, 1 failed")
            return 1
    os.makedirs(args.out, exist_ok=True)

    lengths = read_chains(args.chains)
    print("scan_flush: %d chains, lengths %s" % (len(lengths), " ".join(str(length) for length in lengths)))

    # Generate the testbench
    testbench = os.path.join(args.out, "tb_scan_flush.sv")
    with open(testbench, "w") as handle:
        handle.write(TESTBENCH.format(chains=len(lengths), cycles=max(lengths) + args.margin,
                                      marker_length=MARKER_LENGTH,
                                      lengths=", ".join(str(length) for length in lengths)))

    # Collect the models of cells and macros
    own_models = [os.path.join(ROOT, "sim", name) for name in sorted(os.listdir(os.path.join(ROOT, "sim")))]
    own_modules = []
    for path in own_models:
        with open(path) as handle:
            own_modules += re.findall(r"^module\s+(\w+)", handle.read(), flags=re.M)
    models = write_cell_models(args.out, own_modules)
    print("scan_flush: %d model files written to %s" % (len(models), args.out))

    # Compile and run
    log_path = os.path.join(args.out, "sim.log")
    command = ["bash", os.path.join(ROOT, "tools", "sim_gate.sh"), "tb_scan_flush", str(args.threads),
               testbench, args.netlist] + own_models + models
    print("scan_flush: running the simulator, log in %s" % log_path)
    summary = None
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan_flush:"):
                print(line.rstrip(), flush=True)
                match = re.match(r"scan_flush: (\d+) passed, (\d+) failed", line)
                if match:
                    summary = (int(match.group(1)), int(match.group(2)))
        status = process.wait()

    if status != 0 or summary is None:
        print("scan_flush: the simulator ended with status %d and no result, see %s" % (status, log_path))
        print("scan_flush: 0 passed, %d failed" % len(lengths))
        return 1
    return 0 if summary[1] == 0 and summary[0] == len(lengths) else 1


if __name__ == "__main__":
    sys.exit(main())
