#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

POWER_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "workload_ns"]
IR_FIGURES = ["ir_drop_pct", "ir_drop_mv"]
IR_LOG_FIELDS = {
    "Supply voltage": "supply_v",
    "Worstcase voltage": "worst_voltage_v",
    "Average IR drop": "average_drop_v",
    "Worstcase IR drop": "worst_drop_v",
    "Total power": "power_w",
    "Maximum current": "maximum_current_a",
}

# Inputs of the sign-off run that the packaged views and parasitics depend
# on. Any other input that has changed since the run is listed, not failed.
BOUND_INPUTS = ("build/", "constraints/")


def fail(message):
    print(f"FAIL package: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def toml_value(value):
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, (int, float)):
        return repr(value)
    if isinstance(value, list):
        return "[" + ", ".join(toml_value(item) for item in value) + "]"
    return json.dumps(str(value))


def toml_table(name, values):
    lines = [f"[{name}]"] if name else []
    lines += [f"{key} = {toml_value(value)}" for key, value in values.items()]
    return "\n".join(lines) + "\n"


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


# SIGN-OFF REPORT

def read_report(folder, level):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"no sign-off report {path}")
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        fail(f"{path} cannot be read: {error}")
    for key in ("top", "verdict", "release", "figures", "checks", "inputs", "version"):
        if key not in report:
            fail(f"{path} has no '{key}'")
    if report["top"] != level:
        fail(f"{path} is a run of {report['top']}, not of {level}")
    if report["verdict"] == "PARTIAL":
        fail(f"{path} is a partial run, without {', '.join(report.get('not_run', [])) or 'some checks'}")
    missing = [name for name in POWER_FIGURES + IR_FIGURES if not isinstance(report["figures"].get(name), (int, float))]
    if missing:
        fail(f"{path} has no figure {', '.join(missing)}")
    return path, report


def check_item(report, check, name):
    for item in report["checks"].get(check, {}).get("items", []):
        if item.get("name") == name:
            return item
    return None


def compare_inputs(report, report_path):
    changed = []
    for path, digest in sorted(report["inputs"].items()):
        now = sha256(path) if Path(path).is_file() else "missing"
        if now == digest:
            continue
        if path.startswith(BOUND_INPUTS):
            fail(f"{path} is {'missing' if now == 'missing' else 'not the file'} that the sign-off run "
                 f"{report_path} read, so its parasitics and figures do not belong to this build")
        changed.append(path)
    return changed


def power_summary(report, report_path, folder):
    figures = report["figures"]
    total = check_item(report, "power", "total")
    corner = re.search(r"corner (\S+)", total["text"]) if total else None
    run = re.search(r"on the run ([^,\s]+)", total["text"]) if total else None
    summary = toml_table("signoff", {
        "report": str(report_path),
        "verdict": report["verdict"],
        "release": report["release"],
        "power_check": report["checks"].get("power", {}).get("status", "not run"),
        "ir_check": report["checks"].get("ir", {}).get("status", "not run"),
    })
    summary += "\n" + toml_table("power", {
        "corner": corner.group(1) if corner else "not stated",
        "workload": run.group(1) if run else "not stated",
        "workload_ns": figures["workload_ns"],
        "total_mw": figures["power_mw"],
        "internal_mw": figures["internal_power_mw"],
        "switching_mw": figures["switching_power_mw"],
        "leakage_mw": figures["leakage_power_mw"],
        "clock_mw": figures["clock_power_mw"],
        "notes": report["checks"].get("power", {}).get("notes", []),
    })
    summary += "\n" + toml_table("ir", {
        "drop_pct": figures["ir_drop_pct"],
        "drop_mv": figures["ir_drop_mv"],
        "notes": report["checks"].get("ir", {}).get("notes", []),
    })

    nets = [item for item in report["checks"].get("ir", {}).get("items", []) if item["name"].startswith("drop/")]
    if not nets:
        fail(f"{report_path} has no drop figure for any supply net")
    for item in nets:
        net = item["name"].split("/", 1)[1]
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+)$", item["text"])
        if not match:
            fail(f"{report_path}: the IR item '{item['name']}' cannot be read: {item['text']}")
        values = {
            "status": item["status"],
            "drop_pct": float(match.group(1)),
            "limit_pct": float(match.group(2)),
            "drop_mv": float(match.group(3)),
            "worst_at": match.group(4),
        }
        log = folder / "ir" / f"{net}.log"
        if not log.is_file():
            fail(f"no IR log {log} for the net {net}")
        fields = dict(re.findall(r"^(\w[\w ]*?)\s*:\s*(\S+)", log.read_text(), re.MULTILINE))
        unread = [field for field in IR_LOG_FIELDS if field not in fields]
        if unread:
            fail(f"{log} has no {', '.join(unread)}")
        for field, key in IR_LOG_FIELDS.items():
            values[key] = float(fields[field])
        values["log"] = str(log)
        summary += "\n" + toml_table(f"ir.{net}", values)
    return summary


def parasitics(report, report_path, folder):
    check = report["checks"].get("parasitics")
    if not check or not check.get("items"):
        fail(f"{report_path} has no parasitics check")
    note = next((note for note in report["checks"].get("corners", {}).get("notes", []) if "RC" in note), "")
    files = []
    for item in check["items"]:
        corner = item["name"]
        path = folder / "parasitics" / f"{corner}.spef"
        if not path.is_file():
            fail(f"no SPEF {path} for the corner {corner}")
        with open(path) as stream:
            header = "".join(stream.readline() for _ in range(40))
        unit = re.search(r"^\*C_UNIT (.+)$", header, re.MULTILINE)
        if not unit:
            fail(f"{path} has no C_UNIT line")
        files.append((corner, path, unit.group(1).strip(), item["status"]))
    return files, note


# PACKAGE

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--signoff", required=True, type=Path)
    parser.add_argument("--version", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--block", help="module of a hardened block placed in this level")
    parser.add_argument("--file", nargs=3, action="append", default=[], metavar=("NAME", "SOURCE", "ORIGIN"))
    arguments = parser.parse_args()
    level = arguments.level

    # A failed run leaves no folder behind. Everything is read and checked
    # before the folder is written.
    out = arguments.out
    if out.exists():
        shutil.rmtree(out)
    report_path, report = read_report(arguments.signoff, level)
    changed = compare_inputs(report, report_path)
    spef_files, rc_note = parasitics(report, report_path, arguments.signoff)
    summary = power_summary(report, report_path, arguments.signoff)
    for name, source, origin in arguments.file:
        if not Path(source).is_file():
            fail(f"no {source} for {name}")
    instances = []
    if arguments.block:
        netlist = next((source for name, source, origin in arguments.file if name.endswith(".v")), None)
        if netlist is None:
            fail(f"no netlist in which to find the {arguments.block} instances")
        pattern = rf"^\s*{re.escape(arguments.block)}\s+(\S+)\s*\("
        instances = re.findall(pattern, Path(netlist).read_text(), re.MULTILINE)
        if not instances:
            fail(f"{netlist} holds no instance of {arguments.block}")
    commit = git("rev-parse", "HEAD").strip()
    clean = git("status", "--porcelain") == ""

    out.mkdir(parents=True)
    entries = []

    for name, source, origin in arguments.file:
        shutil.copyfile(source, out / name)
        entries.append((name, source, origin))

    run_name = f"sign-off run {arguments.signoff} ({report['verdict']})"
    for corner, path, unit, status in spef_files:
        name = f"{level}_{corner}.spef"
        shutil.copyfile(path, out / name)
        checked = "" if status == "pass" else f", parasitics check {status}"
        entries.append((name, str(path), f"{run_name}, extracted at {corner}, C_UNIT {unit}{checked}"))

    name = f"{level}.power_ir.toml"
    (out / name).write_text(summary)
    entries.append((name, str(report_path), f"{run_name}, power and IR figures of its report and IR logs"))

    readme = write_readme(arguments, report, commit, clean, changed, entries, spef_files, rc_note, instances)
    (out / "README.rst").write_text(readme)
    entries.append(("README.rst", "scripts/package.py", "written by make package"))

    manifest = toml_table("", {
        "level": level,
        "version": arguments.version,
        "run": arguments.run,
        "commit": commit,
        "clean": clean,
    })
    manifest += "\n" + toml_table("signoff", {
        "folder": str(arguments.signoff),
        "report_sha256": sha256(report_path),
        "command_version": report["version"],
        "verdict": report["verdict"],
        "release": report["release"],
        "not_run": report.get("not_run", []),
        "changed_inputs": changed,
    })
    for name, source, origin in sorted(entries):
        manifest += "\n" + toml_table("[file]", {
            "path": name,
            "source": source,
            "origin": origin,
            "sha256": sha256(out / name),
        })
    (out / "manifest.toml").write_text(manifest)

    print(f"{level}: {len(entries)} files in {out}, sign-off {report['verdict']}"
          f"{', release run' if report['release'] else ', not a release run'}, commit {commit[:12]}"
          f"{'' if clean else ' with local changes'}")
    for path in changed:
        print(f"NOTE {level}: {path} has changed since the sign-off run")


# README

def write_readme(arguments, report, commit, clean, changed, entries, spef_files, rc_note, instances):
    level = arguments.level
    title = f"{level} hand-off, release {arguments.version}"
    lines = [title, "=" * len(title), ""]
    lines += [
        f"This folder is written by ``make package`` from commit ``{commit[:12]}``"
        f"{'' if clean else ' with local changes'}, run ``{arguments.run}``. Do not edit it.",
        "The manifest gives the source and SHA-256 of every file.",
        "",
    ]
    if instances:
        lines += [
            f"The GDS holds the routed ``{arguments.block}`` in {', '.join(f'``{name}``' for name in instances)},",
            f"and the LEF and Liberty views time through them. The package in ``../{arguments.block}`` holds its",
            "netlist and parasitics for flat timing and gate-level simulation.",
            "",
        ]

    lines += ["Sign-off", "--------", ""]
    verdict = f"SIGNOFF {report['verdict']}"
    lines.append(f"The sign-off run in ``{arguments.signoff}`` gave {verdict}"
                 f"{' as a release run' if report['release'] else ', and was not a release run'}.")
    if report.get("not_run"):
        lines.append(f"It did not run {', '.join(report['not_run'])}.")
    if changed:
        lines.append(f"Files that it read and that have changed since: {', '.join(f'``{path}``' for path in changed)}.")
    figures = report["figures"]
    lines += [
        f"Its power figure is {figures['power_mw']:.1f} mW on its workload, and its worst static IR drop"
        f" {figures['ir_drop_pct']:.2f} % ({figures['ir_drop_mv']:.1f} mV). ``{level}.power_ir.toml`` gives the",
        "parts of the power, the corner and the drop on each supply net.",
        "",
    ]

    lines += ["Files", "-----", "", ".. list-table::", "   :header-rows: 1", "",
              "   * - file", "     - origin"]
    for name, source, origin in entries + [("README.rst", "", "this file"), ("manifest.toml", "", "")]:
        lines += [f"   * - ``{name}``", f"     - {origin or 'written by make package'}"]
    lines.append("")

    lines += ["Constraints", "-----------", ""]
    sdc = sorted(name for name, source, origin in entries if name.endswith(".sdc"))
    block = [name for name in sdc if ".flat." not in name]
    flat = [name for name in sdc if ".flat." in name]
    lines.append(f"Each mode has its own SDC: {', '.join(f'``{name}``' for name in block)}.")
    if flat:
        lines += [
            f"For timing with the {arguments.block} netlists flat, read "
            + " and ".join(f"``{name}`` after ``{name.replace('.flat', '')}``" for name in flat) + ".",
            "Timing on the Liberty views reads the block SDC alone, because the names in the flat files",
            "exist only inside the blocks.",
        ]
    lines.append("")

    lines += ["Scan chains", "-----------", ""]
    lines += [
        f"``{level}.scan_chains.txt`` lists every chain with its ports, its length and the functional clock of",
        "its flip-flops, which is traced in the final netlist from each clock pin through the clock tree and",
        "the clock multiplexers to a port. A chain whose flip-flops take more than one clock is listed as",
        "mixed, with the count of each. In shift mode (test_mode and scan_en high) the top's clock",
        "multiplexers put scan_clk on every clock tree, so every chain shifts on scan_clk.",
        "",
    ]

    lines += ["Parasitics", "----------", ""]
    lines.append("The SPEF files are the sign-off run's own extraction, one for each RC corner that it timed"
                 f" ({', '.join(f'{corner}: C_UNIT {unit}' for corner, path, unit, status in spef_files)}).")
    if rc_note:
        lines.append(f"Its note on the rules: {rc_note}.")
    lines.append("A reader that ignores the scale in C_UNIT gets nominal capacitance at every corner.")
    if instances:
        lines.append(f"Read each instance's parasitics from the {arguments.block} package with read_spef -path.")
    lines.append("")
    return "\n".join(lines)


if __name__ == "__main__":
    main()
