#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

# The stand-alone budgets count from one register, whose arrival lies a little off the mean arrival that the
# source budgets count from. Port slacks move by that offset, stretched by the 5% derates on the clock path.
DERATE_STRETCH = 1.1
ROUNDING_NS = 0.0001
FIGURES = ("setup_ns", "hold_ns", "input_setup_ns", "input_hold_ns", "output_setup_ns", "output_hold_ns")

# The commands of SDC 2.1 and the few Tcl commands that it allows.
SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock", "create_generated_clock",
    "create_voltage_area", "current_design", "current_instance", "get_cells", "get_clocks", "get_lib_cells",
    "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition",
    "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive", "set_driving_cell",
    "set_false_path", "set_fanout_load", "set_hierarchy_separator", "set_ideal_latency", "set_ideal_network",
    "set_ideal_transition", "set_input_delay", "set_input_transition", "set_load", "set_logic_dc",
    "set_logic_one", "set_logic_zero", "set_max_area", "set_max_capacitance", "set_max_delay",
    "set_max_fanout", "set_max_time_borrow", "set_max_transition", "set_min_capacitance", "set_min_delay",
    "set_min_porosity", "set_multicycle_path", "set_operating_conditions", "set_output_delay",
    "set_port_fanout_number", "set_propagated_clock", "set_resistance", "set_sense", "set_timing_derate",
    "set_units", "set_wire_load_min_block_size", "set_wire_load_mode", "set_wire_load_model",
    "set_wire_load_selection_group", "set", "expr", "list", "sdc_version",
}


class Failure(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, passed, text):
        print(("pass  " if passed else "FAIL  ") + text)
        self.failed += not passed


# TCL COMMANDS
class Script:
    """Every command of a Tcl script with its line, nested commands in brackets included."""

    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.at = 0
        self.commands = []

    def line(self, at=None):
        return self.text.count("\n", 0, self.at if at is None else at) + 1

    def fail(self, what):
        raise Failure(f"{self.path}:{self.line()}: line not understood: {what}")

    def parse(self, closing=None):
        while self.at < len(self.text):
            character = self.text[self.at]
            if character in " \t\n;":
                self.at += 1
            elif character == "\\" and self.text.startswith("\\\n", self.at):
                self.at += 2
            elif character == closing:
                self.at += 1
                return
            elif character == "#":
                while self.at < len(self.text) and self.text[self.at] != "\n":
                    self.at += 2 if self.text[self.at] == "\\" else 1
            else:
                self.command(closing)
        if closing:
            self.fail(f"no '{closing}' before the end")

    def command(self, closing):
        start, words = self.at, []
        while self.at < len(self.text):
            character = self.text[self.at]
            if character in " \t":
                self.at += 1
            elif character == "\\" and self.text.startswith("\\\n", self.at):
                self.at += 2
            elif character in "\n;" or character == closing:
                break
            else:
                words.append(self.word(closing))
        self.commands.append((words[0], self.line(start)))

    def word(self, closing):
        start = self.at
        if self.text[self.at] == "{":
            depth = 0
            while self.at < len(self.text):
                character = self.text[self.at]
                self.at += 2 if character == "\\" else 1
                depth += {"{": 1, "}": -1}.get(character, 0)
                if depth == 0:
                    return self.text[start:self.at]
            self.fail("a brace is not closed")
        quoted = self.text[self.at] == '"'
        self.at += quoted
        while self.at < len(self.text):
            character = self.text[self.at]
            if quoted and character == '"':
                self.at += 1
                return self.text[start:self.at]
            if not quoted and (character in " \t\n;" or character == closing):
                return self.text[start:self.at]
            if character == "[":
                self.at += 1
                self.parse("]")
            else:
                self.at += 2 if character == "\\" else 1
        if quoted:
            self.fail("a quote is not closed")
        return self.text[start:self.at]


def commands_only(report, path):
    script = Script(path)
    script.parse()
    foreign = [f"{name} (line {line})" for name, line in script.commands if name not in SDC_COMMANDS]
    report.check(script.commands and not foreign, f"{Path(path).name} calls only SDC commands "
                 f"({len(script.commands)} calls" + (f"; not SDC: {', '.join(foreign)}" if foreign else "") + ")")


# SLACK
def figures(path):
    found = {}
    for line in open(path):
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE" and words[1] in FIGURES:
            found[words[1]] = float(words[2])
    lacking = [name for name in FIGURES if name not in found]
    if lacking:
        raise Failure(f"{path}: no figure {', '.join(lacking)}; the timing session did not finish")
    return found


def reference_offsets(path):
    offsets = {}
    for line in open(path):
        match = re.match(r"^FIGURE reference_offset_\w+?_(slow|fast)_ps (-?[0-9.]+)$", line.strip())
        if match:
            offsets[match.group(1)] = abs(float(match.group(2))) / 1000
    if set(offsets) != {"slow", "fast"}:
        raise Failure(f"{path}: no reference offset for both corners")
    return offsets


def apart_from_port_gates(report, mode, path):
    shares = [line.split()[2] for line in open(path) if line.startswith("FIGURE reference_shares_port_gate_")]
    if not shares:
        raise Failure(f"{path}: no line on whether the reference shares a clock gate with port registers")
    report.check(all(value == "0" for value in shares),
                 f"{mode}: the stand-alone reference shares no clock gate with a port register")


def same_slack(report, source_log, alone_log, offsets):
    name = re.sub(r"_source$", "", Path(source_log).stem)
    mode, corner = name.rsplit("_", 1)
    if mode not in offsets or corner not in offsets[mode]:
        raise Failure(f"{source_log}: no reference offset for {mode} at the {corner} corner")
    tolerance = offsets[mode][corner] * DERATE_STRETCH + ROUNDING_NS
    source, alone = figures(source_log), figures(alone_log)
    apart = {figure: abs(source[figure] - alone[figure]) for figure in FIGURES}
    worst = max(apart, key=apart.get)
    off = [f"{figure} {source[figure]:+.4f} against {alone[figure]:+.4f} ns"
           for figure in FIGURES if apart[figure] > tolerance]
    report.check(not off, f"{name}: worst slack within the reference's offset of the source constraints, "
                 f"{1000 * tolerance:.2f} ps "
                 f"(setup {alone['setup_ns']:+.4f}, hold {alone['hold_ns']:+.4f} ns; "
                 + (f"apart at {', '.join(off)})" if off else f"at most {1000 * apart[worst]:.2f} ps apart, {worst})"))
    print(f"FIGURE sdc_slack_apart_{name}_ps {1000 * apart[worst]:.2f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", action="append", default=[], help="stand-alone constraints")
    parser.add_argument("--slack", nargs=2, action="append", default=[], metavar=("SOURCE_LOG", "ALONE_LOG"),
                        help="worst slack with the source and the stand-alone constraints, one mode and corner")
    parser.add_argument("--reference", nargs=2, action="append", default=[], metavar=("MODE", "LOG"),
                        help="log of the stand-alone constraints of one mode, with the reference's offsets")
    arguments = parser.parse_args()

    report = Report()
    try:
        if not arguments.sdc or not arguments.slack or not arguments.reference:
            raise Failure("nothing to check: give --sdc, --slack and --reference")
        offsets = {mode: reference_offsets(log) for mode, log in arguments.reference}
        for mode, log in arguments.reference:
            apart_from_port_gates(report, mode, log)
        for path in arguments.sdc:
            commands_only(report, path)
        for source_log, alone_log in arguments.slack:
            same_slack(report, source_log, alone_log, offsets)
    except (Failure, OSError, ValueError) as failure:
        report.check(False, str(failure))
    print(f"{report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
