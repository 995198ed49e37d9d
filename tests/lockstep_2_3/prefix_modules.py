#!/usr/bin/env python3
"""Copy a release's RTL with a prefix on every module and package it defines,
so that two releases of the same design can stand in one simulation."""

import argparse
import json
import pathlib
import re
import sys

DEFINITION = re.compile(r"^\s*(?:module|package|interface)\s+([A-Za-z_]\w*)", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the release's design.json")
    parser.add_argument("--rtl", help="folder to take the files from instead of design.json's")
    parser.add_argument("--prefix", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = [pathlib.Path(name) for name in json.loads(pathlib.Path(args.design).read_text())["files"]]
    if args.rtl:
        sources = [pathlib.Path(args.rtl) / source.name for source in sources]
    missing = [str(source) for source in sources if not source.is_file()]
    if missing:
        sys.exit("prefix_modules: missing " + ", ".join(missing))

    texts = {source: source.read_text() for source in sources}
    names = sorted({name for text in texts.values() for name in DEFINITION.findall(text)}, key=len,
                   reverse=True)
    if not names:
        sys.exit("prefix_modules: no module in " + args.design)
    pattern = re.compile(r"\b(" + "|".join(names) + r")\b")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    written = []
    for source, text in texts.items():
        target = out / (args.prefix + source.name)
        target.write_text(pattern.sub(lambda match: args.prefix + match.group(1), text) if args.prefix else text)
        written.append(str(target))
    (out / "files.f").write_text("\n".join(written) + "\n")
    print(f"prefix_modules: {len(written)} files, {len(names)} names with prefix '{args.prefix}' in {out}")


if __name__ == "__main__":
    main()
