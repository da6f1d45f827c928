#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mutant_miter.py  Miter of a unit and its mutant for a proof
# ---------------------------------------------------------------------------
"""Miter of a unit and its mutant, and the job that proves it."""

import argparse
import re
import sys
from pathlib import Path

PORT = re.compile(r"^\s*(input|output)\s+(?:wire|reg)?\s*(\[[^\]]+\])?\s*(\w+)", re.M)

# The kit's clock gate as a latch and an AND gate, so that gated registers
# keep their own clock edges in the proof
GATE_MODEL = """module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg open;
  always @* if (!CLK) open = GATE | SCE;
  assign GCLK = CLK & open;
endmodule
"""


def fail(message):
    print(f"mutant_miter: FAIL, {message}")
    sys.exit(1)


def renamed(text, module, name, source):
    result, count = re.subn(rf"^module {module}\b", f"module {name}", text, flags=re.M)
    if count != 1:
        fail(f"{source} holds {count} definitions of {module}, not one")
    return result


def ports_of(text, module, source):
    match = re.search(rf"^module {module}\b.*?\);", text, re.M | re.S)
    if not match:
        fail(f"no port list of {module} in {source}")
    ports = PORT.findall(match.group(0))
    if not ports:
        fail(f"no ports read from {module} in {source}")
    return ports


def miter(ports, module, when, reset, constants):
    names = [name for _, _, name in ports]
    inputs = [(width, name) for kind, width, name in ports if kind == "input"]
    outputs = [(width, name) for kind, width, name in ports if kind == "output"]
    for name in [reset, "clk", *constants]:
        if name not in [n for _, n in inputs]:
            fail(f"{module} has no input {name}")
    for output, qualifier in when.items():
        if output not in names or qualifier not in [n for _, n in outputs]:
            fail(f"--when {output}={qualifier} names no output pair of {module}")

    lines = ["module miter ("]
    lines.append(",\n".join(f"  input wire {width} {name}" for width, name in inputs))
    lines.append(");")
    for width, name in outputs:
        lines.append(f"  wire {width} gold_{name}, mutant_{name};")
    for copy in ("gold", "mutant"):
        connections = ",\n".join(
            f"    .{name}({copy + '_' + name if kind == 'output' else name})"
            for kind, _, name in ports)
        lines.append(f"  {module}_{copy} u_{copy} (\n{connections}\n  );")
    # Both copies are held in reset for the first three clk edges, and every
    # output must agree from the seventh on, or while its qualifier is high.
    lines.append("""
  reg [2:0] steps = 3'd0;
  always @(posedge clk) if (steps != 3'd7) steps <= steps + 3'd1;

  always @* begin""")
    for name, value in constants.items():
        lines.append(f"    assume ({'' if value == '1' else '!'}{name});")
    lines.append(f"    if (steps < 3'd3) assume (!{reset});")
    for _, name in outputs:
        condition = "steps == 3'd7"
        if name in when:
            condition += f" && gold_{when[name]}"
        lines.append(f"    if ({condition}) assert (gold_{name} == mutant_{name});")
    lines.append("  end\nendmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--module", required=True)
    parser.add_argument("--golden", required=True, type=Path)
    parser.add_argument("--mutant", required=True, type=Path)
    parser.add_argument("--library", type=Path, action="append", default=[],
                        help="further sources that both copies read")
    parser.add_argument("--reset", default="rst_sync_n", help="active-low reset input")
    parser.add_argument("--when", action="append", default=[], metavar="OUTPUT=QUALIFIER")
    parser.add_argument("--constant", action="append", default=[], metavar="INPUT=VALUE")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    for path in [args.golden, args.mutant, *args.library]:
        if not path.is_file():
            fail(f"cannot read {path}")
    golden = args.golden.read_text()
    mutant = args.mutant.read_text()
    if golden == mutant:
        fail(f"{args.mutant} does not differ from {args.golden}")
    when = dict(item.split("=", 1) for item in args.when)
    constants = dict(item.split("=", 1) for item in args.constant)
    if any(value not in ("0", "1") for value in constants.values()):
        fail(f"--constant takes 0 or 1, not {args.constant}")

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "gold.v").write_text(renamed(golden, args.module, f"{args.module}_gold", args.golden))
    (args.out / "mutant.v").write_text(renamed(mutant, args.module, f"{args.module}_mutant", args.mutant))
    (args.out / "gate_model.v").write_text(GATE_MODEL)
    ports = ports_of(golden, args.module, args.golden)
    (args.out / "miter.sv").write_text(miter(ports, args.module, when, args.reset, constants))

    out = args.out.resolve()
    sources = [out / "gate_model.v", *[path.resolve() for path in args.library],
               out / "gold.v", out / "mutant.v"]
    gated = any("hpu_clock_gate" in text for text in (golden, mutant))
    (args.out / "proof.sby").write_text("\n".join([
        "[options]",
        "mode prove",
        f"multiclock {'on' if gated else 'off'}",
        "",
        "[engines]",
        "abc pdr",
        "",
        "[script]",
        "read_verilog -sv " + " ".join(source.name for source in sources),
        "read_verilog -formal miter.sv",
        "prep -top miter",
        "",
        "[files]",
        *[str(source) for source in sources],
        str(out / "miter.sv"),
        "",
    ]))
    print(f"mutant_miter: {len(ports)} ports of {args.module}, job {args.out / 'proof.sby'}")


if __name__ == "__main__":
    main()
