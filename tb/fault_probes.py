#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys

BUILD = "build/tb/probes"
BUILD_SECONDS = 1500
RUN_SECONDS = 120

# PROBES
# name: (run that must fail, [(RTL file, text, replacement)])
LATE_SYNC = """endmodule
module nme_sync2_late (input logic clk, input logic clear_n, input logic d, output logic q);
  logic first_stage;
  always_ff @(posedge clk or negedge clear_n) if (!clear_n) first_stage <= 1'b0; else first_stage <= d;
  always_ff @(posedge clk) q <= first_stage;
endmodule"""

PROBES = {
    "stale_variance": ("test=flat", [
        ("tap_pipe.sv", "assign variance_old = gap1_stage[5] ? variance_stage[6] : variance_pre_p5;",
         "assign variance_old = variance_pre_p5;")]),
    "stale_mean_gap1": ("test=flat", [
        ("tap_pipe.sv", "      mean_stage[4] <= mean_from_loop;", "      mean_stage[4] <= mean_from_pre;")]),
    "gap6_not_forwarded": ("test=repeat", [
        ("tap_pipe.sv", "assign nearest[6] = match[6] & ~|match[5:2];", "assign nearest[6] = 1'b0;"),
        ("tap_pipe.sv", "assign from_map = ~|match[6:2];", "assign from_map = ~|match[5:2];")]),
    "detect_only_forwarded": ("test=flat", [
        ("tap_pipe.sv", "match[gap] = update_stage[2 + gap] & (key_stage[2 + gap] == key_stage[2]);",
         "match[gap] = valid_stage[2 + gap] & (key_stage[2 + gap] == key_stage[2]);")]),
    "queue_one_cycle_late": ("test=burst", [
        ("nme_collect.sv", "      rec_valid <= cycle_valid & |flag_far_q;",
         "      rec_valid_d <= cycle_valid & |flag_far_q;\n      rec_valid <= rec_valid_d;"),
        ("nme_collect.sv", "    rec_data <= {index_base, MASK_W'(flag_far_q)};",
         "    rec_data_d <= {index_base, MASK_W'(flag_far_q)};\n    rec_data <= rec_data_d;"),
        ("nme_collect.sv", "  logic               cycle_restart;",
         "  logic               cycle_restart;\n  logic rec_valid_d;\n  logic [RECORD_W-1:0] rec_data_d;")]),
    "drop_rule": ("test=overflow", [
        ("nme_cand_queue.sv", "assign write = rec_valid & (~full | leave);", "assign write = rec_valid & ~full;"),
        ("nme_cand_queue.sv", "assign drop = rec_valid & full & ~leave;", "assign drop = rec_valid & full;")]),
    "drops_wrap": ("test=overflow", [
        ("nme_cand_queue.sv", "end else if (drop && !(&drops)) begin", "end else if (drop) begin")]),
    "drops_kept": ("test=overflow", [
        ("nme_cand_queue.sv", "if (!rst_n || drops_clear) begin", "if (!rst_n) begin")]),
    "free_divider": ("test=phase +host_phase=1", [
        ("nme_clkgen.sv", "      phase_q <= phase_in_q;", "      phase_q <= ~phase_q;")]),
    "divider_follows_phase": ("test=phase +host_phase=0", [
        ("nme_clkgen.sv", "    if (chip_reset) begin", "    if (!chip_reset) begin")]),
    "awready_reset": ("test=resets", [
        ("nme_axil.sv", "      axi_awready <= 1'b0;", "      axi_awready <= 1'b1;")]),
    "config_always_loaded": ("test=cfg_hold", [
        ("nme_map_bridge.sv", "      cfg_load_q <= ~(busy_next | ctrl_run);", "      cfg_load_q <= 1'b1;")]),
    "config_not_loaded_in_reset": ("test=registers", [
        ("nme_map_bridge.sv", "      cfg_load_q <= 1'b1;\n    end else begin", "      cfg_load_q <= 1'b0;\n    end else begin")]),
    "map_while_running": ("test=registers", [
        ("nme_map_bridge.sv", "assign refuse = serve & (~rst_n | ctrl_run | busy_q);",
         "assign refuse = serve & ~rst_n;")]),
    "index_not_restarted": ("test=workload", [
        ("nme_collect.sv", "      index_q <= INDEX_W'(cycle_valid);",
         "      index_q <= cycle_valid ? index_step : index_q;"),
        ("nme_collect.sv", "assign index_base = cycle_restart ? '0 : index_q;", "assign index_base = index_q;")]),
    "count_wraps": ("test=registers", [
        ("tap_pipe.sv", "return &count ? count : count + 1'b1;", "return count + 1'b1;")]),
    "count_judged_early": ("test=quiet", [
        ("tap_pipe.sv", "      count_ok_p4 <= count_pre_p3 >= min_count;",
         "      count_ok_p4 <= (count_pre_p3 + 12'd1) >= min_count;"),
        ("tap_pipe.sv", "      count_ok_p4 <= count_stage[4] >= min_count;",
         "      count_ok_p4 <= (count_stage[4] + 12'd1) >= min_count;")]),
    "cand_valid_not_reset": ("test=resets", [
        ("nme_cand_queue.sv", "    if (!rst_n || !early_rst_n) begin\n      stage_valid_q <= '0;",
         "    if (!rst_n || !early_rst_n) begin\n      stage_valid_q <= stage_valid_q;")]),
    "gray_compare": ("test=registers", [
        ("nme_binkey.sv", "share_ref[t*PIX_W +: PIX_W] >= threshold_q[i]",
         "share_ref[t*PIX_W +: PIX_W] > threshold_q[i]")]),
    "return_path_kept": ("test=resets", [
        ("nme_map_bridge.sv", "    if (!config_rst_n) begin\n      seen_q <= 1'b0;",
         "    if (1'b0) begin\n      seen_q <= 1'b0;")]),
    "late_core_reset": ("test=resets", [
        ("nme_rst_sync.sv", "  nme_sync2 u_core_sync (", "  nme_sync2_late u_core_sync ("),
        ("nme_rst_sync.sv", "endmodule", LATE_SYNC)]),
}


def cell_models():
    models = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
    out = os.path.join(BUILD, "cells/asap7_cells.v")
    subprocess.run([sys.executable, "scripts/checks/cell_models.py", "--models", models, "--flavor", "L",
                    "--flavor", "SL", "--out", out], check=True, timeout=300)
    return [out, "tb/scan/asap7_sequential.v"]


def build(folder, rtl_files, bench_files, models, jobs):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "files.f"), "w") as handle:
        for path in models + rtl_files + bench_files:
            handle.write(path + "\n")
    result = subprocess.run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-j",
                             str(jobs), "--Mdir", os.path.join(folder, "vl"), "--top-module", "torus_nme_tb", "-f",
                             os.path.join(folder, "files.f"), "-o", "vsim"],
                            capture_output=True, text=True, timeout=BUILD_SECONDS)
    if result.returncode != 0:
        raise RuntimeError("build in %s failed: %s" % (folder, result.stderr[-2000:]))
    return os.path.join(folder, "vl", "vsim")


def run_all(binary, plusargs, period):
    results = []
    for entry in plusargs:
        try:
            result = subprocess.run([binary] + entry.split() + ["+period_ns=%s" % period], capture_output=True,
                                    text=True, timeout=RUN_SECONDS)
            lines = result.stdout.splitlines()
        except subprocess.TimeoutExpired:
            lines = ["MISMATCH time-out"]
        verdicts = [line for line in lines if line.startswith("BENCH")]
        passed = bool(verdicts) and verdicts[-1] == "BENCH PASS" and not any(
            line.startswith("BENCH FAIL") for line in lines)
        first = next((line for line in lines if line.startswith("MISMATCH")), "")
        results.append((entry, passed, first))
    return results


def probe(name, rtl_files, bench_files, models, plusargs, period, jobs):
    folder = os.path.join(BUILD, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    shutil.copytree("rtl", os.path.join(folder, "rtl"))
    for file_name, text, replacement in PROBES[name][1]:
        path = os.path.join(folder, "rtl", file_name)
        with open(path) as handle:
            source = handle.read()
        if source.count(text) != 1:
            raise RuntimeError("probe %s: text not found once in %s: %s" % (name, file_name, text))
        with open(path, "w") as handle:
            handle.write(source.replace(text, replacement))
    copied = [os.path.join(folder, path) if path.startswith("rtl/") else path for path in rtl_files]
    binary = build(folder, copied, bench_files, models, jobs)
    return run_all(binary, plusargs, period)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="probes to run, default all")
    parser.add_argument("--parallel", type=int, default=2, help="probes built at once")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs per build")
    args = parser.parse_args()

    with open("design.json") as handle:
        design = json.load(handle)
    rtl_files = design["files"]
    bench_files = design["bench"]["files"]
    plusargs = design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]
    names = args.names or list(PROBES)
    for name in names:
        if name not in PROBES:
            sys.exit("fault_probes: no probe %s" % name)
    os.makedirs(BUILD, exist_ok=True)
    models = cell_models()

    # unchanged design
    baseline = run_all(build(os.path.join(BUILD, "baseline"), rtl_files, bench_files, models,
                             args.jobs * args.parallel), plusargs, period)
    failed = [entry for entry, passed, _ in baseline if not passed]
    print("baseline: %d of %d runs pass" % (len(baseline) - len(failed), len(baseline)))
    missed = list(failed)

    # one build per probe
    with concurrent.futures.ThreadPoolExecutor(args.parallel) as pool:
        futures = {name: pool.submit(probe, name, rtl_files, bench_files, models, plusargs, period, args.jobs)
                   for name in names}
        for name in names:
            aimed = PROBES[name][0]
            try:
                results = futures[name].result()
            except Exception as error:
                print("%-26s ERROR %s" % (name, error))
                missed.append(name)
                continue
            caught = [entry for entry, passed, _ in results if not passed]
            hits = [entry for entry in caught if entry.startswith("+" + aimed)]
            first = next((line for entry, passed, line in results if entry.startswith("+" + aimed) and not passed),
                         "")
            print("%-26s %2d of %2d runs fail, aimed run %s: %s" % (name, len(caught), len(results),
                                                                     "fails" if hits else "PASSES", first[:120]))
            if not hits:
                missed.append(name)

    print("fault_probes: %d passed, %d failed" % (len(names) + 1 - len(missed), len(missed)))
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
