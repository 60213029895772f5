import csv
import numpy as np

platform_c = 0.173323
platform_clock_c = 0.144549


def read(file_name):
    with open(file_name) as stream:
        return {row["net"].replace("\\", ""): row for row in csv.DictReader(stream)}


placement = read("nets_placement.csv")
global_route = read("nets_global_route_layers.csv")
routed = read("routed_layer_lengths.csv")
extracted = read("spef_net_rc.csv")
routing = ["M2", "M3", "M4", "M5", "M6", "M7"]

fitted = {}
for kind, c_per_um in (("signal", platform_c), ("clock", platform_clock_c)):
    rows = []
    for name, row in placement.items():
        if row["type"] != kind or name not in routed or name not in extracted or name not in global_route:
            continue
        steiner = float(row["wire_cap_ff"]) / c_per_um
        if steiner <= 0:
            continue
        routed_length = sum(float(routed[name][layer]) for layer in ["M1"] + routing)
        grt_length = sum(float(global_route[name][layer]) for layer in routing)
        rows.append((steiner, float(global_route[name]["hpwl"]), grt_length, routed_length,
                     float(extracted[name]["res_ohm"]), float(extracted[name]["total_cap_ff"]),
                     float(routed[name]["M2"]) + float(routed[name]["M3"]),
                     float(global_route[name]["M2"]) + float(global_route[name]["M3"])))
    data = np.array(rows)
    for label, mask in (("all", data[:, 0] > 0), ("steiner over 50 um", data[:, 0] > 50)):
        part = data[mask]
        steiner, hpwl, grt, route, res, cap, low_routed, low_grt = part.T
        r_fit = np.linalg.lstsq(steiner[:, None], res, rcond=None)[0][0]
        c_fit = np.linalg.lstsq(steiner[:, None], cap, rcond=None)[0][0]
        print(f"{kind} nets, {label}: {len(part)}")
        print(f"  total length: steiner {steiner.sum():.0f}, hpwl {hpwl.sum():.0f}, "
              f"global route {grt.sum():.0f}, detailed route {route.sum():.0f} um")
        print(f"  global route / steiner {grt.sum() / steiner.sum():.3f}, "
              f"detailed route / steiner {route.sum() / steiner.sum():.3f}")
        print(f"  M2+M3 share: global route {low_grt.sum() / grt.sum() * 100:.1f}%, "
              f"detailed route {low_routed.sum() / route.sum() * 100:.1f}%")
        print(f"  extracted per steiner um (least squares): R {r_fit:.2f} ohm, C {c_fit:.4f} fF")
        if label == "all":
            fitted[kind] = (r_fit, c_fit)

with open("wire_rc_placement.tcl", "w") as stream:
    stream.write("# extracted slow corner per um of placement steiner length, detour included\n")
    for kind in ("signal", "clock"):
        r_fit, c_fit = fitted[kind]
        stream.write(f"set_wire_rc -{kind} -resistance {r_fit / 1e3:.5E} -capacitance {c_fit:.5E}\n")
