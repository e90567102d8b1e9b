import argparse
import sys
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("root")
parser.add_argument("--period", type=float)
args = parser.parse_args()
design = json.load(open(args.design))


def moved(path):
    return path if args.root == "." else f"{args.root}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
if args.period is not None:
    clock = design["clocks"][0]
    if clock["port"] != "core_clk":
        raise SystemExit(f"{args.design}: the first clock is {clock['port']}, not core_clk")
    clock["period_ns"] = clock["target_ns"] = args.period
json.dump(design, sys.stdout, indent=2)
print()
