#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# sdc_compare.py  Written grade constraints against the 120 MHz ones
# ---------------------------------------------------------------------------
import argparse
import difflib
import json
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")


def same(first, second):
    return math.isclose(first, second, rel_tol=0.0, abs_tol=1e-6)


def clock_period(design_file, port):
    with open(design_file, encoding="utf-8") as handle:
        design = json.load(handle)
    for clock in design["clocks"]:
        if clock["port"] == port:
            return float(clock["period_ns"])
    raise SystemExit(f"sdc_compare: {design_file} has no clock {port}")


# Statements with their first line, continuations joined
def read_statements(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        return None
    statements = []
    text = ""
    start = 0
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not text and (not line.strip() or line.lstrip().startswith("#")):
                continue
            if not text:
                start = number
            if line.endswith("\\"):
                text += line[:-1] + " "
                continue
            text += line
            statements.append((start, " ".join(text.split())))
            text = ""
    if text:
        statements.append((start, " ".join(text.split())))
    return statements or None


# A statement's shape, with each number replaced by a mark, and its values.
# Braces and brackets around a number stay in the shape.
def split_statement(statement):
    shape = []
    values = []
    waveform = False
    for token in statement.split():
        core = token.lstrip("{[").rstrip("}]")
        if core and NUMBER.fullmatch(core):
            head = token[:len(token) - len(token.lstrip("{["))]
            tail = token[len(head) + len(core):]
            shape.append(f"{head}#{tail}")
            values.append((float(core), waveform))
        else:
            shape.append(token)
        if token == "-waveform":
            waveform = True
        elif token.endswith("}"):
            waveform = False
    return tuple(shape), values


# A value may change only where it follows clk's period: the period itself,
# or a waveform edge, which scales with it. An edge other than the half
# period is written to the picosecond, so it is allowed 1 ps of rounding.
def follows_period(base, grade, waveform, base_period, grade_period):
    if same(base, base_period) and same(grade, grade_period):
        return True
    return waveform and abs(grade - base * grade_period / base_period) <= 0.001


def compare(base_path, grade_path, base_period, grade_period):
    faults = []
    compared = 0
    changed = 0

    base_statements = read_statements(base_path)
    grade_statements = read_statements(grade_path)
    for path, statements in ((base_path, base_statements), (grade_path, grade_statements)):
        if statements is None:
            faults.append(f"{path} is missing or holds no constraint")
    if faults:
        return compared, changed, faults

    base_split = [split_statement(text) for line, text in base_statements]
    grade_split = [split_statement(text) for line, text in grade_statements]

    # Constraints in one set alone
    matcher = difflib.SequenceMatcher(None, [shape for shape, _ in base_split],
                                      [shape for shape, _ in grade_split], autojunk=False)
    pairs = []
    for kind, base_start, base_end, grade_start, grade_end in matcher.get_opcodes():
        if kind == "equal":
            pairs += zip(range(base_start, base_end), range(grade_start, grade_end))
            continue
        for index in range(base_start, base_end):
            line, text = base_statements[index]
            faults.append(f"only in the 120 MHz set, line {line}:\n    {text}")
        for index in range(grade_start, grade_end):
            line, text = grade_statements[index]
            faults.append(f"only in the grade's set, line {line}:\n    {text}")

    # Values of the constraints in both
    for base_index, grade_index in pairs:
        base_line, base_text = base_statements[base_index]
        grade_line, grade_text = grade_statements[grade_index]
        wrong = False
        for (base, waveform), (grade, _) in zip(base_split[base_index][1], grade_split[grade_index][1]):
            compared += 1
            if same(base, grade):
                continue
            if follows_period(base, grade, waveform, base_period, grade_period):
                changed += 1
            else:
                wrong = True
        if wrong:
            faults.append(f"value differs other than with the period:\n"
                          f"    120 MHz line {base_line}: {base_text}\n"
                          f"    grade   line {grade_line}: {grade_text}")

    # Bounds left at the 120 MHz period
    for index, (_, values) in enumerate(grade_split):
        stale = [value for value, _ in values
                 if same(value, base_period) or same(value, base_period / 2)]
        if stale:
            line, text = grade_statements[index]
            faults.append(f"grade's set keeps the 120 MHz period or its half "
                          f"({', '.join(f'{value:g}' for value in stale)}), line {line}:\n    {text}")

    if not changed and not faults:
        faults.append("no value differs between the two sets")
    return compared, changed, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode")
    parser.add_argument("base_sdc", help="120 MHz constraints as written by the timer")
    parser.add_argument("grade_sdc", help="grade's constraints as written by the timer")
    parser.add_argument("--period", type=float, required=True, help="grade's clk period, ns")
    parser.add_argument("--base-design", default=os.path.join(ROOT, "designs", "hpu_final.json"))
    arguments = parser.parse_args()

    base_period = clock_period(arguments.base_design, "clk")
    compared, changed, faults = compare(arguments.base_sdc, arguments.grade_sdc, base_period,
                                        arguments.period)
    for fault in faults:
        print(f"sdc_compare: {arguments.mode}: {fault}")
    verdict = f"{len(faults)} fault{'s' if len(faults) > 1 else ''}, FAIL" if faults else "PASS"
    print(f"sdc_compare: {arguments.mode}: {compared} values compared, {changed} changed with "
          f"clk's period {base_period:g} -> {arguments.period:g} ns, {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
