#!/usr/bin/env python3
"""Write a run-time copy of an SRAM Liberty view without its internal-power groups.

The requirements fix the power of each SRAM for the drop analysis (1.5 mW for a
shared-memory bank, 1.0 mW for every other SRAM), and the sign-off configuration
gives it as the macro's power. The kit's SRAM views carry a placeholder energy on
every pin, which the power check would add on top. The copy keeps every timing,
capacitance and limit group as the kit wrote it and leaves out only the
internal_power groups and sets the cell's leakage to 0, so that each SRAM counts the
specification's figure once.

Usage: sram_liberty.py KIT_LIB OUT_LIB
The script stops on a view without internal-power groups, on unbalanced braces and
on a copy whose timing groups differ in number from the kit's.
"""
import re
import sys


def strip_groups(text, name):
    """Return the text without every `name(...) { ... }` group, and their count."""
    pattern = re.compile(r"[ \t]*\b" + re.escape(name) + r"\s*\([^)]*\)\s*\{")
    out = []
    position = 0
    count = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            out.append(text[position:])
            break
        out.append(text[position:match.start()])
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise SystemExit(f"sram_liberty: unbalanced braces after {name} at offset {match.start()}")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        # drop the rest of the closing line
        while index < len(text) and text[index] in " \t":
            index += 1
        if index < len(text) and text[index] == "\n":
            index += 1
        position = index
        count += 1
    return "".join(out), count


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: sram_liberty.py KIT_LIB OUT_LIB")
    source, target = sys.argv[1], sys.argv[2]
    with open(source, encoding="utf-8") as handle:
        text = handle.read()
    if text.count("{") != text.count("}"):
        raise SystemExit(f"sram_liberty: unbalanced braces in {source}")
    stripped, count = strip_groups(text, "internal_power")
    if count == 0:
        raise SystemExit(f"sram_liberty: no internal_power group in {source}")
    stripped, leakage = re.subn(r"\bcell_leakage_power\s*:\s*[0-9.eE+-]+\s*;", "cell_leakage_power : 0;", stripped)
    if leakage != 1:
        raise SystemExit(f"sram_liberty: expected one cell_leakage_power in {source}, found {leakage}")
    timing_before = len(re.findall(r"\btiming\s*\(", text))
    timing_after = len(re.findall(r"\btiming\s*\(", stripped))
    if timing_before != timing_after or "internal_power" in stripped:
        raise SystemExit(f"sram_liberty: the copy of {source} lost timing groups or kept power")
    header = ("/* Run-time copy of the kit's view without its internal-power groups, written by\n"
              "   scripts/power/sram_liberty.py, with leakage 0; the sign-off counts the SRAM power of the\n"
              "   specification instead. */\n")
    with open(target, "w", encoding="utf-8") as handle:
        handle.write(header + stripped)
    print(f"sram_liberty: {target}: {count} internal_power groups left out, leakage 0, {timing_after} timing groups kept")


if __name__ == "__main__":
    main()
