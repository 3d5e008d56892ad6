#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

import yaml


def fail(message):
    print(f"mutate: {message}", file=sys.stderr)
    sys.exit(1)


def pattern(text):
    words = text.split()
    if not words:
        fail("an edit has no text to find")
    return re.compile(r"\s+".join(re.escape(word) for word in words))


def replace_once(text, old, new, where):
    matches = list(pattern(old).finditer(text))
    if len(matches) != 1:
        fail(f"{where}: the text to replace occurs {len(matches)} times, not once:\n{old}")
    match = matches[0]
    line_start = text.rfind("\n", 0, match.start()) + 1
    indent = text[line_start:match.start()]
    lines = new.rstrip("\n").split("\n") if new else [""]
    body = lines[0] + "".join("\n" + (indent + line if line else "") for line in lines[1:])
    return text[:match.start()] + body + text[match.end():]


def load(listing):
    with open(listing) as handle:
        return yaml.safe_load(handle)


def find(entries, name):
    for entry in entries:
        if entry["name"] == name:
            return entry
    fail(f"no mutant named {name}")


def scope_files(root, scope):
    files = []
    for item in scope["files"]:
        found = sorted(glob.glob(os.path.join(root, item)))
        if not found:
            fail(f"no file matches {item}")
        files += [os.path.relpath(path, root) for path in found if os.path.relpath(path, root) not in files]
    return files


def write_job(template, path, top, scope, liberty, budget, threads):
    with open(template) as handle:
        job = handle.read()
    resets = ", ".join(f"{port}: {level}" for port, level in scope["resets"].items())
    constants = ", ".join(f"{port}: {level}" for port, level in scope.get("constants", {}).items())
    values = {
        "@TOP@": top,
        "@CLOCKS@": ", ".join(scope["clocks"]),
        "@RESETS@": resets,
        "@CONSTANTS@": constants,
        "@SETTLE@": scope.get("settle_on", ""),
        "@LIBERTY@": ", ".join(liberty),
        "@BUDGET@": str(budget),
        "@THREADS@": str(threads),
    }
    for key, value in (("@CONSTANTS@", constants), ("@SETTLE@", scope.get("settle_on"))):
        if not value:
            job = "".join(line for line in job.splitlines(True) if key not in line)
    for key, value in values.items():
        job = job.replace(key, value)
    with open(path, "w") as handle:
        handle.write(job)


def generate(arguments):
    listing = load(arguments.list)
    mutant = find(listing["mutants"], arguments.name)
    scopes = listing.get("scopes") or load(os.path.join(os.path.dirname(os.path.abspath(__file__)), "mutants.yaml"))["scopes"]
    scope = scopes[mutant["scope"]]
    root = os.path.abspath(arguments.root)
    out = os.path.abspath(arguments.out)

    # ORIGINAL FILES
    files = scope_files(root, scope)
    texts = {}
    for name in files:
        with open(os.path.join(root, name)) as handle:
            texts[name] = handle.read()

    # EDITS
    for number, edit in enumerate(mutant["edits"]):
        name = edit["file"]
        if name not in texts:
            fail(f"edit {number} names {edit['file']}, which is not in scope {mutant['scope']}")
        texts[name] = replace_once(texts[name], edit["from"], edit["to"], f"{mutant['name']} edit {number}")

    # OUTPUT
    for name in files:
        path = os.path.join(out, name)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(texts[name])
    with open(os.path.join(out, "mutant.f"), "w") as handle:
        handle.writelines(os.path.join(out, name) + "\n" for name in files)
    with open(os.path.join(out, "original.f"), "w") as handle:
        handle.writelines(os.path.join(root, name) + "\n" for name in scope_files(root, scope))
    with open(os.path.join(out, "top"), "w") as handle:
        handle.write(scope["top"] + "\n")
    write_job(arguments.template, os.path.join(out, "job.yaml"), scope["top"], scope,
              arguments.liberty, arguments.budget, arguments.threads)


def names(arguments):
    listing = load(arguments.list)
    print(" ".join(entry["name"] for entry in listing["mutants"]))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("names")
    listing.add_argument("list")
    listing.set_defaults(run=names)
    copy = commands.add_parser("generate")
    copy.add_argument("list")
    copy.add_argument("name")
    copy.add_argument("--root", default=".")
    copy.add_argument("--out", required=True)
    copy.add_argument("--template", required=True)
    copy.add_argument("--liberty", nargs="+", required=True)
    copy.add_argument("--budget", type=int, default=1800)
    copy.add_argument("--threads", type=int, default=4)
    copy.set_defaults(run=generate)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
