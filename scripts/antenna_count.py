#!/usr/bin/env python3
# ============================================================================
# antenna_count.py : violation counts of a kit deck's report database
# ============================================================================

import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: antenna_count.py REPORT.lyrdb LABEL [DECK]")
    path, label = sys.argv[1], sys.argv[2]
    deck = sys.argv[3] if len(sys.argv) == 4 else "antenna"
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"{deck} {label}: FAIL, report unreadable: {error}")

    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None or len(categories) == 0:
        sys.exit(f"{deck} {label}: FAIL, report has no rule categories")

    # Every rule of the deck must have run, so a deck cut short is no pass
    rules = [category.findtext("name") for category in categories]
    counts = Counter(item.findtext("category").strip("'") for item in items)
    for rule in rules:
        print(f"{label:12s} {rule:18s} {counts.get(rule, 0):6d}")

    total = sum(counts.values())
    verdict = "PASS" if total == 0 else "FAIL"
    print(f"{deck} {label}: {verdict}, {total} violations over {len(rules)} rules")
    sys.exit(0 if total == 0 else 1)


if __name__ == "__main__":
    main()
