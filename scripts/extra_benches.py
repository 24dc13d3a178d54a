#!/usr/bin/env python3
"""List the runs of a sign-off configuration's [[extra_bench]] entries.

Each output line is one run: the bench's top module, its source files (the
memory models, the design's RTL from the configuration's design file, then
the bench's own files) and its plusargs with the first clock's period, as
sign-off gives them, all separated by tabs. --replace OLD=NEW swaps one
source file for another, for the cases that must fail. --includes adds the
benches of the files that the configuration includes, as sign-off does,
and --top and --run keep the benches of one top and the runs whose plusargs
hold a given text.

The script fails on a configuration without a design or an extra bench, a
design file without RTL or clocks, and a source file that does not exist.
"""
import argparse
import glob
import json
import sys
import tomllib


def fail(message):
    print(f"extra benches: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("config", help="signoff/NAME.toml")
    parser.add_argument("--models", default="model/macros/*.sv",
                        help="glob of the memory models")
    parser.add_argument("--replace", action="append", default=[],
                        metavar="OLD=NEW", help="use NEW in place of the source OLD")
    parser.add_argument("--includes", action="store_true",
                        help="also list the benches of the included files")
    parser.add_argument("--top", help="only the benches of this top module")
    parser.add_argument("--run", help="only the runs whose plusargs hold this text")
    args = parser.parse_args()

    try:
        with open(args.config, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {args.config}: {error}")
    if "design" not in config:
        fail(f"{args.config} names no design file")
    benches = []
    if args.includes:
        included = config.get("include", [])
        for name in [included] if isinstance(included, str) else included:
            try:
                with open(name, "rb") as handle:
                    benches += tomllib.load(handle).get("extra_bench", [])
            except (OSError, tomllib.TOMLDecodeError) as error:
                fail(f"cannot read {name}, included by {args.config}: {error}")
    benches += config.get("extra_bench", [])
    if args.top:
        benches = [bench for bench in benches if bench.get("top") == args.top]
    if not benches:
        fail(f"{args.config} has no [[extra_bench]]" + (f" of {args.top}" if args.top else ""))

    try:
        with open(config["design"]) as handle:
            design = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read {config['design']}: {error}")
    rtl = design.get("files") or fail(f"{config['design']} lists no RTL files")
    clocks = design.get("clocks") or fail(f"{config['design']} lists no clocks")
    period = clocks[0].get("period_ns") or fail(f"{config['design']}: first clock has no period")

    models = sorted(glob.glob(args.models))
    if not models:
        fail(f"no memory models match {args.models}")

    replace = {}
    for item in args.replace:
        old, sep, new = item.partition("=")
        if not sep:
            fail(f"--replace {item}: expected OLD=NEW")
        replace[old] = new
    unused = set(replace)
    listed = 0

    for bench in benches:
        top = bench.get("top") or fail("an [[extra_bench]] names no top")
        files = models + list(rtl) + list(bench.get("files", []))
        sources = []
        for name in files:
            if name in replace:
                unused.discard(name)
                name = replace[name]
            try:
                open(name).close()
            except OSError:
                fail(f"source {name} of {top} does not exist")
            sources.append(name)
        plusargs = bench.get("plusargs") or [""]
        for run in plusargs:
            if args.run and args.run not in run:
                continue
            listed += 1
            print(f"{top}\t{' '.join(sources)}\t{run} +period_ns={period}".replace("\t ", "\t"))
    if unused:
        fail(f"--replace names no source of the benches: {' '.join(sorted(unused))}")
    if not listed:
        fail(f"no run of the benches holds {args.run}")


if __name__ == "__main__":
    main()
