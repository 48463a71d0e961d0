#!/usr/bin/env python3
"""Proves that a register which loses its reset changes no output of its unit.

usage: lost_reset.py CASE WORK_FOLDER

The unit and a copy with the register's asynchronous reset tied inactive are joined in a miter,
and abc (scorr, then pdr) must prove every output equal. The exit status is 0 when proved, 2 when
a counterexample was found and 1 for any other outcome (undecided, time-out, tool error).
"""

import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
TIME_LIMIT = 1800

RTL = ["rtl/lens_pkg.sv", "rtl/clock_gate.sv", "rtl/bit_sync.sv", "rtl/reset_sync.sv", "rtl/frame_control.sv",
       "rtl/window.sv", "rtl/ahb_regs.sv", "rtl/coef_interp.sv", "rtl/coef_ram.sv"]
UNITS = ["tests/formal/clock_gate_cell.sv", "tests/formal/sram_ports.sv", "tests/formal/start.sv",
         "tests/formal/units.sv"]

# case: unit, module that holds the register, its instance in the unit, register
CASES = {
    "generated_valid": ("formal_frame_control", "frame_control", "u_frame_control", "generated_valid"),
    "win_line_first": ("formal_window", "window", "u_window", "win_line_first"),
    "active_enable": ("formal_settings", "ahb_regs", "u_ahb_regs", "active_enable"),
    "row_fraction_q": ("formal_interp", "coef_interp", "u_coef_interp", "row_fraction_q"),
    # a register whose lost reset does show: the proof must fail
    "input_open": ("formal_frame_control", "frame_control", "u_frame_control", "input_open"),
}


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        sys.exit(f"yosys failed, see {log}")
    return log.read_text()


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in CASES:
        sys.exit(f"usage: lost_reset.py {{{','.join(CASES)}}} WORK_FOLDER")
    case = sys.argv[1]
    unit, module, instance, register = CASES[case]
    work = pathlib.Path(sys.argv[2]).resolve()
    work.mkdir(parents=True, exist_ok=True)
    mutant = f"{unit}_lost_reset"

    # The RTL's own assertions are left out, and every register starts at 0. The unit is flattened and
    # the macro's black box is cut into inputs and outputs.
    read = (f"read_slang --keep-hierarchy --ignore-assertions --blackboxed-module formal_start "
            f"--blackboxed-module sky130_sram_1kbyte_1rw1r_32x256_8 --top {unit} {' '.join(RTL + UNITS)}; "
            f"read_verilog -sv -formal -overwrite tests/formal/start.sv; hierarchy -top {unit}; proc; memory; "
            f"flatten {unit}; expose -evert {unit}/t:sky130_sram_1kbyte_1rw1r_32x256_8; setundef -zero -init; copy {unit} {mutant}")
    wire = f"{instance}.{register}"
    listing = yosys(f"{read}; select -list {mutant}/w:{wire} %ci1 {mutant}/t:$aldff %i", work / "find.log")
    cells = sorted(set(re.findall(rf"^{mutant}/(\S+)$", listing, re.M)))
    if len(cells) != 1:
        sys.exit(f"expected one flop with an asynchronous load driving {wire}, found {cells}")
    cell = cells[0]

    # the mutated register is never reset and starts from any value
    script = (f"{read}; "
              f"select -assert-count 1 {mutant}/{cell} r:ALOAD_POLARITY=0 %i; "
              f"connect -port {cell} ALOAD 1'1 {mutant}; "
              f"setattr -unset init {mutant}/w:{wire}; "
              f"miter -equiv -flatten -make_assert {unit} {mutant} miter; hierarchy -top miter; opt -full; "
              f"write_rtlil {work}/miter.il")
    yosys(script, work / "miter.log")

    # sby writes the model and checks the first step, then abc merges the registers that the two
    # copies share (scorr) before pdr, which alone did not converge on these miters within 20 minutes
    (work / "model.sby").write_text(
        "[options]\nmode bmc\ndepth 1\nmulticlock on\n\n[engines]\nabc bmc3\n\n"
        "[script]\nread_rtlil miter.il\nprep -top miter\n\n"
        f"[files]\n{work}/miter.il\n")
    result = subprocess.run(["sby", "-f", "model.sby"], cwd=work, capture_output=True, text=True)
    (work / "sby.log").write_text(result.stdout + result.stderr)
    status_file = work / "model" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    if status == "PASS":
        abc = ("read_aiger model/model/design_aiger.aig; fold; strash; print_stats; "
               "&get; &scorr; &put; print_stats; pdr")
        try:
            result = subprocess.run(["yosys-abc", "-c", abc], cwd=work, capture_output=True, text=True,
                                    timeout=TIME_LIMIT)
            log = result.stdout + result.stderr
        except subprocess.TimeoutExpired as expired:
            log = (expired.stdout or b"").decode() + f"\nno verdict within {TIME_LIMIT} s\n"
        (work / "pdr.log").write_text(log)
        if "Property proved" in log:
            status = "PASS"
        elif re.search(r"Output 0 of miter .* was asserted in frame", log):
            status = "FAIL"
        else:
            status = "UNKNOWN"
    print(f"{case}: {module}.{register} without its reset, unit {unit}: {status}")
    if status == "PASS":
        sys.exit(0)
    sys.exit(2 if status == "FAIL" else 1)


if __name__ == "__main__":
    main()
