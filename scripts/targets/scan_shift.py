#!/usr/bin/env python3
"""Scan shift simulation through every chain of a netlist, in Verilator."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "scripts" / "targets"
OPENROAD = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4"]
SRAM = "RM_IHPSG13_1P_1024x16_c2_bm_bist"


class CheckError(Exception):
    pass


def run(command, log, timeout, env=None):
    started = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=ROOT,
                                env=env)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past {timeout} s, see {log.relative_to(ROOT)}")
    log.write_text(" ".join(str(part) for part in command) + "\n" + result.stdout + result.stderr)
    return result, time.monotonic() - started


def kit_libraries():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise CheckError("PDK_ROOT is not set")
    libs = Path(pdk_root) / "ihp-sg13g2" / "libs.ref"
    cells = libs / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    sram = libs / "sg13g2_sram" / "lib" / f"{SRAM}_typ_1p20V_25C.lib"
    for path in (cells, sram):
        if not path.is_file():
            raise CheckError(f"kit view {path} not found")
    return cells, sram


def netlist_copies(inputs, damage, work):
    # An .odb gives its netlist without fill cells, as the final stage writes it.
    # A damage file is a sed script, applied to a copy of every netlist.
    copies = []
    changed = 0
    for index, path in enumerate(inputs):
        if not path.is_file():
            raise CheckError(f"{path} not found")
        target = work / f"netlist_{index}.v"
        if path.suffix == ".odb":
            script = work / f"write_netlist_{index}.tcl"
            script.write_text(f"read_db {path.resolve()}\n"
                              f"write_verilog -remove_cells {{sg13g2_fill_*}} {target.resolve()}\n")
            result, _ = run(OPENROAD + [str(script)], work / f"write_netlist_{index}.log", 300)
            if result.returncode != 0 or not target.is_file():
                raise CheckError(f"cannot write the netlist of {path}, see {work.relative_to(ROOT)}")
        else:
            shutil.copyfile(path, target)
        if damage:
            damaged = target.with_suffix(".damaged.v")
            with open(target) as source, open(damaged, "w") as sink:
                result = subprocess.run(["sed", "-f", str(damage)], stdin=source, stdout=sink,
                                        stderr=subprocess.PIPE, text=True)
            if result.returncode != 0:
                raise CheckError(f"sed -f {damage} failed: {result.stderr.strip()}")
            if damaged.read_bytes() != target.read_bytes():
                changed += 1
            target = damaged
        copies.append(target)
    if damage and not changed:
        raise CheckError(f"{damage} changes none of the netlists")
    return copies


def clock_gate_models(liberty):
    # The Liberty reader of Yosys skips integrated clock gates, which Liberty
    # describes by their pin roles and not by a function.
    text = liberty.read_text()
    models = []
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        body = block_at(text, match.end() - 1)
        style = re.search(r"clock_gating_integrated_cell\s*:\s*\"(\w+)\"", body)
        if not style:
            continue
        if style.group(1) not in ("latch_posedge", "latch_posedge_precontrol"):
            raise CheckError(f"{name}: clock gate style {style.group(1)} has no model here")
        roles = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = block_at(body, pin.end() - 1)
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                         "clock_gate_out_pin"):
                if re.search(rf"\b{role}\s*:\s*\"?true\"?", pin_body):
                    roles[role] = pin.group(1)
        missing = {"clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_out_pin"} - set(roles)
        if missing:
            raise CheckError(f"{name}: no {', '.join(sorted(missing))} in Liberty")
        clock = roles["clock_gate_clock_pin"]
        output = roles["clock_gate_out_pin"]
        enables = [roles["clock_gate_enable_pin"]]
        if "clock_gate_test_pin" in roles:
            enables.append(roles["clock_gate_test_pin"])
        ports = [output, clock] + enables
        models.append("\n".join([
            f"module {name} ({', '.join(ports)});",
            f"  output {output};",
            f"  input {', '.join([clock] + enables)};",
            "  reg enable;",
            "  always_latch begin",
            f"    if (!{clock}) begin",
            f"      enable = {' | '.join(enables)};",
            "    end",
            "  end",
            f"  assign {output} = {clock} & enable;",
            "endmodule",
            ""]))
    return models


def block_at(text, opening):
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening:position + 1]
    raise CheckError("unbalanced braces in Liberty")


def cell_models(work):
    # Cells come from the kit's Liberty at run time. The kit's own Verilog
    # models take their inputs through the delayed signals of $setuphold,
    # which Verilator drops, so their flops would never load. The banks get
    # empty models: they are disabled in shift mode and hold no chain.
    cells, sram = kit_libraries()
    models = work / "cell_models.v"
    script = (f"read_liberty -ignore_miss_func {cells}; write_verilog -noattr {models}; "
              f"design -reset; read_liberty -lib {sram}; write_verilog -noattr -blackboxes {work / 'macro_models.v'}")
    environment = dict(os.environ)
    environment.pop("TMPDIR", None)
    result, _ = run(["yosys", "-q", "-p", script], work / "cell_models.log", 120, environment)
    if result.returncode != 0 or not models.is_file():
        raise CheckError(f"yosys could not write the cell models, see {(work / 'cell_models.log').relative_to(ROOT)}")
    gates = clock_gate_models(cells)
    if not gates:
        raise CheckError(f"no clock gate cell found in {cells}")
    (work / "clock_gate_models.v").write_text(
        "// Written by scripts/targets/scan_shift.py from the kit's Liberty\n" + "\n".join(gates))
    return [models, work / "clock_gate_models.v", work / "macro_models.v"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", type=Path,
                        help="Verilog netlists, or .odb databases to write them from, top level first")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--clocks", required=True,
                        help="the clock port of each chain, in scan_in order, for example 'clk_core clk_core clk_ring'")
    parser.add_argument("--name", required=True, help="run name, the folder under build/targets/scan_shift")
    parser.add_argument("--damage", type=Path, help="sed script applied to a copy of every netlist")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool")
    arguments = parser.parse_args()

    work = ROOT / "build" / "targets" / "scan_shift" / arguments.name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    clocks = arguments.clocks.split()
    inputs = ", ".join(str(path) for path in arguments.netlists)
    if arguments.damage:
        inputs += f", damaged by {arguments.damage}"
    print(f"scan shift of {arguments.top} from {inputs}")

    try:
        # trace
        netlists = netlist_copies(arguments.netlists, arguments.damage, work)
        environment = dict(os.environ, SCAN_NETLISTS=" ".join(str(path.resolve()) for path in netlists),
                           SCAN_TOP=arguments.top, SCAN_CLOCKS=" ".join(clocks), SCAN_OUT=str(work.resolve()))
        result, trace_s = run(OPENROAD + [str(HERE / "scan_trace.tcl")], work / "trace.log",
                              arguments.timeout, environment)
        lines = (result.stdout + result.stderr).splitlines()
        for line in lines:
            if line.startswith(("chain ", "fault: ", "clk_", "SCAN TRACE")) or " scan flops in " in line:
                print(f"  {line}")
            elif re.match(r"\[ERROR|Error", line):
                print(f"  {line}")
        if not any(line.startswith("SCAN TRACE PASS") for line in lines) or result.returncode != 0:
            faults = [line[len("fault: "):] for line in lines if line.startswith("fault: ")]
            reason = faults[0] if faults else f"the trace stopped, exit code {result.returncode}"
            if len(faults) > 1:
                reason += f", and {len(faults) - 1} more faults"
            raise CheckError(f"{reason} (see {(work / 'trace.log').relative_to(ROOT)})")

        # compile
        models = cell_models(work)
        image = work / "obj" / "Vscan_shift_tb"
        command = ["verilator", "--binary", "--timing", "-j", "4", "--Mdir", str(work / "obj"),
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
                   "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb", f"-I{work}", f"-GMARGIN={arguments.margin}",
                   f"-GSEED={arguments.seed}", "-CFLAGS", "-O1",
                   str(HERE / "scan_shift_tb.sv")]
        command += [str(path) for path in models + netlists]
        result, compile_s = run(command, work / "compile.log", arguments.timeout)
        if result.returncode != 0 or not image.is_file():
            errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line]
            for line in errors[:5]:
                print(f"  {line}")
            raise CheckError(f"verilator failed, see {(work / 'compile.log').relative_to(ROOT)}")

        # simulate
        result, simulate_s = run([str(image), f"+verilator+seed+{arguments.seed}"], work / "simulation.log",
                                 arguments.timeout)
        verdict = None
        for line in (result.stdout + result.stderr).splitlines():
            if line.startswith(("SHIFT PASS", "SHIFT FAIL")):
                verdict = line
            elif line.startswith("chain "):
                print(f"  {line}")
        timing = f"trace {trace_s:.0f} s, compile {compile_s:.0f} s, simulation {simulate_s:.0f} s"
        if verdict is None or result.returncode != 0:
            raise CheckError(f"the bench gave no verdict, exit code {result.returncode}, "
                             f"see {(work / 'simulation.log').relative_to(ROOT)}")
        if verdict.startswith("SHIFT FAIL"):
            raise CheckError(f"{verdict[len('SHIFT FAIL: '):]} shift wrong ({timing})")
    except CheckError as error:
        print(f"SCAN SHIFT FAIL {arguments.name}: {error}")
        return 1

    print(f"SCAN SHIFT PASS {arguments.name}: {len(clocks)} chains shift their traced length ({timing})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
