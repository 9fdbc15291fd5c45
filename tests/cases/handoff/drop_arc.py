"""Liberty copy without one arc"""

import re
import sys


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start"""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("drop_arc: a group has no end")


def main():
    source, target, pin, related, kind = sys.argv[1:6]
    with open(source) as handle:
        text = handle.read()

    # Find the pin's group
    found = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
    if not found:
        sys.exit("drop_arc: %s has no pin %s" % (source, pin))
    start, end = found.start(), group_end(text, found.start())
    body = text[start:end]

    # Take out every timing group of the arc, since a model can give an arc's early and late times in two groups
    kept = []
    position = 0
    dropped = 0
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        if timing.start() < position:
            continue
        close = group_end(body, timing.start())
        group = body[timing.start():close]
        if (re.search(r'related_pin\s*:\s*"?%s"?\s*;' % re.escape(related), group)
                and re.search(r"timing_type\s*:\s*%s\s*;" % re.escape(kind), group)):
            kept.append(body[position:timing.start()])
            position = close
            dropped += 1
    kept.append(body[position:])
    if not dropped:
        sys.exit("drop_arc: pin %s of %s has no %s arc from %s" % (pin, source, kind, related))

    with open(target, "w") as handle:
        handle.write(text[:start] + "".join(kept) + text[end:])
    print("drop_arc: the %s arc from %s to %s (%d timing group%s) taken out of %s into %s"
          % (kind, related, pin, dropped, "" if dropped == 1 else "s", source, target))


if __name__ == "__main__":
    main()
