#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SOURCES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
FLAVOURS = ["R", "L", "SL"]
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", re.S | re.M)
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), ", re.M)


def delay_flop(match):
    # without specify blocks a flop switches in the same time step as its clock, and some simulators then let a flop
    # whose clock comes through a gate or a buffer take the new value. a 10 ps clock-to-output delay keeps every
    # capture on the old value, as in silicon.
    text = match.group(0)
    if not re.match(r"(DFF|SDF)", match.group(1)):
        return text
    delayed, count = FLOP_OUTPUT.subn(r"\1buf #(0.01) (\2, ", text)
    if count != 1:
        raise SystemExit(f"cell models: {match.group(1)} has {count} output buffers, 1 expected")
    return delayed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("models", type=Path, help="the kit's folder of behavioural cell models")
    arguments = parser.parse_args()

    flops = 0
    parts = []
    for name in SOURCES:
        text = (arguments.models / name).read_text()
        text, count = MODULE.subn(delay_flop, text)
        if count == 0:
            raise SystemExit(f"cell models: no cell in {name}")
        flops += len(re.findall(r"buf #\(0\.01\)", text))
        parts.append(text)
    if flops == 0:
        raise SystemExit("cell models: no flop found to delay")

    # the kit models only the regular threshold, and the others have the same function under their own suffix
    for flavour in FLAVOURS:
        for text in parts:
            sys.stdout.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            sys.stdout.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
