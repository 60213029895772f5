import csv
import re
import sys
from collections import OrderedDict

PIN = re.compile(r"^\s*([-\d.\s]+?)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
NET = re.compile(r"^\s*(\S+)\s+\(net\)\s*$")

platform_wire = (32.3151, 0.173323)
platform_layers = {
    "M2": (46.2311, 0.184542), "M3": (36.3251, 0.153955), "M4": (20.3083, 0.189434),
    "M5": (19.3005, 0.171593), "M6": (11.8619, 0.176146), "M7": (12.5311, 0.147030),
}
fitted_layers = {}
fitted_wire = None
with open("layer_rc_extracted.tcl") as stream:
    for line in stream:
        fields = line.split()
        if line.startswith("set_layer_rc"):
            fitted_layers[fields[2]] = (float(fields[4]) * 1e3, float(fields[6]))
        elif line.startswith("set_wire_rc -signal"):
            fitted_wire = (float(fields[3]) * 1e3, float(fields[5]))
layers = ["M2", "M3", "M4", "M5", "M6", "M7"]


def read_paths(file_name):
    paths = OrderedDict()
    path = None
    previous_net = None
    in_data = False
    with open(file_name) as stream:
        for line in stream:
            if line.startswith("Startpoint:"):
                path = {"start": line.split()[1], "stages": [], "net_delay": 0.0,
                        "cell_delay": 0.0, "pins": []}
                in_data = False
                previous_net = None
            elif line.startswith("Endpoint:"):
                path["end"] = line.split()[1]
            elif line.startswith("-----") and path is not None and "arrival" not in path:
                in_data = True
            elif "data arrival time" in line and in_data:
                path["arrival"] = float(line.split()[0])
                in_data = False
            elif "slack (" in line and path is not None:
                path["slack"] = float(line.split()[0])
                if path["end"] not in paths or path["slack"] < paths[path["end"]]["slack"]:
                    paths[path["end"]] = path
                path = None
            elif in_data:
                net = NET.match(line)
                if net:
                    previous_net = (net.group(1), 0, 0.0)
                    continue
                pin = PIN.match(line)
                if not pin:
                    continue
                numbers = pin.group(1).split()
                delay = float(numbers[-2])
                name, cell = pin.group(3), pin.group(4)
                if previous_net is not None:
                    path["net_delay"] += delay
                    if not path["stages"]:
                        path["stages"].append({"driver": path["pins"][-1], "cell": "port",
                                               "cell_delay": 0.0})
                    path["stages"][-1].update(net=previous_net[0], fanout=previous_net[1],
                                              load=previous_net[2], net_delay=delay, to=name)
                    previous_net = None
                elif path["pins"]:
                    path["cell_delay"] += delay
                    path["stages"].append({"driver": name, "cell": cell, "cell_delay": delay,
                                           "net": None, "net_delay": 0.0})
                else:
                    path["launch_pin"] = name
                path["pins"].append(name)
    for path in paths.values():
        path["launch"] = path["arrival"] - path["net_delay"] - path["cell_delay"]
        path["required"] = path["slack"] + path["arrival"]
    return paths


def read_table(file_name, key="net"):
    with open(file_name) as stream:
        return {row[key].replace("\\", ""): row for row in csv.DictReader(stream)}


endpoints = [line.strip() for line in open("endpoints.txt") if line.strip()]
routed = read_paths("paths_endpoints_global_routing.rpt")
placed = read_paths("paths_endpoints_placement.rpt")
endpoints = [end for end in endpoints if end.replace("\\", "") in routed or end in routed]
ordered = sorted(routed.values(), key=lambda path: path["slack"])[:100]

try:
    extracted = read_paths("paths_endpoints_routed_6_1_routed.rpt")
except FileNotFoundError:
    extracted = {}

print("worst 100 setup endpoints at SS on 5_1_grt.odb, worst path to each endpoint")
print("placement and global route estimates on 5_1_grt.odb, extracted on eco/6_1_routed.odb with its spef")
print(f"{'':28s}{'placement':>12s}{'global route':>14s}{'difference':>12s}{'extracted':>12s}")
def total(paths, key):
    return sum(path[key] for path in paths)
matched = [(placed.get(path["end"]), path, extracted.get(path["end"])) for path in ordered]
matched = [m for m in matched if m[0] is not None]
routed_matched = [m[2] for m in matched if m[2] is not None]
print(f"endpoints compared: {len(matched)}, found in the routed block: {len(routed_matched)}")
for key, label in (("slack", "slack, mean"), ("net_delay", "net delay, mean"),
                   ("cell_delay", "cell delay, mean"), ("launch", "launch clock, mean"),
                   ("required", "required time, mean")):
    p = total([m[0] for m in matched], key) / len(matched)
    g = total([m[1] for m in matched], key) / len(matched)
    r = f"{total(routed_matched, key) / len(routed_matched):12.1f}" if routed_matched else ""
    print(f"{label:28s}{p:12.1f}{g:14.1f}{g - p:12.1f}{r}")
worst_p = min(m[0]["slack"] for m in matched)
worst_g = min(m[1]["slack"] for m in matched)
worst_r = f"{min(path['slack'] for path in routed_matched):12.1f}" if routed_matched else ""
print(f"{'slack, worst':28s}{worst_p:12.1f}{worst_g:14.1f}{worst_g - worst_p:12.1f}{worst_r}")
groups = {}
for p, g, _ in matched:
    groups.setdefault(g["start"].split("/")[0] + " -> " + g["end"].split("/")[0], []).append((p, g))
print("\nby start and end unit (count, mean slack placement, global route, mean net delay placement, global route)")
for name, members in sorted(groups.items(), key=lambda item: -len(item[1]))[:12]:
    members = [(m[0], m[1]) for m in members]
    count = len(members)
    print(f"  {name:50s} {count:4d} {sum(m[0]['slack'] for m in members) / count:8.1f} "
          f"{sum(m[1]['slack'] for m in members) / count:8.1f} "
          f"{sum(m[0]['net_delay'] for m in members) / count:8.1f} "
          f"{sum(m[1]['net_delay'] for m in members) / count:8.1f}")

grt_layers = read_table("nets_global_route_layers.csv")
cap_placement = read_table("nets_placement.csv")
cap_routing = read_table("nets_global_routing.csv")
routed_layers = read_table("routed_layer_lengths.csv")

print("\nworst path, global route estimate, stage by stage")
worst = ordered[0]
placed_worst = placed.get(worst["end"])
placed_stages = {stage["net"]: stage for stage in placed_worst["stages"]} if placed_worst else {}
print(f"  {worst['start']} -> {worst['end']}, slack {worst['slack']:.1f} (placement {placed_worst['slack']:.1f})")
print(f"  {'driver':45s} {'cell':26s} {'cell p/g':>13s} {'net p/g':>13s} {'grt um':>7s} {'steiner':>7s} {'M2+M3':>6s}")
for stage in worst["stages"]:
    net = stage.get("net") or ""
    other = placed_stages.get(net)
    row = grt_layers.get(net.replace("\\", ""))
    length = sum(float(row[layer]) for layer in layers) if row else 0.0
    low = sum(float(row[layer]) for layer in ("M2", "M3")) if row else 0.0
    steiner = float(cap_placement[net.replace("\\", "")]["wire_cap_ff"]) / platform_wire[1] if net.replace("\\", "") in cap_placement else 0.0
    cell_other = f"{other['cell_delay']:6.1f}" if other else "     -"
    net_other = f"{other['net_delay']:6.1f}" if other else "     -"
    print(f"  {stage['driver']:45s} {stage['cell']:26s} {cell_other}/{stage['cell_delay']:6.1f} "
          f"{net_other}/{stage['net_delay']:6.1f} {length:7.1f} {steiner:7.1f} {low:6.1f}")

# nets of the worst paths
nets = OrderedDict()
for path in ordered:
    for stage in path["stages"]:
        if stage.get("net"):
            nets.setdefault(stage["net"].replace("\\", ""), stage)
long_nets = []
for name in nets:
    row = grt_layers.get(name)
    if row is None or name not in cap_placement:
        continue
    lengths = {layer: float(row[layer]) for layer in layers}
    length = sum(lengths.values())
    if length <= 50:
        continue
    long_nets.append((name, lengths, length, float(row["hpwl"]),
                      float(cap_placement[name]["wire_cap_ff"]) / platform_wire[1],
                      float(cap_placement[name]["wire_cap_ff"]),
                      float(cap_routing[name]["wire_cap_ff"])))

print(f"\nnets of the worst 100 paths: {len(nets)}, longer than 50 um in global route: {len(long_nets)}")
grt_total = sum(net[2] for net in long_nets)
hpwl_total = sum(net[3] for net in long_nets)
steiner_total = sum(net[4] for net in long_nets)
print(f"  global route length {grt_total:.0f} um, steiner {steiner_total:.0f} um, hpwl {hpwl_total:.0f} um")
print(f"  global route / steiner {grt_total / steiner_total:.3f}, global route / hpwl {grt_total / hpwl_total:.3f}")
by_layer = {layer: sum(net[1][layer] for net in long_nets) for layer in layers}
print("  layer share: " + ", ".join(f"{layer} {by_layer[layer] / grt_total * 100:.1f}%" for layer in layers))
low = (by_layer["M2"] + by_layer["M3"]) / grt_total
print(f"  M2+M3 {low * 100:.1f}%, M4 and above {(1 - low) * 100:.1f}%")


def per_um(table):
    r = sum(by_layer[layer] * table[layer][0] for layer in layers) / grt_total
    c = sum(by_layer[layer] * table[layer][1] for layer in layers) / grt_total
    return r, c


r_platform, c_platform = per_um(platform_layers)
r_fitted, c_fitted = per_um(fitted_layers)
print(f"  per um with this layer mix, platform layers: R {r_platform:.2f} ohm, C {c_platform:.4f} fF")
print(f"  per um with this layer mix, fitted layers:   R {r_fitted:.2f} ohm, C {c_fitted:.4f} fF")
print(f"  placement estimate, platform set_wire_rc:    R {platform_wire[0]:.2f} ohm, C {platform_wire[1]:.4f} fF")
cap_p = sum(net[5] for net in long_nets)
cap_g = sum(net[6] for net in long_nets)
print(f"  wire cap of these nets: placement {cap_p:.0f} fF, global route {cap_g:.0f} fF, ratio {cap_g / cap_p:.3f}")
res_p = steiner_total * platform_wire[0]
res_g = sum(sum(net[1][layer] * platform_layers[layer][0] for layer in layers) for net in long_nets)
print(f"  wire R of these nets (no vias): placement {res_p / 1e3:.1f} kohm, global route {res_g / 1e3:.1f} kohm, ratio {res_g / res_p:.3f}")
print(f"    of which length {grt_total / steiner_total:.3f} x per um {r_platform / platform_wire[0]:.3f}")
print(f"  C ratio: length {grt_total / steiner_total:.3f} x per um {c_platform / platform_wire[1]:.3f}")

print("\n  longest of these nets")
print(f"  {'net':36s} {'grt um':>7s} {'routed':>7s} {'steiner':>7s} {'hpwl':>7s}  " + " ".join(f"{layer:>6s}" for layer in layers) + "  routed M2+M3")
for net in sorted(long_nets, key=lambda net: -net[2]):
    row = routed_layers.get(net[0])
    routed_length = sum(float(row[layer]) for layer in layers) if row else 0.0
    routed_low = float(row["M2"]) + float(row["M3"]) if row else 0.0
    print(f"  {net[0][:36]:36s} {net[2]:7.1f} {routed_length:7.1f} {net[4]:7.1f} {net[3]:7.1f}  "
          + " ".join(f"{net[1][layer]:6.1f}" for layer in layers) + f"  {routed_low:6.1f}")
routed_total = sum(sum(float(routed_layers[net[0]][layer]) for layer in layers) for net in long_nets if net[0] in routed_layers)
routed_low_total = sum(float(routed_layers[net[0]]["M2"]) + float(routed_layers[net[0]]["M3"]) for net in long_nets if net[0] in routed_layers)
print(f"  detailed route length of these nets {routed_total:.0f} um, M2+M3 {routed_low_total / routed_total * 100:.1f}%")

# per endpoint table
with open("worst_endpoints.csv", "w") as stream:
    stream.write("endpoint,slack_placement,slack_global_route,slack_extracted,"
                 "net_delay_placement,net_delay_global_route,net_delay_extracted,"
                 "cell_delay_placement,cell_delay_global_route,cell_delay_extracted\n")
    for p, g, r in matched:
        values = [p["slack"], g["slack"], r["slack"] if r else "",
                  p["net_delay"], g["net_delay"], r["net_delay"] if r else "",
                  p["cell_delay"], g["cell_delay"], r["cell_delay"] if r else ""]
        stream.write(g["end"] + "," + ",".join(f"{v:.1f}" if v != "" else "" for v in values) + "\n")
