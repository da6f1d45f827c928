#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# speed_grade_sdc.py  Constraints of a speed grade from the 120 MHz ones
# ---------------------------------------------------------------------------
# A speed grade changes clk's period alone. Every bound in func.sdc and
# shift.sdc that follows clk's period (its clock, the scan output and rst_n
# bounds, and the crossings, bounded to the shorter period) is written as
# 8.333. This writes the grade's copy with each of them replaced, and fails
# unless it finds exactly the expected number, so that a new use of the
# number is looked at before a grade is built again. A bound derived from the
# period but written in another form is not found.
#
#   speed_grade_sdc.py MODE PERIOD_NS MHZ [--check FILE]

import argparse
import os
import re
import sys

BASE_PERIOD = "8.333"
EXPECTED = {"func": 5, "shift": 3}
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def grade_text(mode, period, mhz):
    base = os.path.join(ROOT, "constraints", f"{mode}.sdc")
    with open(base) as source:
        text = source.read()
    found = len(re.findall(r"(?<![\d.])" + re.escape(BASE_PERIOD) + r"(?![\d.])", text))
    if found != EXPECTED[mode]:
        raise SystemExit(f"speed_grade_sdc: {found} uses of {BASE_PERIOD} in constraints/{mode}.sdc, "
                         f"not {EXPECTED[mode]}")
    text = re.sub(r"(?<![\d.])" + re.escape(BASE_PERIOD) + r"(?![\d.])", period, text)
    title = re.match(r"(# -+\n)# (\S+)\s+(.*)\n(# -+\n)", text)
    if not title:
        raise SystemExit(f"speed_grade_sdc: no title banner in constraints/{mode}.sdc")
    name = f"{mode}_{mhz}.sdc"
    banner = (f"{title.group(1)}# {name}  {title.group(3)}, {mhz} MHz grade\n{title.group(4)}"
              f"# Written by scripts/speed_grade_sdc.py from {mode}.sdc, with clk's period\n"
              f"# {period} ns in every bound that follows it. Edit {mode}.sdc, not this copy.\n")
    return banner + text[title.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=sorted(EXPECTED))
    parser.add_argument("period")
    parser.add_argument("mhz")
    parser.add_argument("--check", help="fail unless FILE equals the copy written now")
    arguments = parser.parse_args()
    if not re.fullmatch(r"\d+\.\d+", arguments.period):
        raise SystemExit(f"speed_grade_sdc: period '{arguments.period}' is not a number of ns")
    text = grade_text(arguments.mode, arguments.period, arguments.mhz)
    if arguments.check:
        try:
            with open(arguments.check) as source:
                committed = source.read()
        except OSError as error:
            raise SystemExit(f"speed_grade_sdc: cannot read {arguments.check}: {error}")
        if committed != text:
            print(f"speed_grade_sdc: {arguments.check} differs from the copy written from "
                  f"constraints/{arguments.mode}.sdc; run make grade-sdc", file=sys.stderr)
            return 1
        print(f"speed_grade_sdc: {arguments.check} is up to date")
        return 0
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
