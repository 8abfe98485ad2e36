#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path


def git_state():
    """The checked-out commit and whether the work tree differs from it."""
    commit = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True,
                            check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True,
                             check=True).stdout.strip()
    return commit, "modified" if changes else "clean"


def changed_files():
    """Files of the work tree that differ from the checked-out commit, as git status gives them."""
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=all"], capture_output=True,
                             text=True, check=True).stdout
    return [line for line in changes.splitlines() if line.strip()]


def record(root, path, source, target, state=None):
    """Notes beside the hand-off folder how one of its files was made."""
    commit, tree = state or git_state()
    relative = Path(path).resolve().relative_to(Path(root).resolve())
    note = Path(root) / ".made" / f"{relative}.txt"
    note.parent.mkdir(parents=True, exist_ok=True)
    note.write_text(f"source {source}\ntarget {target}\ncommit {commit}\ntree {tree}\n")


def main():
    parser = argparse.ArgumentParser(description="Records the source, make target and commit of hand-off files.")
    parser.add_argument("root", help="the hand-off folder")
    parser.add_argument("files", nargs="+")
    parser.add_argument("--source", required=True, help="file or script the files came from")
    parser.add_argument("--target", required=True, help="make target that made them")
    args = parser.parse_args()
    try:
        state = git_state()
        for path in args.files:
            if not Path(path).is_file():
                raise FileNotFoundError(path)
            record(args.root, path, args.source, args.target, state)
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"hand-off record: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
