#!/usr/bin/env python3
import argparse
import hashlib
import sys
import textwrap
from pathlib import Path

from handoff_record import changed_files, git_state


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_note(path):
    fields = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        fields[key] = value
    for key in ("source", "target", "commit", "tree"):
        if key not in fields:
            raise ValueError(f"{path} has no {key}")
    return fields


def main():
    parser = argparse.ArgumentParser(description="Lists every hand-off file with the run that made it.")
    parser.add_argument("root", help="the hand-off folder")
    parser.add_argument("--expect", nargs="+", default=[], help="files that the hand-off must hold, from its root")
    parser.add_argument("--note", help="what the hand-off holds, when it is not the release layouts")
    args = parser.parse_args()

    root = Path(args.root)
    manifest = root / "MANIFEST.txt"
    manifest.unlink(missing_ok=True)
    rows = []
    missing = []
    try:
        commit, tree = git_state()
        changes = changed_files() if tree != "clean" else []
        for path in sorted(root.rglob("*")):
            relative = path.relative_to(root)
            if not path.is_file() or relative.parts[0] == ".made" or path == manifest:
                continue
            note = root / ".made" / f"{relative}.txt"
            if not note.is_file():
                missing.append(str(relative))
                continue
            fields = read_note(note)
            rows.append((str(relative), path.stat().st_size, digest(path)[:16], fields))
    except (OSError, ValueError) as error:
        print(f"manifest: {error}", file=sys.stderr)
        return 2
    if missing:
        print(f"manifest: no record of how these were made: {', '.join(missing[:10])}", file=sys.stderr)
        return 1
    listed = {row[0] for row in rows}
    absent = [name for name in args.expect if name not in listed]
    if absent:
        print(f"manifest: {len(absent)} expected files are not in the hand-off: {', '.join(absent[:10])}",
              file=sys.stderr)
        return 1
    if not rows:
        print(f"manifest: {root} holds no files", file=sys.stderr)
        return 1

    lines = [f"Hand-off views of cpr_tile and cpr_top, listed at commit {commit} ({tree} tree)."]
    if args.note:
        lines += textwrap.wrap(args.note, width=96)
    lines += ["Each file names the make target and the source it came from, and the commit at which",
              "it was last written. Stages whose inputs had not changed were reused, as their stamps show.",
              "sha256 is cut to 16 digits.", ""]
    if changes:
        lines.append(f"The work tree differs from {commit} in these files (git status):")
        lines += [f"  {line}" for line in changes]
        lines.append("")
    width = max(len(row[0]) for row in rows)
    lines.append(f"{'file':{width}}  {'bytes':>10}  {'sha256':16}  {'commit':12}  {'tree':8}  {'target':22}  source")
    for name, size, sha, fields in rows:
        lines.append(f"{name:{width}}  {size:10}  {sha}  {fields['commit']:12}  {fields['tree']:8}  "
                     f"{fields['target']:22}  {fields['source']}")
    manifest.write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} files in {manifest}, {len(args.expect)} of them expected by name")
    return 0


if __name__ == "__main__":
    sys.exit(main())
