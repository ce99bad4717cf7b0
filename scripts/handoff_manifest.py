import argparse
import hashlib
import os
import subprocess
import sys


def commit():
    checkout = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    head = subprocess.run(["git", "-C", checkout, "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "-C", checkout, "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True)
    if head.returncode != 0 or status.returncode != 0:
        sys.exit(f"FAIL MANIFEST: git cannot name the commit: {(head.stderr + status.stderr).strip()}")
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff", help="hand-off folder")
    parser.add_argument("--run", required=True, help="name of the run that built the hand-off")
    arguments = parser.parse_args()

    if not arguments.run.strip():
        sys.exit("FAIL MANIFEST: the run has no name")
    if not os.path.isdir(arguments.handoff):
        sys.exit(f"FAIL MANIFEST: no folder {arguments.handoff}")
    manifest = os.path.join(arguments.handoff, "MANIFEST")
    partial = manifest + ".partial"
    for stale in (manifest, partial):
        if os.path.exists(stale):
            os.remove(stale)

    # FILES
    rows = []
    for folder, _, names in os.walk(arguments.handoff):
        for name in names:
            path = os.path.join(folder, name)
            rows.append((os.path.relpath(path, arguments.handoff), os.path.getsize(path), digest(path)))
    rows.sort()
    if not rows:
        sys.exit(f"FAIL MANIFEST: {arguments.handoff} holds no files")

    # The manifest is written under another name first, so that a failed run leaves none behind.
    with open(partial, "w") as handle:
        handle.write(f"commit {commit()}\n")
        handle.write(f"run {arguments.run}\n")
        handle.write(f"files {len(rows)}\n\n")
        handle.write("path\tbytes\tsha256\n")
        for path, size, sha in rows:
            handle.write(f"{path}\t{size}\t{sha}\n")
    os.replace(partial, manifest)
    print(f"MANIFEST: {len(rows)} files, {sum(row[1] for row in rows)} bytes, written to {manifest}")


if __name__ == "__main__":
    main()
