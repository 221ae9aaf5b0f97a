"""Count the markers of sign-off's drc windows by rule.

Usage: python3 scripts/drc_rule_counts.py DRC_FOLDER [DRC_FOLDER ...]

Each folder is a sign-off run's drc/ folder with one windowN.lyrdb report per
window of the deck. For each folder the script prints the windows it read and
the markers per rule; with two folders or more it compares only the windows
that every folder has. A report that cannot be parsed, or a folder without
reports, fails the script.
"""
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree


def read_window(path):
    counts = {}
    root = ElementTree.parse(path).getroot()
    items = root.find("items")
    if items is None:
        raise ValueError(f"{path}: no items section")
    for item in items.findall("item"):
        category = item.findtext("category")
        if category is None:
            raise ValueError(f"{path}: an item without a category")
        rule = category.strip().strip("'").strip() or "(no name)"
        counts[rule] = counts.get(rule, 0) + 1
    return counts


def main(argv):
    if len(argv) < 2:
        print(__doc__.strip().splitlines()[2])
        return 2
    windows = []
    for folder in argv[1:]:
        found = {}
        for path in glob.glob(os.path.join(folder, "window*.lyrdb")):
            match = re.search(r"window(\d+)\.lyrdb$", path)
            found[int(match.group(1))] = path
        if not found:
            raise ValueError(f"{folder}: no window reports")
        windows.append(found)
    common = sorted(set.intersection(*(set(found) for found in windows)))
    totals = []
    for found in windows:
        rules = {}
        for window in common:
            for rule, count in read_window(found[window]).items():
                rules[rule] = rules.get(rule, 0) + count
        totals.append(rules)
    print(f"windows compared: {len(common)} ({', '.join(str(len(found)) for found in windows)} in the folders)")
    rules = sorted(set().union(*totals), key=lambda rule: -max(total.get(rule, 0) for total in totals))
    print("rule".ljust(24) + "".join(f"{os.path.basename(os.path.dirname(os.path.abspath(folder))):>16}"
                                     for folder in argv[1:]))
    for rule in rules:
        print(rule.ljust(24) + "".join(f"{total.get(rule, 0):>16,}" for total in totals))
    print("total".ljust(24) + "".join(f"{sum(total.values()):>16,}" for total in totals))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except (ValueError, OSError, ElementTree.ParseError) as error:
        print(f"DRC RULE COUNTS FAIL: {error}")
        sys.exit(1)
