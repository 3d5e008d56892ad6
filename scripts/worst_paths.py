#!/usr/bin/env python3
"""Print the worst path of OpenSTA full path reports in a few lines."""

import os
import re
import sys

STAGE = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)")
CLOCK_EDGE = re.compile(r"clock (\S+) \((rise|fall) edge\)")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def split_paths(text):
    paths = []
    for block in re.split(r"\n(?=Startpoint:)", text):
        if block.startswith("Startpoint:"):
            paths.append(block)
    return paths


def parse(block):
    path = {"stages": [], "clocks": []}
    lines = block.splitlines()
    path["start"] = lines[0].split(":", 1)[1].strip().split(" (")[0]
    for number, line in enumerate(lines):
        if line.startswith("Endpoint:"):
            path["end"] = line.split(":", 1)[1].strip()
        elif line.startswith("Path Group:"):
            path["group"] = line.split(":", 1)[1].strip()
        elif line.startswith("Path Type:"):
            path["type"] = line.split(":", 1)[1].strip()
        elif line.strip().startswith("("):
            path.setdefault("kinds", []).append(line.strip())
        edge = CLOCK_EDGE.search(line)
        if edge:
            path["clocks"].append(edge.group(1))
        slack = SLACK.match(line)
        if slack:
            path["slack"] = float(slack.group(1))
    # Stages after the start register's clock pin, up to the arrival line
    start_instance = path["start"]
    data_section = block.split("data arrival time")[0]
    launch_seen = False
    for line in data_section.splitlines():
        stage = STAGE.match(line)
        if not stage:
            continue
        delay, time, pin, cell = float(stage.group(2)), float(stage.group(3)), stage.group(5), stage.group(6)
        instance = pin.rsplit("/", 1)[0]
        if not launch_seen:
            if instance == start_instance or pin == start_instance:
                launch_seen = True
                path["launch_clock_arrival"] = time
                if pin == start_instance:
                    path["stages"].append((delay, pin, cell))
            continue
        path["stages"].append((delay, pin, cell))
    required_section = block.split("data arrival time", 1)[-1].split("data required time")[0]
    for line in required_section.splitlines():
        stage = STAGE.match(line)
        if stage:
            path["capture_clock_arrival"] = float(stage.group(3))
        check = re.search(r"(-?[\d.]+)\s+(-?[\d.]+)\s+(library \w+ time|output external delay)", line)
        if check:
            path["check"] = f"{check.group(3)} {float(check.group(1)):.3f} ns"
    return path


def summary(path, name):
    if "slack" not in path:
        raise ValueError(f"{name}: a path without a slack line")
    kinds = " / ".join(path.get("kinds", []))
    clocks = " to ".join(dict.fromkeys(path["clocks"])) or "none"
    lines = [
        f"{name}: slack {path['slack']:+.3f} ns ({path.get('type', '?')}, group {path.get('group', '?')})",
        f"  from {path['start']}",
        f"  to   {path['end']}",
        f"  clocks {clocks}; {kinds}",
    ]
    if "launch_clock_arrival" in path:
        capture = path.get("capture_clock_arrival")
        capture_text = f", capture clock arrival {capture:.3f} ns" if capture is not None else ""
        lines.append(f"  launch clock arrival {path['launch_clock_arrival']:.3f} ns{capture_text}, "
                     f"{len(path['stages'])} data stages, {path.get('check', 'no check line')}")
    for delay, pin, cell in sorted(path["stages"], reverse=True)[:3]:
        lines.append(f"  stage {delay:.3f} ns at {pin} ({cell})")
    return "\n".join(lines)


def level_record(name, folder):
    """Worst setup and hold path of every mode and corner of a sign-off run."""
    lines = [name, "-" * len(name), ""]
    timing = os.path.join(folder, "timing")
    modes = sorted(os.listdir(timing))
    if not modes:
        raise ValueError(f"{timing}: no mode")
    for mode in modes:
        for corner in sorted(os.listdir(os.path.join(timing, mode))):
            for check in ("setup", "hold"):
                report = os.path.join(timing, mode, corner, f"{check}.rpt")
                with open(report) as handle:
                    paths = [parse(block) for block in split_paths(handle.read())]
                if not paths:
                    raise ValueError(f"{report}: no path in the report")
                worst = min(paths, key=lambda path: path.get("slack", float("inf")))
                lines += ["::", ""]
                lines += ["    " + line for line in summary(worst, f"{check}, {mode}, {corner}").splitlines()]
                lines.append("")
    return lines


def flat_record(logs):
    """The worst-path paragraphs that the flat timing check writes into its logs."""
    lines = ["flat timing", "-----------", ""]
    for log in logs:
        with open(log) as handle:
            text = handle.read().splitlines()
        found = False
        for number, line in enumerate(text):
            if line.startswith("worst setup,") or line.startswith("worst hold,"):
                block = [line]
                for following in text[number + 1:]:
                    if not following.startswith("  "):
                        break
                    block.append(following)
                lines += ["::", ""] + ["    " + entry for entry in block] + [""]
                found = True
        if not found:
            raise ValueError(f"{log}: no worst path paragraph")
    return lines


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: worst_paths.py NAME=REPORT ... | --record LEVEL=SIGNOFF_FOLDER ... --flat LOG ...")
    failed = False
    if sys.argv[1] == "--record":
        lines = ["Worst paths", "===========", "",
                 "Generated by ``scripts/worst_paths.py`` from the timing reports of the",
                 "sign-off runs and the logs of the flat timing check named below.", ""]
        arguments = sys.argv[2:]
        flat = arguments[arguments.index("--flat") + 1:] if "--flat" in arguments else []
        levels = arguments[:arguments.index("--flat")] if "--flat" in arguments else arguments
        try:
            for argument in levels:
                name, _, folder = argument.partition("=")
                lines += level_record(name, folder)
            if flat:
                lines += flat_record(flat)
        except (OSError, ValueError) as error:
            print(f"FAIL record: {error}", file=sys.stderr)
            sys.exit(1)
        print("\n".join(lines))
        return
    for argument in sys.argv[1:]:
        name, _, report = argument.partition("=")
        try:
            with open(report) as handle:
                paths = [parse(block) for block in split_paths(handle.read())]
            if not paths:
                raise ValueError(f"{report}: no path in the report")
            worst = min(paths, key=lambda path: path.get("slack", float("inf")))
            print(summary(worst, name))
        except (OSError, ValueError) as error:
            print(f"FAIL {name}: {error}")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
