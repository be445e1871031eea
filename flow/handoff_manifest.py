#!/usr/bin/env python3
"""Source record of the hand-off (commit, tree, layout) for the reports' headers, and the manifest of its files."""

import argparse
import hashlib
import subprocess
import sys
from datetime import datetime, timezone
from pathlib import Path


class Failure(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    try:
        result = subprocess.run(["git", *args], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise Failure(f"git {' '.join(args)} failed: {error}")
    return result.stdout


def write_source(def_path, database, out):
    for path in (def_path, database):
        if not path.is_file():
            raise Failure(f"{path} is missing")
    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines() if line.strip()]
    if changed:
        tree = f"tree dirty, {len(changed)} changed or untracked files: {' '.join(changed[:5])}"
    else:
        tree = "tree clean"
    lines = [
        f"commit {commit} ({tree})",
        f"layout {def_path} ({def_path.resolve()}) sha256 {sha256(def_path)}",
        f"database {database} sha256 {sha256(database)}",
        f"written {datetime.now(timezone.utc):%Y-%m-%d %H:%M} UTC",
    ]
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def write_manifest(folder, lists, source, out):
    targets = {}
    for listing in sorted(lists.glob("*.txt")):
        target = listing.stem
        for line in listing.read_text().splitlines():
            if not line.strip():
                continue
            path = Path(line.strip())
            try:
                name = path.relative_to(folder).as_posix()
            except ValueError:
                raise Failure(f"{listing}: {path} lies outside {folder}")
            if name in targets:
                raise Failure(f"{name} is listed by both {targets[name]} and {target}")
            targets[name] = target
    files = sorted(path.relative_to(folder).as_posix() for path in folder.rglob("*")
                   if path.is_file() and path != out)
    unlisted = [name for name in files if name not in targets]
    missing = [name for name in targets if name not in files]
    if unlisted:
        raise Failure(f"{len(unlisted)} files have no target that lists them, such as {unlisted[:3]}")
    if missing:
        raise Failure(f"{len(missing)} listed files are missing, such as {missing[:3]}")
    if not files:
        raise Failure(f"{folder} is empty")

    rows = [(sha256(folder / name), (folder / name).stat().st_size, targets[name], name) for name in files]
    width = max(len(row[2]) for row in rows)
    with open(out, "w") as text:
        text.write("# d2dcap hand-off manifest, written by flow/handoff_manifest.py\n")
        for line in source.read_text().splitlines():
            text.write(f"# {line}\n")
        text.write("# sha256, size in bytes, make target, file (relative to this folder)\n")
        for digest, size, target, name in rows:
            text.write(f"{digest}  {size:>11}  {target:<{width}}  {name}\n")
    print(f"handoff_manifest: {len(rows)} files in {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    source = commands.add_parser("source")
    source.add_argument("--def", dest="def_path", type=Path, required=True)
    source.add_argument("--db", type=Path, required=True)
    source.add_argument("--out", type=Path, required=True)
    manifest = commands.add_parser("manifest")
    manifest.add_argument("--folder", type=Path, required=True, help="the hand-off folder")
    manifest.add_argument("--lists", type=Path, required=True, help="one FILE.txt a target, one path a line")
    manifest.add_argument("--source", type=Path, required=True)
    manifest.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    try:
        if args.command == "source":
            write_source(args.def_path, args.db, args.out)
        else:
            write_manifest(args.folder, args.lists, args.source, args.out)
    except (Failure, OSError) as error:
        print(f"handoff_manifest: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
