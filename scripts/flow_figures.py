#!/usr/bin/env python3
"""Flow figures: global-route against extracted timing, and the setup drift between stages.

Usage: flow_figures.py GRT_FIGURES GRT_NETS EXTRACTED_FIGURES EXTRACTED_NETS [NAME=FIGURES...] > table.rst

Figure files hold setup_wns_ns, setup_tns_ns and hold_wns_ns; net files come from scripts/net_delays.tcl.
NAME=FIGURES pairs give the stages in flow order. Exits with 1 when a figure misses its target.
"""
import sys


def figures(path):
    values = {}
    with open(path) as lines:
        for line in lines:
            name, value = line.split()
            values[name] = float(value)
    return values


def net_delays(path):
    delays = {}
    with open(path) as lines:
        for line in lines:
            name, span, loads, delay = line.split()
            delays[name] = (float(span), float(delay))
    return delays


def main():
    grt_figures, grt_nets, extracted_figures, extracted_nets = sys.argv[1:5]
    stages = [argument.split("=", 1) for argument in sys.argv[5:]]

    grt = figures(grt_figures)
    extracted = figures(extracted_figures)
    wns_gap = grt["setup_wns_ns"] - extracted["setup_wns_ns"]

    estimated = net_delays(grt_nets)
    measured = net_delays(extracted_nets)
    common = sorted(set(estimated) & set(measured))
    within = 0
    for name in common:
        reference = measured[name][1]
        if abs(estimated[name][1] - reference) <= 0.10 * reference:
            within += 1
    share = 100.0 * within / len(common) if common else 0.0

    print("Global route against extraction (ss_100C_1v60, func)\n")
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - figure\n     - global route\n     - extracted\n     - target\n     - met")
    print(f"   * - setup WNS (ns)\n     - {grt['setup_wns_ns']:.3f}\n     - {extracted['setup_wns_ns']:.3f}"
          f"\n     - within 0.3 ns\n     - {'yes' if abs(wns_gap) <= 0.3 else 'no'} ({wns_gap:+.3f})")
    print(f"   * - nets over 300 um with wire delay within 10%\n     - {within} of {len(common)}"
          f"\n     - \n     - 90%\n     - {'yes' if share >= 90.0 else 'no'} ({share:.1f}%)")

    if stages:
        print("\nSetup drift between stages\n")
        print(".. list-table::\n   :header-rows: 1\n")
        print("   * - stage\n     - setup WNS (ns)\n     - setup TNS (ns)\n     - hold WNS (ns)\n     - drift (ns)")
        previous = None
        for name, path in stages:
            values = figures(path)
            drift = "" if previous is None else f"{values['setup_wns_ns'] - previous:+.3f}"
            print(f"   * - {name}\n     - {values['setup_wns_ns']:.3f}\n     - {values['setup_tns_ns']:.3f}"
                  f"\n     - {values['hold_wns_ns']:.3f}\n     - {drift}")
            previous = values["setup_wns_ns"]

    return 0 if abs(wns_gap) <= 0.3 and share >= 90.0 else 1


if __name__ == "__main__":
    sys.exit(main())
