#!/usr/bin/env python3
# ==============================================================================
# check_sram_hold_derate.py
# Every hold check of the SRAM views is negative, so the constraints' early
# cell_check derate below 1 makes each one stricter
# ==============================================================================
#
# The constraints scale the SRAMs' timing checks by 0.90 on early paths
# (set_timing_derate -early 0.90 -cell_check). A hold check h becomes 0.90 h,
# which is stricter only where h < 0. This check reads every hold_rising and
# hold_falling group of each Liberty file named and fails on any value that is
# not negative, on a file with no hold group, and on a file it cannot read.
#
# Usage: check_sram_hold_derate.py FILE.lib [FILE.lib ...]

import re
import sys

NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


def groups(text, start=0, end=None):
    """Yield (head, body) of each brace group directly inside text[start:end]."""
    end = len(text) if end is None else end
    index = start
    while True:
        brace = text.find("{", index, end)
        if brace < 0:
            return
        line_start = text.rfind(";", start, brace)
        line_start = max(line_start, text.rfind("}", start, brace), start - 1) + 1
        head = text[line_start:brace].strip()
        depth = 0
        for position in range(brace, end):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    break
        else:
            raise ValueError(f"unbalanced braces after '{head}'")
        yield head, brace + 1, position
        index = position + 1


def hold_values(text):
    """(pin, kind, values) for every hold timing group, found at any depth."""
    found = []

    def walk(start, end, pin):
        for head, body_start, body_end in groups(text, start, end):
            name = head.split("(")[0].strip()
            if name == "pin":
                pin_match = re.search(r"\(\s*\"?([^\")]*)\"?\s*\)", head)
                walk(body_start, body_end, pin_match.group(1) if pin_match else "?")
            elif name == "timing":
                body = text[body_start:body_end]
                kind = re.search(r"timing_type\s*:\s*\"?(\w+)\"?", body)
                if kind and kind.group(1).startswith("hold"):
                    values = []
                    for table_head, table_start, table_end in groups(text, body_start, body_end):
                        if table_head.split("(")[0].strip() in ("rise_constraint", "fall_constraint"):
                            table = text[table_start:table_end]
                            match = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
                            if match is None:
                                raise ValueError(f"pin {pin}: {table_head} has no values")
                            values += [float(number) for number in NUMBER.findall(match.group(1))]
                    if not values:
                        raise ValueError(f"pin {pin}: hold group with no constraint values")
                    found.append((pin, kind.group(1), values))
            else:
                walk(body_start, body_end, pin)

    walk(0, len(text), None)
    return found


def main(paths):
    if not paths:
        print("SRAM HOLD DERATE FAIL: no Liberty file named")
        return 1
    failed = False
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
            checks = hold_values(text)
        except (OSError, ValueError) as error:
            print(f"FAULT: {path}: {error}")
            failed = True
            continue
        if not checks:
            print(f"FAULT: {path}: no hold check found")
            failed = True
            continue
        values = [value for _, _, table in checks for value in table]
        bad = [(pin, kind, value) for pin, kind, table in checks for value in table if value >= 0]
        for pin, kind, value in bad[:10]:
            print(f"FAULT: {path}: pin {pin} {kind} {value:+.4f} ns is not negative, so an early "
                  f"derate below 1 does not make it stricter")
        failed |= bool(bad)
        print(f"{path}: {len(checks)} hold groups, {len(values)} values from {min(values):+.4f} "
              f"to {max(values):+.4f} ns, {len(bad)} not negative")
    print(f"SRAM HOLD DERATE {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
