#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: cut_reset.py NETLIST INSTANCE OUTPUT")
    netlist_path, instance, output_path = sys.argv[1:]
    text = open(netlist_path).read()

    name = "\\" + instance + " " if re.search(r"[^\w]", instance) else instance
    start = re.search(r"\n\s*sky130_fd_sc_hd__\w+\s+" + re.escape(name) + r"\s*\(", text)
    if not start:
        sys.exit(f"cut_reset.py: no instance {instance}")
    end = text.index(");", start.end())
    cell = text[start.start():end]
    cut, count = re.subn(r"\.(RESET_B|SET_B)\([^()]*\)", r".\1(1'b1)", cell)
    if count != 1:
        sys.exit(f"cut_reset.py: {instance} has {count} reset pins")

    open(output_path, "w").write(text[:start.start()] + cut + text[end:])
    print(f"reset of {instance} tied inactive in {output_path}")


if __name__ == "__main__":
    main()
