import csv
import sys
import numpy as np

lengths_path, spef_path, tcl_path = sys.argv[1:4]

routing = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
cuts = ["V1", "V2", "V3", "V4", "V5", "V6", "V7"]
# cut resistance used by the extraction, ohm
cut_ohms = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2}
platform = {
    "M2": (46.2311, 0.184542), "M3": (36.3251, 0.153955), "M4": (20.3083, 0.189434),
    "M5": (19.3005, 0.171593), "M6": (11.8619, 0.176146), "M7": (12.5311, 0.147030),
}
platform_signal = (32.3151, 0.173323)
platform_clock = (51.3971, 0.144549)

extracted = {}
with open(spef_path) as stream:
    for row in csv.DictReader(stream):
        extracted[row["net"]] = (float(row["res_ohm"]), float(row["total_cap_ff"]))

nets = []
missing = 0
with open(lengths_path) as stream:
    for row in csv.DictReader(stream):
        name = row["net"].replace("\\", "")
        if name not in extracted:
            missing += 1
            continue
        res, cap = extracted[name]
        lengths = np.array([float(row[layer]) for layer in routing])
        vias = np.array([float(row[cut]) for cut in cuts])
        nets.append((name, row["type"], lengths, vias, res, cap, float(row["hpwl"])))
print(f"nets matched {len(nets)}, not in spef {missing}")


def least_squares(x, y):
    coefficients, *_ = np.linalg.lstsq(x, y, rcond=None)
    residual = y - x @ coefficients
    total = ((y - y.mean()) ** 2).sum()
    r_squared = 1 - (residual ** 2).sum() / total
    return coefficients, residual, r_squared


def describe(label, residual, y):
    relative = residual / np.maximum(np.abs(y), 1e-9)
    print(f"  {label}: rms residual {np.sqrt((residual ** 2).mean()):.3f}, "
          f"median |relative| {np.median(np.abs(relative)) * 100:.1f}%, "
          f"90th |relative| {np.percentile(np.abs(relative), 90) * 100:.1f}%")


signal = [net for net in nets if net[1] == "signal" and net[2].sum() > 0]
clock = [net for net in nets if net[1] == "clock" and net[2].sum() > 0]
lengths = np.array([net[2] for net in signal])
vias = np.array([net[3] for net in signal])
res = np.array([net[4] for net in signal])
cap = np.array([net[5] for net in signal])
via_res = vias @ np.array([cut_ohms[cut] for cut in cuts])

print(f"signal nets {len(signal)}, clock nets {len(clock)}")
print("routed length by layer, signal nets (um):",
      ", ".join(f"{layer} {value:.0f}" for layer, value in zip(routing, lengths.sum(0))))
print("via count by cut, signal nets:",
      ", ".join(f"{cut} {value:.0f}" for cut, value in zip(cuts, vias.sum(0))))

# per layer, cut resistance taken as extracted
print("\nresistance fit: R - sum(vias * cut ohms) = sum(r_layer * length)")
r_layer, r_residual, r_squared = least_squares(lengths, res - via_res)
print(f"  r2 {r_squared:.4f}, nets {len(signal)}")
describe("ohm", r_residual, res - via_res)

print("resistance fit with free cut resistance")
r_free, r_free_residual, r_free_squared = least_squares(np.hstack([lengths, vias]), res)
print(f"  r2 {r_free_squared:.4f}")
print("  " + ", ".join(f"{name} {value:.2f}" for name, value in zip(routing + cuts, r_free)))

print("\ncapacitance fit: C = sum(c_layer * length)")
c_layer, c_residual, c_squared = least_squares(lengths, cap)
print(f"  r2 {c_squared:.4f}, nets {len(signal)}")
describe("fF", c_residual, cap)

print("capacitance fit with a per-via term")
c_via, c_via_residual, c_via_squared = least_squares(
    np.hstack([lengths, vias.sum(1, keepdims=True)]), cap)
print(f"  r2 {c_via_squared:.4f}")
print("  " + ", ".join(f"{name} {value:.4f}" for name, value in zip(routing + ["via"], c_via)))

print("\nlayer   fitted R  platform R   ratio   fitted C  platform C   ratio")
for index, layer in enumerate(routing):
    if layer not in platform:
        print(f"{layer:5s} {r_layer[index]:10.2f} {'':>11s} {'':>7s} {c_layer[index]:10.4f}")
        continue
    pr, pc = platform[layer]
    print(f"{layer:5s} {r_layer[index]:10.2f} {pr:11.2f} {r_layer[index] / pr:7.2f} "
          f"{c_layer[index]:10.4f} {pc:11.4f} {c_layer[index] / pc:7.2f}")


def overall(group, label, reference):
    total_length = np.array([net[2].sum() for net in group])
    total_res = np.array([net[4] for net in group])
    total_cap = np.array([net[5] for net in group])
    hpwl = np.array([net[6] for net in group])
    r_fit, r_residual, r_squared = least_squares(total_length[:, None], total_res)
    c_fit, c_residual, c_squared = least_squares(total_length[:, None], total_cap)
    print(f"\n{label}: nets {len(group)}, routed {total_length.sum():.0f} um, hpwl {hpwl.sum():.0f} um")
    print(f"  per routed um, least squares: R {r_fit[0]:.2f} ohm (r2 {r_squared:.3f}), "
          f"C {c_fit[0]:.4f} fF (r2 {c_squared:.3f})")
    print(f"  per routed um, ratio of sums: R {total_res.sum() / total_length.sum():.2f} ohm, "
          f"C {total_cap.sum() / total_length.sum():.4f} fF")
    print(f"  platform set_wire_rc: R {reference[0]:.2f} ohm, C {reference[1]:.4f} fF")
    describe("R ohm", r_residual, total_res)
    describe("C fF", c_residual, total_cap)
    return r_fit[0], c_fit[0]


signal_rc = overall(signal, "signal", platform_signal)
clock_rc = overall(clock, "clock", platform_clock)

# long signal nets only
long_signal = [net for net in signal if net[2].sum() > 50]
overall(long_signal, "signal nets longer than 50 um", platform_signal)

with open(tcl_path, "w") as stream:
    stream.write("# fitted on the extracted slow corner of the routed block, "
                 f"{len(signal)} signal and {len(clock)} clock nets\n")
    stream.write("# resistance kohm/um, capacitance fF/um\n")
    for index, layer in enumerate(routing):
        if layer in platform:
            stream.write(f"set_layer_rc -layer {layer} -resistance {r_layer[index] / 1e3:.5E} "
                         f"-capacitance {c_layer[index]:.5E}\n")
    for cut in cuts[:-1]:
        stream.write(f"set_layer_rc -via {cut} -resistance {cut_ohms[cut] / 1e3:.2E}\n")
    stream.write("# per um of routed length\n")
    stream.write(f"set_wire_rc -signal -resistance {signal_rc[0] / 1e3:.5E} -capacitance {signal_rc[1]:.5E}\n")
    stream.write(f"set_wire_rc -clock -resistance {clock_rc[0] / 1e3:.5E} -capacitance {clock_rc[1]:.5E}\n")
