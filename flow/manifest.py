import hashlib
import os
import re
import subprocess
import sys

KINDS = [
    (r"_slow\.(lib|spef)$", "slow corner (SS)"),
    (r"_typ\.(lib|spef)$", "typical corner (TT)"),
    (r"_fast\.(lib|spef)$", "fast corner (FF)"),
    (r"\.func\.sdc$", "functional mode"),
    (r"\.shift\.sdc$", "scan shift mode"),
    (r"\.(gds|lef|v)$", "every corner and mode"),
]


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return head + ("-dirty" if changes.strip() else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as view:
        for chunk in iter(lambda: view.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    rows = []
    for path in sys.argv[1:]:
        name = os.path.basename(path)
        kind = next((kind for pattern, kind in KINDS if re.search(pattern, name)), None)
        if kind is None:
            sys.exit(f"no corner or mode known for {name}")
        rows.append((name, kind, sha256(path), os.path.getsize(path)))
    print(f"commit {commit()}")
    print()
    width = max(len(row[0]) for row in rows)
    kind_width = max(len(row[1]) for row in rows)
    for name, kind, digest, size in rows:
        print(f"{name:<{width}}  {kind:<{kind_width}}  {size:>11}  {digest}")


if __name__ == "__main__":
    main()
