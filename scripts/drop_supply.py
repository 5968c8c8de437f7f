#!/usr/bin/env python3
# ============================================================================
# drop_supply.py
# Copy of a LEF or Liberty view without one supply
# ============================================================================

import argparse
import re
import sys


def drop_from_lef(text, supply):
    pattern = re.compile(r"^\s*PIN\s+%s\s*$.*?^\s*END\s+%s\s*$\n?" % (re.escape(supply), re.escape(supply)),
                         re.MULTILINE | re.DOTALL)
    return pattern.subn("", text)


def drop_from_liberty(text, supply):
    pattern = re.compile(r'pg_pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(supply))
    count = 0
    while True:
        match = pattern.search(text)
        if not match:
            break
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        else:
            sys.exit("unbalanced pg_pin group of %s" % supply)
        text = text[:match.start()] + text[index + 1:]
        count += 1
    return text, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--supply", required=True)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.input) as file:
        text = file.read()

    if args.input.endswith(".lef"):
        text, count = drop_from_lef(text, args.supply)
    elif args.input.endswith(".lib"):
        text, count = drop_from_liberty(text, args.supply)
    else:
        sys.exit("not a LEF or Liberty file: %s" % args.input)

    # A bad case that leaves the view unchanged would prove nothing
    if count == 0:
        sys.exit("%s has no supply %s" % (args.input, args.supply))

    with open(args.output, "w") as file:
        file.write(text)
    print("%s: %s left out (%d groups)" % (args.output, args.supply, count))


if __name__ == "__main__":
    main()
