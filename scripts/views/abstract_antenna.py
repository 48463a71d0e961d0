"""Give the signal pins of the abstract LEF the antenna areas of the cells behind them.

OpenROAD writes the abstract without antenna values, so a chip net into the block would be
checked as if it had no gate. Each input pin gets the gate area of its loads inside the block,
each output pin the diffusion area of its driver.

Usage: abstract_antenna.py ABSTRACT.lef NETLIST.v CELL.lef...
"""
import re
import sys

lef_path, netlist_path, *cell_lefs = sys.argv[1:]

# antenna areas of the cells' pins
areas = {}
for path in cell_lefs:
    for master, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1$", open(path).read(), re.S | re.M):
        for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1$", body, re.S | re.M):
            gate = sum(float(v) for v in re.findall(r"ANTENNAGATEAREA\s+([0-9.]+)", pin_body))
            diff = max([float(v) for v in re.findall(r"ANTENNADIFFAREA\s+([0-9.]+)", pin_body)] or [0.0])
            areas[(master, pin)] = (gate, diff)

# cell pins on each port's net
netlist = open(netlist_path).read()
module = re.search(r"module lens_deconv\s*\((.*?)\);(.*?)endmodule", netlist, re.S).group(2)
directions = {}
for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module, re.M):
    for name in (n.strip() for n in names.split(",")):
        for port in ([f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + 1)] if msb else [name]):
            directions[port] = direction
gate = dict.fromkeys(directions, 0.0)
diff = dict.fromkeys(directions, 0.0)
for master, pins in re.findall(r"^\s*(sky130_\S+)\s+\S+\s*\((.*?)\);", module, re.S | re.M):
    for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
        net = net.strip()
        if net in directions:
            if (master, pin) not in areas:
                sys.exit(f"abstract_antenna: no LEF for {master}/{pin} on {net}")
            gate[net] += areas[(master, pin)][0]
            diff[net] = max(diff[net], areas[(master, pin)][1])

# one value a pin, after its USE line
lef = open(lef_path).read()
missing = []


def annotate(match):
    name = match.group(1)
    if name not in directions:
        return match.group(0)
    if directions[name] == "input" and gate[name] > 0:
        line = f"    ANTENNAGATEAREA {gate[name]:.4f} ;\n"
    elif directions[name] == "output" and diff[name] > 0:
        line = f"    ANTENNADIFFAREA {diff[name]:.4f} ;\n"
    elif name == "htrans[0]":
        return match.group(0)
    else:
        missing.append(name)
        return match.group(0)
    return match.group(0).replace("    USE SIGNAL ;\n", "    USE SIGNAL ;\n" + line, 1)


lef = re.sub(r"^  PIN (\S+)\n.*?^  END \1$", annotate, lef, flags=re.S | re.M)
if missing:
    sys.exit(f"abstract_antenna: no antenna area found for {missing[:5]}")
open(lef_path, "w").write(lef)
print(f"abstract_antenna: {lef_path}: {sum(1 for d in directions.values() if d == 'input')} inputs, "
      f"{sum(1 for d in directions.values() if d == 'output')} outputs annotated")
