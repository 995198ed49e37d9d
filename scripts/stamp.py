#!/usr/bin/env python3
"""Write the hash of a stage's input files and settings to a stamp, touching it only when the hash changes."""
import hashlib
import os
import sys


def main():
    stamp, *words = sys.argv[1:]
    files, settings = (words[:words.index("--")], words[words.index("--") + 1:]) if "--" in words else (words, [])
    lines = []
    for path in sorted(set(files)):
        if not os.path.isfile(path):
            sys.exit(f"stamp: missing input {path}")
        digest = hashlib.sha256()
        with open(path, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {path}")
    lines += [f"setting  {setting}" for setting in settings]
    text = "\n".join(lines) + "\n"
    if os.path.exists(stamp) and open(stamp).read() == text:
        return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp + ".tmp", "w") as out:
        out.write(text)
    os.replace(stamp + ".tmp", stamp)
    print(f"stamp: inputs of {stamp} changed")


if __name__ == "__main__":
    main()
