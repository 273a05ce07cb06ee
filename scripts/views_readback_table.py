# Hand-off view read-back table

import collections, glob, sys
figures = collections.defaultdict(dict)
for path in glob.glob(sys.argv[1] + "/*.tsv"):
    for line in open(path):
        view, corner, group, port, figure, value = line.split()
        figures[(corner, group, figure)].setdefault(port, {})[view] = float(value)

# Derive each lane data pin's offset from its own txclk, at the early and late arrival
for corner in {key[0] for key in figures}:
    for figure in ("tco_max", "tco_min"):
        offsets = figures[(corner, "lane_offset", figure.replace("tco", "offset"))]
        for bit, views in figures[(corner, "lane_data", figure)].items():
            clock = figures[(corner, "txclk", figure)][f"txclk[{int(bit[10:-1]) // 8}]"]
            offsets[bit] = {view: abs(views[view] - clock[view]) for view in views if view in clock}

print("corner        group       figure      flat    model  model-flat  worst port diff  ports")
for (corner, group, figure), ports in sorted(figures.items()):
    both = {port: views for port, views in ports.items() if len(views) == 2}
    pick = min if figure == "tco_min" else max
    flat = pick(views["flat"] for views in ports.values() if "flat" in views)
    model = pick(views["model"] for views in ports.values() if "model" in views)
    spread = max((abs(views["model"] - views["flat"]) for views in both.values()), default=float("nan"))
    print(f"{corner:13} {group:11} {figure:10} {flat:7.3f} {model:8.3f} {model - flat:+10.3f}  {spread:15.3f}  {len(both)}/{len(ports)}")
