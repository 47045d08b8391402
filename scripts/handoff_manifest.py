#!/usr/bin/env python3
import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NAME = "MANIFEST.txt"


def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Writes the manifest of a hand-off folder.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--run", required=True, help="name of the run")
    parser.add_argument("--database", required=True, type=Path, help="final database the views come from")
    options = parser.parse_args()

    if not options.run.strip():
        sys.exit("the run has no name")
    files = sorted(path for path in options.folder.iterdir() if path.name != NAME)
    if not files:
        sys.exit(f"{options.folder} is empty")
    for path in files:
        if not path.is_file() or path.stat().st_size == 0:
            sys.exit(f"{path} is not a file with contents")

    # Untracked files count too, since the flow reads every file of its folders.
    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    tree = f"dirty, {len(changes)} files changed or untracked" if changes else "clean"

    lines = [
        f"tile_compositor hand-off, run {options.run}",
        f"commit {commit} ({tree})",
        f"database {options.database} sha256 {sha256(options.database)}",
        "",
        f"{'file':34} {'bytes':>12}  sha256",
    ]
    for path in files:
        lines.append(f"{path.name:34} {path.stat().st_size:12d}  {sha256(path)}")
    (options.folder / NAME).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
