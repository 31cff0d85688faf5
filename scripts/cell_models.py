#!/usr/bin/env python3
import argparse
import os
import re
import sys

KIT_SUFFIX = "_ASAP7_75t_R"


def split_units(text):
    units = re.split(r"(?m)^(?=\s*(?:module|primitive)\b)", text)
    for unit in units:
        found = re.match(r"\s*(module|primitive)\s+(\w+)", unit)
        if found:
            yield found.group(1), found.group(2), unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms", "asap7", "verilog", "stdcell"))
    parser.add_argument("--flavours", default="L,SL")
    parser.add_argument("--skip", default=r"^ICGx2_ASAP7_75t_L$", help="cells the project models itself")
    parser.add_argument("output")
    args = parser.parse_args()

    sources = sorted(name for name in os.listdir(args.kit)
                     if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    sources.append("empty.v")
    skip = re.compile(args.skip)
    primitives = []
    defined = set()
    modules = []
    for source in sources:
        with open(os.path.join(args.kit, source)) as kit:
            # the guards only keep primitives from being defined twice, which is done here instead
            text = re.sub(r"(?m)^\s*`(ifdef|else|define|endif|celldefine|endcelldefine)\b.*$", "", kit.read())
        for kind, name, unit in split_units(text):
            if kind == "primitive":
                if name not in defined:
                    defined.add(name)
                    primitives.append(unit)
            elif name.endswith(KIT_SUFFIX):
                modules.append((name, unit))
    if not modules:
        sys.exit(f"FAIL cell models: none found in {args.kit}")

    with open(args.output, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        out.writelines(primitives)
        for flavour in args.flavours.split(","):
            for name, unit in modules:
                new = name[: -len(KIT_SUFFIX)] + "_ASAP7_75t_" + flavour
                if skip.search(new):
                    continue
                out.write(re.sub(r"\b%s\b" % re.escape(name), new, unit))
    print(f"cell models: {len(modules)} cells in {args.flavours} written to {args.output}")


if __name__ == "__main__":
    main()
