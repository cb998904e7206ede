#!/usr/bin/env python3
"""Compare the files that each release was signed off with to their released sha256."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import tomllib

KINDS = ("layout", "config", "input")
SOURCE = re.compile(r"^\s*source\s+(.*?)\s*(?:;.*)?$")


def digest_file(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def committed_digest(root, commit, name):
    result = subprocess.run(["git", "-C", root, "cat-file", "blob", f"{commit}:{name}"],
                            capture_output=True)
    if result.returncode != 0:
        message = result.stderr.decode(errors="replace").strip().splitlines()
        raise OSError(message[-1] if message else f"git exit {result.returncode}")
    return hashlib.sha256(result.stdout).hexdigest()


class Paths:
    def __init__(self, build, root):
        self.build = build
        self.root = root

    def local(self, name):
        if name.startswith("$build/"):
            return os.path.join(self.build, name[len("$build/"):])
        return os.path.join(self.root, name)


def expand(value, variables, where):
    def replace(match):
        key = match.group(1)
        if key == "build":
            return "$build"
        if key not in variables:
            raise ValueError(f"{where}: unknown variable ${key} in {value!r}")
        return str(variables[key])
    text = re.sub(r"\$\{?(\w+)\}?", replace, value)
    marker = "$build/" if text.startswith("$build/") else ""
    rest = text[len(marker):]
    if not rest or "$" in rest:
        raise ValueError(f"{where}: cannot resolve {value!r}")
    return marker + os.path.normpath(rest)


def sourced_files(paths, name, notes):
    found = []
    with open(paths.local(name)) as handle:
        for number, line in enumerate(handle, 1):
            match = SOURCE.match(line)
            if not match:
                continue
            words = [word for word in match.group(1).split() if not word.startswith("-")]
            if len(words) != 1 or re.search(r"[$\[\]{}\"]", words[0]):
                raise ValueError(f"{name}:{number}: unparsed source line {line.strip()!r}")
            target = words[0]
            if os.path.isabs(target):
                notes.append(f"{name}:{number} sources {target}, outside the repository: not checked")
                continue
            found.append(os.path.normpath(target))
    return found


def configuration_inputs(paths, config, notes):
    inputs = []
    pending = [config]
    configs_seen = set()
    while pending:
        name = pending.pop(0)
        if name in configs_seen:
            continue
        configs_seen.add(name)
        with open(paths.local(name), "rb") as handle:
            data = tomllib.load(handle)
        variables = data.get("vars", {})
        if "include" in data:
            included = expand(data["include"], variables, name)
            inputs.append(included)
            pending.append(included)
        if "design" in data:
            inputs.append(expand(data["design"], variables, name))
        for mode in data.get("mode", []):
            sdc = mode.get("sdc", [])
            if isinstance(sdc, str):
                sdc = [sdc]
            inputs.extend(expand(entry, variables, f"{name} mode {mode.get('name', '?')}") for entry in sdc)
    sdc_queue = [name for name in inputs if name.endswith(".sdc")]
    while sdc_queue:
        for target in sourced_files(paths, sdc_queue.pop(0), notes):
            if target not in inputs:
                inputs.append(target)
                sdc_queue.append(target)
    return inputs


def check_record(paths, name, value, record):
    if record.startswith("git:"):
        if name.startswith("$build/"):
            return f"a file below the build folder has no commit ({record})"
        try:
            committed = committed_digest(paths.root, record[4:], name)
        except OSError as error:
            return f"cannot read {record[4:]}:{name} from git: {error}"
        if committed != value:
            return f"{record[4:]}:{name} has sha256 {committed[:16]}..., not the value"
        return None
    if record.startswith("rebuilt:"):
        if not name.startswith("$build/"):
            return f"a repository file takes a git: record, not {record}"
        return None
    try:
        text = open(os.path.join(paths.root, record)).read()
    except OSError as error:
        return f"cannot read the record {record}: {error}"
    if f"{value[:8]}..." not in text:
        return f"{record} gives no prefix {value[:8]}..."
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    parser.add_argument("--build", default="build")
    parser.add_argument("--root", default=".", help="repository root, which paths and records count from")
    args = parser.parse_args()
    paths = Paths(args.build, args.root)

    try:
        lines = open(args.table).read().splitlines()
    except OSError as error:
        print(f"released: cannot read {args.table}: {error}: FAIL")
        return 1

    # rows
    failed = 0
    rows = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if (len(fields) != 5 or fields[1] not in KINDS or not re.fullmatch(r"[0-9a-f]{64}", fields[3])
                or (fields[4].startswith(("git:", "rebuilt:")) and not fields[4].split(":", 1)[1])):
            print(f"released: {args.table}:{number}: unparsed line {line!r}: FAIL")
            failed += 1
            continue
        rows.append(fields)
    if not rows:
        print(f"released: {args.table} lists no file: FAIL")
        return 1

    # files and their records
    unchecked_records = 0
    for release, kind, name, value, record in rows:
        label = f"released {release} {kind} {name}"
        problem = check_record(paths, name, value, record)
        if problem:
            print(f"{label}: {problem}: FAIL")
            failed += 1
            continue
        path = paths.local(name)
        if not os.path.isfile(path):
            print(f"{label}: no file {path}: FAIL")
            failed += 1
            continue
        found = digest_file(path)
        verdict = "PASS" if found == value else "FAIL"
        failed += verdict == "FAIL"
        note = ""
        if record.startswith("rebuilt:"):
            unchecked_records += 1
            note = ", record not checkable here"
        print(f"{label}: {found} against {value[:16]}... ({record}{note}): {verdict}")

    # inputs of each configuration
    releases = list(dict.fromkeys(row[0] for row in rows))
    for release in releases:
        configs = [row[2] for row in rows if row[0] == release and row[1] == "config"]
        listed = [row[2] for row in rows if row[0] == release and row[1] == "input"]
        if len(configs) != 1:
            print(f"released {release}: {len(configs)} configuration rows, not one: FAIL")
            failed += 1
            continue
        notes = []
        try:
            read = configuration_inputs(paths, configs[0], notes)
        except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
            print(f"released {release}: cannot follow {configs[0]}: {error}: FAIL")
            failed += 1
            continue
        for note in notes:
            print(f"released {release}: {note}")
        missing = [name for name in read if name not in listed]
        extra = [name for name in listed if name not in read]
        for name in missing:
            print(f"released {release}: {configs[0]} reads {name}, which has no row: FAIL")
        for name in extra:
            print(f"released {release}: row for {name}, which {configs[0]} does not read: FAIL")
        failed += len(missing) + len(extra)
        if not missing and not extra:
            print(f"released {release}: {configs[0]} reads {len(read)} files, each with a row: PASS")

    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"released: {len(rows)} files of {len(releases)} releases, {failed} failed, "
          f"{unchecked_records} design copies whose record cannot be checked here: {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
