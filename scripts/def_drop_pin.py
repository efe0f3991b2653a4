#!/usr/bin/env python3
"""Write a copy of a DEF without one pin of its PINS section (a bad input for
the pins stage's copy of pin shapes).

    def_drop_pin.py IN.def PIN OUT.def
"""
import re
import sys


def main():
    source, pin, target = sys.argv[1:4]
    text = open(source).read()
    match = re.search(r"\nPINS (\d+) ;(.*?)\nEND PINS", text, re.S)
    if not match:
        sys.exit(f"def_drop_pin: no PINS section in {source}")
    entry = re.compile(r"\n\s*- " + re.escape(pin) + r" [^;]*;")
    section, found = entry.subn("", match.group(2))
    if found != 1:
        sys.exit(f"def_drop_pin: {found} entries for {pin} in {source}")
    count = int(match.group(1)) - 1
    text = text[:match.start()] + f"\nPINS {count} ;" + section + "\nEND PINS" + text[match.end():]
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
