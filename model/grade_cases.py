#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# grade_cases.py  Test cases of a speed grade, at its clk period
# ---------------------------------------------------------------------------
# The testbench runs a level at the clk period that sign-off gives it, and
# the cases' timing (command deadlines, rd_clk against clk) follows that
# period. This runs gen_cases.py with the model's clk set to PERIOD_NS.
#
#   grade_cases.py PERIOD_NS [gen_cases.py arguments]

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import hpu_model  # noqa: E402


# The cases place each reset edge at a phase after the cycle's drive point,
# up to 3 ns short of the next edge. A grade's shorter window takes the same
# phases in proportion, on the 1 ps grid of the stimulus records.
RELEASED_PERIOD = 83330
RESET_MARGIN = hpu_model.DRIVE_DELAY + 30000


def scaled_reset(reset):
    def reset_at_grade_phase(scenario, cycle, rst=True, rd=True, phase=0, extra_rst=0, extra_rd=0):
        window = (hpu_model.CLK_PERIOD - RESET_MARGIN) / (RELEASED_PERIOD - RESET_MARGIN)
        phase = int(round(phase * window / 10.0)) * 10
        reset(scenario, cycle, rst=rst, rd=rd, phase=phase, extra_rst=extra_rst, extra_rd=extra_rd)
    return reset_at_grade_phase


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: grade_cases.py PERIOD_NS [gen_cases.py arguments]")
    try:
        period = float(sys.argv[1])
        hpu_model.set_clk_period(period)
        hpu_model.Scenario.reset = scaled_reset(hpu_model.Scenario.reset)
    except ValueError as error:
        raise SystemExit("grade_cases: %s" % error)
    for revision, banner in gen_cases.BANNERS.items():
        text = banner.rstrip("\n")
        gen_cases.BANNERS[revision] = "%s --clk-period-ns %g%s" % (text, period, banner[len(text):])
    sys.argv = [sys.argv[0]] + sys.argv[2:]
    gen_cases.main()


if __name__ == "__main__":
    main()
