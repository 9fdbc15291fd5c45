"""Wiring of named nets spliced from one DEF into another."""

import argparse
import re
import sys
from pathlib import Path


def net_entries(text):
    """Entries of the NETS section by net name, with their spans in the text."""
    start = re.search(r"^NETS \d+ ;\s*$", text, re.M)
    end = re.search(r"^END NETS\s*$", text, re.M)
    if not start or not end:
        sys.exit("def_splice: no NETS section")
    entries = {}
    for match in re.finditer(r"^\s*- (\S+) .*?;\s*$", text[start.end():end.start()], re.M | re.S):
        entries[match.group(1)] = (start.end() + match.start(), start.end() + match.end(), match.group(0))
    return entries


def connections(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--into", required=True, help="DEF that takes the wiring")
    parser.add_argument("--from", dest="source", required=True, help="DEF that holds the routed nets")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()]
    target = Path(args.into).read_text()
    into = net_entries(target)
    source = net_entries(Path(args.source).read_text())

    # Replace each net's entry, which must join the same pins in both
    spans = []
    for name in names:
        key = name.replace("[", "\\[").replace("]", "\\]") if name not in into else name
        if key not in into or key not in source:
            sys.exit(f"def_splice: net {name} is missing from {'--into' if key not in into else '--from'}")
        start, end, old = into[key]
        new = source[key][2]
        if connections(old) != connections(new):
            sys.exit(f"def_splice: net {name} joins other pins in the routed DEF")
        if "+ ROUTED" in old:
            sys.exit(f"def_splice: net {name} still has wiring in {args.into}")
        if "+ ROUTED" not in new and len(connections(new)) > 1:
            sys.exit(f"def_splice: net {name} has no wiring in {args.source}")
        spans.append((start, end, new))
    for start, end, new in sorted(spans, reverse=True):
        target = target[:start] + new + target[end:]
    Path(args.out).write_text(target)
    print(f"def_splice: wiring of {len(spans)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
