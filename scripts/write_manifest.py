#!/usr/bin/env python3
"""Manifest of a hand-off folder: each file's size, md5 and the commit it was built from."""

import argparse
import hashlib
import os
import subprocess
import sys


def source_commit(root):
    """HEAD of the checkout, with -dirty when tracked or untracked files differ from it."""
    head = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"], capture_output=True, text=True, check=False)
    if head.returncode != 0:
        raise RuntimeError(f"git rev-parse HEAD failed in {root}: {head.stderr.strip()}")
    # No optional locks, so that the manifest never rewrites the checkout's index.
    status = subprocess.run(["git", "--no-optional-locks", "-C", root, "status", "--porcelain"],
                            capture_output=True, text=True, check=False)
    if status.returncode != 0:
        raise RuntimeError(f"git status failed in {root}: {status.stderr.strip()}")
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def md5_of(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="MANIFEST.tsv of a hand-off folder")
    parser.add_argument("folder")
    parser.add_argument("--root", default=".", help="checkout the files were built from")
    parser.add_argument("--note", nargs=2, action="append", default=[], metavar=("FILE", "TEXT"),
                        help="a note on one file, named relative to the folder")
    args = parser.parse_args()

    manifest = os.path.join(args.folder, "MANIFEST.tsv")
    files = []
    for directory, _, names in os.walk(args.folder):
        for name in names:
            path = os.path.relpath(os.path.join(directory, name), args.folder)
            if path != "MANIFEST.tsv":
                files.append(path)
    files.sort()
    if not files:
        print(f"FAIL: {args.folder} holds no files")
        return 1
    notes = dict(args.note)
    unknown = sorted(set(notes) - set(files))
    if unknown:
        print(f"FAIL: notes on files that are not in {args.folder}: {', '.join(unknown)}")
        return 1

    try:
        commit = source_commit(args.root)
    except (OSError, RuntimeError) as error:
        print(f"FAIL: {error}")
        return 1

    lines = ["file\tbytes\tmd5\tcommit\tnote"]
    for path in files:
        full = os.path.join(args.folder, path)
        lines.append(f"{path}\t{os.path.getsize(full)}\t{md5_of(full)}\t{commit}\t{notes.get(path, '')}")
    with open(manifest + ".new", "w", encoding="utf-8") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(manifest + ".new", manifest)
    print(f"{manifest}: {len(files)} files from {commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
