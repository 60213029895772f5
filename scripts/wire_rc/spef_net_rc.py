import sys

spef_path, output_path = sys.argv[1], sys.argv[2]

names = {}
rows = []
net = None
section = None
with open(spef_path) as spef:
    for line in spef:
        if line.startswith("*"):
            key = line.split(None, 1)[0]
            if key == "*NAME_MAP":
                section = "map"
                continue
            if key == "*D_NET":
                fields = line.split()
                net = [fields[1], float(fields[2]), 0.0, 0.0, 0]
                section = "net"
                continue
            if key == "*CAP":
                section = "cap"
                continue
            if key == "*RES":
                section = "res"
                continue
            if key == "*END":
                rows.append(net)
                net = None
                section = None
                continue
            if key in ("*CONN", "*PORTS", "*D_PNET", "*POWER_NETS", "*GROUND_NETS"):
                section = key
                continue
            if section == "map":
                index, name = line.split(None, 1)
                names[index] = name.strip()
                continue
        if section == "res":
            fields = line.split()
            if len(fields) == 4:
                net[2] += float(fields[3])
                net[4] += 1
        elif section == "cap":
            fields = line.split()
            if len(fields) == 4:
                net[3] += float(fields[3])

# spef capacitance is in pF
with open(output_path, "w") as out:
    out.write("net,total_cap_ff,res_ohm,coupling_ff,resistors\n")
    for name, total, res, coupling, count in rows:
        full = names.get(name, name).replace("\\", "")
        out.write(f"{full},{total*1e3:.5f},{res:.4f},{coupling*1e3:.5f},{count}\n")
print(len(rows), "nets")
