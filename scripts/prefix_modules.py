#!/usr/bin/env python3
import argparse
import json
import re
import sys

DECLARATION = re.compile(r"^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?([A-Za-z_]\w*)", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(
        description="Write one copy of the design's sources into a single file with every module "
                    "and package name prefixed, so that two copies can stand in one simulation.")
    parser.add_argument("--design", required=True, help="design.json of the copy")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    texts = [(path, open(path).read()) for path in design["files"]]

    names = set()
    for _, text in texts:
        names.update(DECLARATION.findall(text))
    if design["top"] not in names:
        sys.exit(f"prefix_modules: top {design['top']} is not declared in the files of {args.design}")

    # A name that already carries the prefix would be prefixed twice, and the copies would clash.
    clashes = [name for name in names if name.startswith(args.prefix)]
    if clashes:
        sys.exit(f"prefix_modules: names already carry the prefix {args.prefix}: {', '.join(sorted(clashes))}")

    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    with open(args.output, "w") as output:
        for path, text in texts:
            output.write(f"// {path}\n")
            output.write(pattern.sub(lambda match: args.prefix + match.group(1), text))
            if not text.endswith("\n"):
                output.write("\n")
    print(f"prefix_modules: {len(names)} names prefixed with {args.prefix} in {len(texts)} files")


if __name__ == "__main__":
    main()
