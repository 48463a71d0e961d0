"""Turn the supply pins of a written timing model into pg_pins and check its arcs.

Usage: model_lib.py MODEL.lib NETLIST.v CORNER
"""
import re
import sys

model_path, netlist_path, corner = sys.argv[1:4]
text = open(model_path).read()
failures = []

# supplies as pg_pins
voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
if not voltage:
    sys.exit(f"model_lib: no nom_voltage in {model_path}")
for supply, kind, volts in (("VDD", "primary_power", voltage.group(1)), ("VSS", "primary_ground", "0.00")):
    group = re.compile(r'    pin\("%s"\) \{\n.*?\n    \}\n' % supply, re.S)
    if not group.search(text):
        failures.append(f"no supply pin {supply}")
        continue
    text = group.sub(f'    pg_pin("{supply}") {{\n      voltage_name : {supply};\n      pg_type : {kind};\n    }}\n', text)
    text = re.sub(r"(\n  nom_voltage[^\n]*\n)", r'\1  voltage_map(%s, %s);\n' % (supply, volts), text, count=1)

# ports of the netlist
netlist = open(netlist_path).read()
module = re.search(r"module lens_deconv\s*\((.*?)\);(.*?)endmodule", netlist, re.S)
ports = {}
for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(2), re.M):
    for name in (n.strip() for n in names.split(",")):
        if msb:
            for bit in range(int(lsb), int(msb) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction

# pins and their arcs
pins = {}
for name, body in re.findall(r'\n      pin\("([^"]+)"\) \{(.*?)\n      \}', text, re.S):
    pins[name] = set(re.findall(r"timing_type : (\w+)", body))
for name, body in re.findall(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
    pins[name] = set(re.findall(r"timing_type : (\w+)", body))

if not re.search(r"library \(lens_deconv_%s\)" % corner, text) or 'cell ("lens_deconv")' not in text.replace('cell("', 'cell ("'):
    failures.append("library or cell name")
missing = sorted(set(ports) - set(pins))
extra = sorted(set(pins) - set(ports))
if missing or extra:
    failures.append(f"pins missing {missing[:5]}, not ports {extra[:5]}")

# Held constant or unread in func: the test ports, the unread htrans[0], and the clocks,
# which carry the insertion delay instead.
untimed = {"scan_en", "test_mode", "htrans[0]"}
for name, direction in ports.items():
    arcs = pins.get(name, set())
    if name in ("pix_clk", "hclk"):
        wanted = {"min_clock_tree_path", "max_clock_tree_path"}
    elif name in untimed:
        wanted = set()
    elif name == "pix_rst_n":
        wanted = {"setup_rising"}
    elif direction == "input":
        wanted = {"setup_rising", "hold_rising"}
    else:
        wanted = {"rising_edge"}
    if not wanted <= arcs:
        failures.append(f"{name} lacks {sorted(wanted - arcs)}")

if failures:
    for failure in failures:
        print(f"model_lib: {model_path}: {failure}")
    sys.exit(1)
open(model_path, "w").write(text)
print(f"model_lib: {model_path}: {len(ports)} ports, supplies as pg_pins at {voltage.group(1)} V")
