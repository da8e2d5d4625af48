#!/usr/bin/env python3
import argparse
import csv
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

# mutants of every line that eco/slot_close/rtl.patch adds: (file, text on the patched line, replacement, change)
MUTANTS = [
    ("sgc_codec_parser.sv", "(header[3:2] == 2'd0) &&", "(header[3:2] != 2'd0) &&", "op test inverted"),
    ("sgc_codec_parser.sv", "(header[3:2] == 2'd0) &&", "(header[3:2] == 2'd1) &&", "op constant 0 to 1"),
    ("sgc_codec_parser.sv", "(header[3:2] == 2'd0) &&", "(header[3:2] == 2'd2) &&", "op constant 0 to 2"),
    ("sgc_codec_parser.sv", "(header[3:2] == 2'd0) &&", "(header[2] == 1'b0) &&", "bit 3 left out of the op"),
    ("sgc_codec_parser.sv", "(header[3:2] == 2'd0) &&", "1'b1 &&", "op test stuck at 1"),
    ("sgc_codec_parser.sv", "(header[3:2] == 2'd0) &&", "1'b0 &&", "op test stuck at 0"),
    ("sgc_codec_parser.sv", "(header[3:2] == 2'd0) &&", "(header[3:2] == 2'd0) ||", "&& to ||"),
    ("sgc_codec_parser.sv", "((header[23:16] == 8'd0) ||", "((1'b0) ||", "expected count test stuck at 0"),
    ("sgc_codec_parser.sv", "(header[31:24] == 8'hff))", "(1'b0))", "exponent test stuck at 0"),
    ("sgc_codec_parser.sv", "(header[23:16] == 8'd0) || (header", "(header[23:16] == 8'd0) && (header", "|| to &&"),
    ("sgc_codec_delta.sv", "assign close = (aligned_kind == KIND_COMMAND) &&", "assign close = 1'b1 &&",
     "kind test stuck at 1"),
    ("sgc_codec_delta.sv", "assign close = (aligned_kind == KIND_COMMAND) &&", "assign close = (aligned_kind == KIND_DATA) &&",
     "kind constant command to data"),
    ("sgc_codec_delta.sv", "&& (aligned_header[3:2] == 2'd2);", "|| (aligned_header[3:2] == 2'd2);", "&& to ||"),
    ("sgc_codec_delta.sv", "(aligned_header[3:2] == 2'd2);", "(aligned_header[3:2] != 2'd2);", "op test inverted"),
    ("sgc_codec_delta.sv", "(aligned_header[3:2] == 2'd2);", "(aligned_header[3:2] == 2'd3);", "op constant 2 to 3"),
    ("sgc_codec_delta.sv", "(aligned_header[3:2] == 2'd2);", "(aligned_header[3:2] == 2'd0);", "op constant 2 to 0"),
    ("sgc_codec_delta.sv", "(aligned_header[3:2] == 2'd2);", "(aligned_header[3]);", "bit 2 left out of the op"),
    ("sgc_codec_delta.sv", "(aligned_header[3:2] == 2'd2);", "1'b0;", "close stuck at 0"),
    ("sgc_codec_delta.sv", "close ? 8'd0 : aligned_header[23:16]", "!close ? 8'd0 : aligned_header[23:16]",
     "count select inverted"),
    ("sgc_codec_delta.sv", "close ? 8'd0 : aligned_header[23:16]", "close ? 8'd1 : aligned_header[23:16]",
     "zeroed count 0 to 1"),
    ("sgc_codec_delta.sv", "close ? 8'd0 : aligned_header[23:16]", "close ? 8'h80 : aligned_header[23:16]",
     "zeroed count 0 to 128"),
    ("sgc_codec_delta.sv", "close ? 8'd0 : aligned_header[23:16]", "1'b0 ? 8'd0 : aligned_header[23:16]",
     "count select stuck at 0"),
    ("sgc_codec_delta.sv", "close ? 8'd0 : aligned_header[23:16]", "1'b1 ? 8'd0 : aligned_header[23:16]",
     "count select stuck at 1"),
    ("sgc_codec_delta.sv", "aligned_header[15:8], aligned_header[2]};", "aligned_header[15:8], aligned_header[3]};",
     "op bit 2 to bit 3"),
    ("sgc_codec_delta.sv", "aligned_beat[0] || close};", "aligned_beat[0] && close};", "|| to && in the beat"),
    ("sgc_codec_delta.sv", "aligned_beat[0] || close};", "aligned_beat[0] || !close};", "close mark inverted"),
    ("sgc_codec_delta.sv", "aligned_beat[0] || close};", "aligned_beat[0] || 1'b0};", "close mark stuck at 0"),
    ("sgc_codec_delta.sv", "aligned_beat[0] || close};", "aligned_beat[0] || 1'b1};", "beat bit 0 stuck at 1"),
    ("sgc_top_tracker.sv", "assign is_open = open_flags[frame.slot] && (current.expected != 8'd0);",
     "assign is_open = open_flags[frame.slot] && (current.expected == 8'd0);", "expected test inverted"),
    ("sgc_top_tracker.sv", "assign is_open = open_flags[frame.slot] && (current.expected != 8'd0);",
     "assign is_open = open_flags[frame.slot] || (current.expected != 8'd0);", "&& to ||"),
    ("sgc_top_tracker.sv", "assign is_open = open_flags[frame.slot] && (current.expected != 8'd0);",
     "assign is_open = open_flags[frame.slot] && 1'b1;", "expected test stuck at 1"),
    ("sgc_top_tracker.sv", "assign is_open = open_flags[frame.slot] && (current.expected != 8'd0);",
     "assign is_open = open_flags[frame.slot] && (current.expected != 8'd1);", "expected constant 0 to 1"),
    ("sgc_top_tracker.sv", "assign is_open = open_flags[frame.slot] && (current.expected != 8'd0);",
     "assign is_open = 1'b1 && (current.expected != 8'd0);", "open flag stuck at 1"),
    ("sgc_top_tracker.sv", "assign is_open = open_flags[frame.slot] && (current.expected != 8'd0);",
     "assign is_open = open_flags[frame.slot] && (stored.expected != 8'd0);", "expected count without forwarding"),
    ("sgc_top_tracker.sv", "assign is_close = is_open_command && frame.beat[0];",
     "assign is_close = is_open_command && !frame.beat[0];", "beat test inverted"),
    ("sgc_top_tracker.sv", "assign is_close = is_open_command && frame.beat[0];",
     "assign is_close = is_open_command || frame.beat[0];", "&& to ||"),
    ("sgc_top_tracker.sv", "assign is_close = is_open_command && frame.beat[0];",
     "assign is_close = is_open_command && 1'b1;", "beat test stuck at 1"),
    ("sgc_top_tracker.sv", "assign is_close = is_open_command && frame.beat[0];",
     "assign is_close = is_open_command && 1'b0;", "beat test stuck at 0"),
    ("sgc_top_tracker.sv", "assign is_close = is_open_command && frame.beat[0];",
     "assign is_close = is_open_command && frame.beat[1];", "beat bit 0 to bit 1"),
    ("sgc_top_tracker.sv", "assign is_close = is_open_command && frame.beat[0];",
     "assign is_close = 1'b1 && frame.beat[0];", "open command test stuck at 1"),
    ("sgc_top_tracker.sv", "|| (is_open_command && !is_close) ||", "|| (is_open_command && is_close) ||",
     "close test inverted in take"),
    ("sgc_top_tracker.sv", "|| (is_open_command && !is_close) ||", "|| (is_open_command && 1'b1) ||",
     "close test in take stuck at 1 (the close is pushed to its lane)"),
    ("sgc_top_tracker.sv", "|| (is_open_command && !is_close) ||", "|| (is_open_command || !is_close) ||",
     "&& to || in take"),
    ("sgc_top_tracker.sv", "|| (is_open_command && !is_close) ||", "|| (is_open_command && 1'b0) ||",
     "open commands never taken"),
]

# mutants that change nothing at the block's ports, with the reason; a survivor not listed here fails the run
EQUIVALENT = {
    "sgc_codec_delta.sv: bit 2 left out of the op":
        "op 3 is a save, and a save reads no count field, so zeroing its count changes nothing",
    "sgc_top_tracker.sv: close test in take stuck at 1 (the close is pushed to its lane)":
        "the lane takes the close as an open and clears the residual of a slot that stays closed until an open, "
        "which clears it again; loads, saves and data of the closed slot are dropped before the lane, so no "
        "frame reads the residual in between",
    "sgc_top_tracker.sv: beat test stuck at 0":
        "is_close is read only in take, so this pushes the close to its lane as the mutant above does",
    "sgc_top_tracker.sv: open command test stuck at 1":
        "is_close is read only in take, and there only beside is_open_command",
    "sgc_codec_delta.sv: close mark stuck at 0":
        "a command leaves the aligner with beat 0, so the close reaches the top as an open of no peers with beat 0, "
        "which the top pushes to its lane as the beat test stuck at 0 does; the lane reads the beat only of a load",
    "sgc_top_tracker.sv: beat bit 0 to bit 1":
        "a command leaves the codec with beat bit 1 at 0, so is_close stays 0 as with the beat test stuck at 0",
}


def added_lines(patch):
    lines = {}
    current = None
    for line in patch.read_text().splitlines():
        if line.startswith("+++ "):
            current = Path(line[4:].split()[0]).name
        elif line.startswith("+") and current:
            text = line[1:].strip()
            if text and not text.startswith("//") and not re.match(r"logic\b", text):
                lines.setdefault(current, []).append(text)
    return lines


def run(command, label, log, timeout):
    started = time.time()
    try:
        result = subprocess.run(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
        output = result.stdout
        passed = result.returncode == 0 and "BENCH PASS" in output and "BENCH FAIL" not in output
        verdict = "pass" if passed else "fail"
    except subprocess.TimeoutExpired as timeout_error:
        output = (timeout_error.stdout or b"").decode(errors="replace") if isinstance(timeout_error.stdout, bytes) \
            else (timeout_error.stdout or "")
        verdict = "hang"
    log.write(f"== {label}: {verdict} in {time.time() - started:.1f} s\n")
    errors = [line for line in output.splitlines() if line.startswith("ERROR")]
    log.write("\n".join(errors[:3]) + ("\n" if errors else ""))
    return verdict


def main():
    parser = argparse.ArgumentParser(description="mutants of the lines that the close patch adds, against the "
                                                 "directed close runs and the block bench's runs")
    parser.add_argument("--patch", type=Path, required=True)
    parser.add_argument("--patched", type=Path, required=True, help="folder with the patched copy of rtl/")
    parser.add_argument("--sources", required=True, help="the block's sources, with rtl/ paths")
    parser.add_argument("--command", required=True,
                        help="simulation command with @TOP@, @SOURCES@ and @PLUSARGS@ in place")
    parser.add_argument("--run", action="append", required=True,
                        help="TOP:BENCH:PLUSARGS, a run that each mutant meets in this order")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--only", help="numbers of mutants to run, comma separated")
    parser.add_argument("--every-run", action="store_true", help="meet each mutant with every run, not up to the first "
                        "that catches it, and list all that do")
    args = parser.parse_args()

    lines = added_lines(args.patch)
    found = {(name, text): 0 for name, texts in lines.items() for text in texts}
    for name, original, _, _ in MUTANTS:
        hits = [text for text in lines.get(name, []) if original in text]
        if len(hits) != 1:
            sys.exit(f"mutant text '{original}' is on {len(hits)} patched lines of {name}, 1 expected")
        found[(name, hits[0])] += 1
    bare = [f"{name}: {text}" for (name, text), count in found.items() if count == 0]
    if bare:
        sys.exit("patched lines without a mutant:\n  " + "\n  ".join(bare))

    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    runs = [entry.split(":", 2) for entry in args.run]

    def sources_for(folder):
        return " ".join(str(folder / Path(path).relative_to("rtl")) if path.startswith("rtl/") else path
                        for path in args.sources.split())

    def command_for(folder, top, bench, plusargs):
        return (args.command.replace("@TOP@", top).replace("@SOURCES@", sources_for(folder) + " " + bench)
                .replace("@PLUSARGS@", plusargs))

    # every run passes with no mutant on
    with open(args.out / "clean.log", "w") as log:
        for top, bench, plusargs in runs:
            if run(command_for(args.patched, top, bench, plusargs), plusargs, log, args.timeout) != "pass":
                sys.exit(f"{plusargs} of {top} fails with no mutant on, see {args.out / 'clean.log'}")

    chosen = range(len(MUTANTS)) if not args.only else [int(number) for number in args.only.split(",")]
    results = []
    for number in chosen:
        name, original, replacement, change = MUTANTS[number]
        folder = args.out / f"m{number:02d}"
        shutil.copytree(args.patched, folder)
        path = folder / name
        text = path.read_text()
        if text.count(original) != 1:
            sys.exit(f"mutant {number}: '{original}' is {text.count(original)} times in {name}")
        path.write_text(text.replace(original, replacement))
        line = text[:text.index(original)].count("\n") + 1
        verdict = "survived"
        catchers = []
        with open(args.out / f"m{number:02d}.log", "w") as log:
            for top, bench, plusargs in runs:
                outcome = run(command_for(folder, top, bench, plusargs), plusargs, log, args.timeout)
                if outcome != "pass":
                    if verdict == "survived":
                        verdict = "caught" if outcome == "fail" else "caught (hang)"
                    catchers.append(f"{top} {plusargs}")
                    if not args.every_run:
                        break
        caught_by = ", ".join(catchers)
        shutil.rmtree(folder)
        key = f"{name}: {change}"
        if verdict == "survived" and key in EQUIVALENT:
            verdict = "survived, no effect at the ports"
        results.append((number, f"{name}:{line}", change, verdict, caught_by))
        print(f"mutant {number:2d} {name}:{line} {change}: {verdict}{' by ' + caught_by if caught_by else ''}",
              flush=True)

    with open(args.out / "mutants.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["number", "place", "change", "verdict", "caught by"])
        writer.writerows(results)

    caught = sum(1 for result in results if result[3].startswith("caught"))
    equivalent = sum(1 for result in results if result[3].startswith("survived, no effect"))
    survivors = [result for result in results if result[3] == "survived"]
    print(f"mutants of the patched lines: {caught} of {len(results)} caught ({100.0 * caught / len(results):.1f}%), "
          f"{equivalent} with no effect at the ports, {len(survivors)} survivors")
    for number, place, change, _, _ in results:
        key = f"{place.split(':')[0]}: {change}"
        if key in EQUIVALENT and any(result[0] == number and result[3].startswith("survived") for result in results):
            print(f"  no effect: mutant {number} {place} {change}: {EQUIVALENT[key]}")
    for number, place, change, _, _ in survivors:
        print(f"  survivor: mutant {number} {place} {change}")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
