#!/usr/bin/env python3
# ============================================================================
# edit_netlist.py : faulty netlist copies for the bench self-tests
# ============================================================================
import fnmatch
import re
import sys

USAGE = """usage:
  edit_netlist.py swap-scan IN OUT FIRST SECOND   swap the scan inputs of two scan flops
  edit_netlist.py cut-scan  IN OUT INDEX          tie the scan input of one scan flop low
  edit_netlist.py tie-reset IN OUT PATTERN        tie RESET_B high on the matching flops
Scan flops are counted from 0 in file order. PATTERN is a shell pattern on
the instance name without its escape character."""

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)


def pin_pattern(pin):
    return re.compile(r"\.%s\(([^()]*)\)" % pin)


def instances(text):
    for match in INSTANCE.finditer(text):
        yield match, match.group(2).lstrip("\\")


def replace_pin(text, match, pin, value):
    start, end = match.span(3)
    body = pin_pattern(pin).sub(lambda old: ".%s(%s)" % (pin, value), match.group(3), count=1)
    return text[:start] + body + text[end:]


def scan_flops(text):
    return [(match, name) for match, name in instances(text) if pin_pattern("SCD").search(match.group(3))]


def swap_scan(text, first, second):
    flops = scan_flops(text)
    (match_a, name_a), (match_b, name_b) = flops[first], flops[second]
    net_a = pin_pattern("SCD").search(match_a.group(3)).group(1)
    net_b = pin_pattern("SCD").search(match_b.group(3)).group(1)

    # The later instance is edited first, so the earlier span stays valid
    text = replace_pin(text, match_b, "SCD", net_a)
    text = replace_pin(text, match_a, "SCD", net_b)
    print("scan inputs of %s and %s swapped" % (name_a, name_b))
    return text


def cut_scan(text, index):
    match, name = scan_flops(text)[index]
    print("scan input of %s tied low" % name)
    return replace_pin(text, match, "SCD", "1'b0")


def tie_reset(text, pattern):
    matches = [(match, name) for match, name in instances(text)
               if fnmatch.fnmatchcase(name, pattern) and pin_pattern("RESET_B").search(match.group(3))]
    if not matches:
        sys.exit("no flop with a reset matches %s" % pattern)
    for match, name in reversed(matches):
        text = replace_pin(text, match, "RESET_B", "1'b1")
        print("reset of %s tied inactive" % name)
    return text


def main(argv):
    if len(argv) < 4:
        sys.exit(USAGE)
    action, source, target = argv[1:4]
    with open(source) as handle:
        text = handle.read()

    if action == "swap-scan" and len(argv) == 6:
        first, second = sorted((int(argv[4]), int(argv[5])))
        text = swap_scan(text, first, second)
    elif action == "cut-scan" and len(argv) == 5:
        text = cut_scan(text, int(argv[4]))
    elif action == "tie-reset" and len(argv) == 5:
        text = tie_reset(text, argv[4])
    else:
        sys.exit(USAGE)

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main(sys.argv)
