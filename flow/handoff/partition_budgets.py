#!/usr/bin/env python3
"""Partition budgets of hcu_lane, with each result read from the reports of the final runs."""

import argparse
import csv
import hashlib
import io
import json
import os
import re
import sys
import tomllib

COLUMNS = [
    ("budget", "Budget"),
    ("scope", "Ports or scope"),
    ("mode", "Mode"),
    ("clock", "Clock"),
    ("limit", "Limit"),
    ("derivation", "Derivation"),
    ("result", "Result"),
    ("run", "Run"),
]
NUMBER = r"-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?"
STATUS_WORDS = {"pass": "passes", "fail": "fails"}


class Missing(Exception):
    """A report or an item in it that is not there."""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Source:
    """One report and the run that made it, read once."""

    def __init__(self, name, settings):
        self.name = name
        self.kind = settings["kind"]
        self.path = settings["path"]
        self.run = settings["run"]
        self.settings = settings
        self.content = None
        self.fault = None

    def load(self):
        if self.content is not None:
            return self.content
        if self.kind == "ir":
            if not os.path.isdir(self.path):
                raise Missing(f"{self.path}: no such folder")
            self.content = self.path
            return self.content
        if not os.path.isfile(self.path):
            raise Missing(f"{self.path}: no such file")
        with open(self.path) as report:
            text = report.read()
        if self.kind in ("signoff", "json"):
            try:
                self.content = json.loads(text)
            except json.JSONDecodeError as error:
                raise Missing(f"{self.path}: not JSON ({error})")
        else:
            self.content = text.splitlines()
        for key, value in self.settings.get("expect", {}).items():
            found = self.content.get(key) if isinstance(self.content, dict) else None
            if found != value:
                raise Missing(f"{self.path}: {key} is {found!r}, expected {value!r}")
        return self.content


def number(text, path, what):
    found = re.search(NUMBER, text)
    if not found:
        raise Missing(f"{path}: no number in {what}: {text!r}")
    return float(found.group(0))


def read_figure(source, spec):
    """The figure that spec names in source, as a float or a status word."""
    content = source.load()
    path = source.path
    if source.kind == "signoff":
        if "figure" in spec:
            value = content.get("figures", {}).get(spec["figure"])
            if not isinstance(value, (int, float)):
                raise Missing(f"{path}: no figure {spec['figure']}")
            return float(value), f"figure {spec['figure']}"
        check = content.get("checks", {}).get(spec["check"])
        if check is None:
            raise Missing(f"{path}: no check {spec['check']}")
        if "item" not in spec:
            status = check.get("status")
            if not status:
                raise Missing(f"{path}: check {spec['check']} has no status")
            return status, f"check {spec['check']}, status"
        items = [item for item in check.get("items", []) if item.get("name") == spec["item"]]
        if len(items) != 1:
            raise Missing(f"{path}: check {spec['check']} has {len(items)} items {spec['item']}, not one")
        item = items[0]
        where = f"check {spec['check']}, item {spec['item']}"
        if spec.get("status"):
            if not item.get("status"):
                raise Missing(f"{path}: {where} has no status")
            return item["status"], f"{where}, status"
        return number(item.get("text", ""), path, where), f"{where}, text"

    if source.kind == "figures":
        words = spec["line"].split()
        lines = [line for line in content if line.split()[:len(words)] == words]
        if len(lines) != 1:
            raise Missing(f"{path}: {len(lines)} lines begin with '{spec['line']}', not one")
        found = re.search(rf"\b{re.escape(spec['after'])}\s+({NUMBER})", lines[0])
        if not found:
            raise Missing(f"{path}: no figure after '{spec['after']}' on the line '{lines[0].strip()}'")
        return float(found.group(1)), f"line '{spec['line']}', after '{spec['after']}'"

    if source.kind == "json":
        value = content
        for key in spec["key"].split("."):
            if not isinstance(value, dict) or key not in value:
                raise Missing(f"{path}: no {spec['key']}")
            value = value[key]
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise Missing(f"{path}: {spec['key']} is {value!r}, not a number")
        return float(value), f"key {spec['key']}"

    if source.kind == "ir":
        log = os.path.join(content, f"{spec['net']}.log")
        if not os.path.isfile(log):
            raise Missing(f"{log}: no such file")
        with open(log) as report:
            text = report.read()
        drops = re.findall(rf"^Percentage drop\s*:\s*({NUMBER})\s*%", text, re.MULTILINE)
        if len(drops) != 1:
            raise Missing(f"{log}: {len(drops)} lines 'Percentage drop', not one")
        return float(drops[0]), f"{log}, 'Percentage drop'"

    raise Missing(f"source {source.name}: unknown kind {source.kind}")


def check_judged(sources, source):
    """A report beside a database must belong to the database that the named sign-off report judged."""
    if "judged_by" not in source.settings:
        return
    if source.fault is None:
        source.fault = ""
        judge = sources[source.settings["judged_by"]]
        database = source.settings["database"]
        try:
            inputs = judge.load().get("inputs", {})
            if database not in inputs:
                raise Missing(f"{judge.path}: no checksum of {database} among its inputs")
            if not os.path.isfile(database):
                raise Missing(f"{database}: no such file")
            if sha256(database) != inputs[database]:
                raise Missing(f"{database} is not the database that {judge.path} judged (run {judge.run}), "
                              f"so {source.path} may not be read as its report")
        except Missing as missing:
            source.fault = str(missing)
    if source.fault:
        raise Missing(source.fault)


def render(template, values):
    shown = {name: STATUS_WORDS.get(value, f"is {value}") if isinstance(value, str) and not name.endswith("_note")
             else value for name, value in values.items()}
    return template.format(**shown)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--definition", required=True, help="the rows and their sources (TOML)")
    parser.add_argument("--csv", required=True, help="the table as CSV, the hand-off copy")
    parser.add_argument("--rst", help="the table as an RST list-table for the specification")
    parser.add_argument("--path", action="append", default=[], metavar="SOURCE=PATH",
                        help="read a source from another report")
    parser.add_argument("--run", action="append", default=[], metavar="SOURCE=RUN",
                        help="name the run of a source")
    options = parser.parse_args()

    with open(options.definition, "rb") as definition_file:
        definition = tomllib.load(definition_file)
    sources = {name: Source(name, dict(settings)) for name, settings in definition["source"].items()}
    for option, field in ((options.path, "path"), (options.run, "run")):
        for given in option:
            name, _, value = given.partition("=")
            if name not in sources or not value:
                sys.exit(f"--{field} {given}: expected SOURCE={field.upper()} with SOURCE one of {', '.join(sources)}")
            setattr(sources[name], field, value)
    for row in definition["row"]:
        for name, spec in row["figures"].items():
            if spec.get("source") not in sources:
                sys.exit(f"{options.definition}: figure {name} of {row['budget']} names no known source")

    # Figures
    faults = []
    read = []
    rows = []
    for index, row in enumerate(definition["row"], 1):
        label = f"row {index} ({row['budget']}, {row['clock']})"
        values = {}
        notes = {}
        runs = []
        for name, spec in row["figures"].items():
            source = sources[spec["source"]]
            try:
                check_judged(sources, source)
                value, where = read_figure(source, spec)
            except Missing as missing:
                faults.append(f"{missing} ({label}, figure {name})")
                continue
            values[name] = value
            read.append((label, name, value, source, where))
            if source.run not in runs:
                runs.append(source.run)
            if "above" in spec:
                over = isinstance(value, float) and value > spec["above"]
                notes[f"{name}_note"] = f", {spec['note']}" if over else ""
        if len(values) != len(row["figures"]):
            continue
        result = render(row["result"], {**values, **notes})
        for name, note in notes.items():
            if "{" + name + "}" not in row["result"] and note and note not in result:
                result += note
        rows.append({**{key: row[key] for key, _ in COLUMNS[:6]}, "result": result, "run": ", ".join(runs)})

    for label, name, value, source, where in read:
        shown = f"{value:g}" if isinstance(value, float) else value
        print(f"{label}: {name} = {shown}  from {source.path}, {where} (run {source.run})")
    if faults:
        print("\n".join(faults), file=sys.stderr)
        sys.exit(f"figures not found: {len(faults)}, so {options.csv} was not written")

    # Table
    used = []
    for row in rows:
        for run in row["run"].split(", "):
            if run not in used:
                used.append(run)
    origin = (f"Generated by flow/handoff/partition_budgets.py (make budgets) from "
              f"{options.definition} and the reports of runs {', '.join(used)}. Edit the definition, not this file.")

    table = io.StringIO()
    writer = csv.writer(table, lineterminator="\n")
    writer.writerow([title for _, title in COLUMNS])
    for row in rows:
        writer.writerow([row[key] for key, _ in COLUMNS])
    with open(options.csv + ".part", "w") as target:
        target.write("# Partition budgets of hcu_lane, the table of the Dinant-HCU specification, Budgets, "
                     "Partition budgets.\n")
        target.write(f"# {origin}\n")
        for source in sources.values():
            if any(source is entry[3] for entry in read):
                target.write(f"# {source.name}: {source.path} (run {source.run})\n")
        target.write(table.getvalue())

    if options.rst:
        lines = [".. " + origin, "", ".. list-table::", "   :header-rows: 1", ""]
        for cells in [[title for _, title in COLUMNS]] + [[row[key] for key, _ in COLUMNS] for row in rows]:
            for index, cell in enumerate(cells):
                lines.append(("   * - " if index == 0 else "     - ") + cell)
        with open(options.rst + ".part", "w") as target:
            target.write("\n".join(lines) + "\n")
        os.replace(options.rst + ".part", options.rst)
    os.replace(options.csv + ".part", options.csv)
    print(f"{options.csv}: {len(rows)} rows, {len(read)} figures from runs {', '.join(used)}")


if __name__ == "__main__":
    main()
