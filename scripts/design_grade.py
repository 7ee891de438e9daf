"""design.json of a speed grade: the same design with clk_core at another period and that grade's
functional constraints."""
import json
import sys

source, period_ns, sdc, target = sys.argv[1:]
design = json.load(open(source))
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
if len(clocks) != 1:
    sys.exit(f"{source}: no single clk_core entry")
clocks[0]["period_ns"] = float(period_ns)
clocks[0]["target_ns"] = float(period_ns)
design["flow"]["sdc"] = [sdc]
json.dump(design, open(target, "w"), indent=2)
print(f"{target}: clk_core at {period_ns} ns")
