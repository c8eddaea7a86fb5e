#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent / "murphi"

# name, model, (text, replacement) pairs, message the verifier must report
FAULTS = [
    ("window_5", "tap_forward",
     [("WINDOW: 6; ", "WINDOW: 5; ")],
     "mean taken from a read that met a write on one edge"),
    ("detect_only_forwarded", "tap_forward",
     [("return pipe[i].valid & pipe[i].bin = b & learn[b];", "return pipe[i].valid & pipe[i].bin = b;")],
     "mean update does not start from the previous update of its bin"),
    ("variance_source_one_stage_early", "tap_forward",
     [("selected := pipe[5 + gap].var_new;", "selected := pipe[4 + gap].var_new;")],
     "read of undefined value"),
    ("variance_window_5", "tap_forward",
     [("if !found & is_source(5 + gap, pipe[5].bin) then", "if !found & gap < 6 & is_source(5 + gap, pipe[5].bin) then")],
     "variance taken from a read that met a write on one edge"),
    ("variance_oldest_source_first", "tap_forward",
     [("      for gap := 1 to WINDOW do\n        if !found & is_source(5 + gap",
       "      for gap := WINDOW to 1 by -1 do\n        if !found & is_source(5 + gap")],
     "variance update does not start from the previous update of its bin"),
    ("detect_only_written", "tap_forward",
     [("if pipe[6].valid & learn[pipe[6].bin] then", "if pipe[6].valid then")],
     "detect-only bin unchanged"),
    ("master_not_reset", "map_access",
     [("MASTER_RESET: true; ", "MASTER_RESET: false; ")],
     "an accepted access gets no response"),
    ("no_cut_off_on_clk_reset", "map_access",
     [("          elsif clk_rst then\n            stale := true;", "          elsif false then\n            stale := true;")],
     "an access cut off by a clk reset ends with OKAY"),
    ("no_return_path_clear_slow_group", "map_access",
     [("bridge := B_DISCARD;", "bridge := B_SENT;"), ("GROUP_DELAY: 2; ", "GROUP_DELAY: 9; ")],
     "a stale response completes a later access"),
    ("bridge_not_reset", "map_access",
     [("    if clk_rst then\n      bridge := B_IDLE;", "    if false then\n      bridge := B_IDLE;")],
     "map request sent while the group is in reset"),
    ("bridge_resends", "map_access",
     [("            bridge := B_SENT;\n            map_req_valid := true;", "            map_req_valid := true;")],
     "map request while the group is busy"),
    ("bridge_forgets_withdrawn_request", "map_access",
     [("bridge := B_DISCARD;", "bridge := B_IDLE;")],
     "group response while the bridge is idle"),
    ("group_answer_held", "map_access",
     [("    else\n      rsp_valid := false;\n      undefine rsp_err;\n", "    else\n")],
     "group response while the bridge holds an answer"),
    ("write_response_repeated", "map_access",
     [("        m_write := M_IDLE;\n        undefine m_write_kind;\n        w_slot := S_EMPTY;",
       "        m_write := M_IDLE;\n        undefine m_write_kind;\n        w_slot := S_RESP;")],
     "write response without a write"),
    ("read_response_repeated", "map_access",
     [("        m_read := M_IDLE;\n        undefine m_read_kind;\n        r_slot := S_EMPTY;",
       "        m_read := M_IDLE;\n        undefine m_read_kind;\n        r_slot := S_RESP;")],
     "read response without a read"),
    ("reset_shorter_than_minimum", "map_access",
     [("RESET_MIN: 8; ", "RESET_MIN: 1; ")],
     "an access cut off by a clk reset ends with OKAY"),
]


def run(command, log=None, timeout=None):
    result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    if log:
        log.write_text(result.stdout + result.stderr)
    return result


def main():
    parser = argparse.ArgumentParser(description="Check that each Murphi model fails on faulty variants.")
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--limit", type=int, default=300, help="seconds per verifier run")
    args = parser.parse_args()

    build = args.build / "faults"
    build.mkdir(parents=True, exist_ok=True)
    missed = []
    for name, model, edits, message in FAULTS:
        text = (HERE / f"{model}.m").read_text()
        for old, new in edits:
            if text.count(old) != 1:
                missed.append(f"{name}: edit does not apply: {old!r}")
                break
            text = text.replace(old, new)
        else:
            source = build / f"{name}.m"
            source.write_text(text)
            generated = build / f"{name}.c"
            verifier = build / name
            log = build / f"{name}.log"
            result = run(["rumur", "--threads", str(args.threads), "--output", str(generated), str(source)])
            if result.returncode != 0:
                missed.append(f"{name}: rumur failed: {result.stderr.strip()}")
                continue
            result = run(["gcc", "-O2", "-mcx16", "-o", str(verifier), str(generated), "-lpthread"])
            if result.returncode != 0:
                missed.append(f"{name}: gcc failed: {result.stderr.strip()[:400]}")
                continue
            try:
                result = run([str(verifier)], log=log, timeout=args.limit)
            except subprocess.TimeoutExpired:
                missed.append(f"{name}: no verdict in {args.limit} s")
                continue
            found = message in log.read_text()
            if result.returncode == 1 and found:
                print(f"fault {name}: caught ({message})")
            else:
                missed.append(f"{name}: exit {result.returncode}, message found: {found}")

    for line in missed:
        print("fault", line)
    if missed:
        print(f"FAULTS MISSED {len(missed)} of {len(FAULTS)}")
        return 1
    print(f"FAULTS CAUGHT {len(FAULTS)} of {len(FAULTS)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
