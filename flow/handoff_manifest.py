#!/usr/bin/env python3
# Hand-off manifest

import argparse
import hashlib
import pathlib
import subprocess
import sys


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return head + ("-dirty" if status.strip() else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="hand-off folder")
    parser.add_argument("views", nargs="+", help="VIEW=TARGET, the view's path in the folder and the make target that wrote it")
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.out)

    # Check every view before writing anything
    rows = []
    for entry in arguments.views:
        view, _, target = entry.partition("=")
        path = folder / view
        if not target or not path.is_file() or path.stat().st_size == 0:
            sys.exit(f"handoff: FAIL missing or empty view {path} ({entry})")
        rows.append((view, target, sha256(path)))

    # Write the manifest
    width = max(len(view) for view, _, _ in rows)
    target_width = max(len(target) for _, target, _ in rows)
    lines = [
        "# Taffrail-RRE hand-off views",
        f"commit {commit()}",
        "",
        f"{'view':<{width}}  {'target':<{target_width}}  sha256",
    ]
    lines += [f"{view:<{width}}  {target:<{target_width}}  {digest}" for view, target, digest in rows]
    manifest = folder / "MANIFEST"
    manifest.write_text("\n".join(lines) + "\n")
    print(f"handoff: wrote {manifest}, {len(rows)} views")


if __name__ == "__main__":
    main()
