import argparse
import pathlib
import re

SOURCES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
           "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
           "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
VT_SUFFIXES = ["R", "L", "SL"]

# Flops and latches drive their output 10 ps after the clock. The models have
# no delay of their own, and with a buffered clock tree a flop that sees its
# edge a few zero-time steps late would otherwise take its neighbour's new
# value.
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
OUTPUT_BUF = re.compile(r"^(\s*)buf \((Q|QN), (int_fwire_\w+)\);", re.MULTILINE)

BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.MULTILINE | re.DOTALL)


def read_blocks(stdcell):
    modules = {}
    primitives = {}
    for name in SOURCES:
        text = (stdcell / name).read_text()
        for match in BLOCK.finditer(text):
            kind, block_name = match.group(1), match.group(2)
            target = modules if kind == "module" else primitives
            target.setdefault(block_name, match.group(0))
    return modules, primitives


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stdcell", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    modules, primitives = read_blocks(args.stdcell)
    lines = ["`timescale 1ns/1ps", ""]
    lines += primitives.values()
    count = 0
    for name, text in modules.items():
        if not name.endswith("_ASAP7_75t_R"):
            continue
        if SEQUENTIAL.match(name):
            text = OUTPUT_BUF.sub(r"\1buf #(0.010) (\2, \3);", text)
        base = name[:-len("R")]
        for suffix in VT_SUFFIXES:
            lines.append(re.sub(r"\b" + re.escape(name) + r"\b", base + suffix, text, count=1))
            count += 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n\n".join(lines) + "\n")
    print(f"cell models: {count} cells, {len(primitives)} primitives in {args.out}")


if __name__ == "__main__":
    main()
