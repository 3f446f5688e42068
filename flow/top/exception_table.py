#!/usr/bin/env python3
# Timing exception table

import argparse
import pathlib
import re
import sys

EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_case_analysis",
              "set_disable_timing", "set_clock_groups")
COMPOUND = ("foreach", "if", "for", "while", "dict", "proc", "}")
MODES = {"func": "functional mode", "shift": "scan shift mode"}


def fail(message):
    print(f"exception_table: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def depth(text):
    level = 0
    for char in text:
        if char in "[{":
            level += 1
        elif char in "]}":
            level -= 1
    return level


def commands(path):
    lines = path.read_text().splitlines()
    result = []
    index = 0
    while index < len(lines):
        text = lines[index].strip()
        start = index + 1
        index += 1
        if not text or text.startswith("#"):
            result.append((start, text, "comment" if text else "blank"))
            continue
        if text.split()[0] in COMPOUND:
            result.append((start, text, "compound"))
            continue

        # Join continuation lines and open brackets
        while (text.endswith("\\") or depth(text) > 0) and index < len(lines):
            text = text.rstrip("\\").rstrip() + " " + lines[index].strip()
            index += 1
        if depth(text) != 0:
            fail(f"{path}:{start}: unbalanced brackets")
        result.append((start, text, "command"))
    return result


def is_label(text):
    return 1 <= len(text.split()) <= 5 and not text.endswith(".")


# Take the comment block above an exception, past the set lines and exceptions of its group
def reason_of(entries, position):
    cursor = position - 1
    while cursor >= 0 and entries[cursor][2] == "command" and (
            entries[cursor][1].split()[0] in EXCEPTIONS or entries[cursor][1].startswith("set ")):
        cursor -= 1
    block = []
    while cursor >= 0 and entries[cursor][2] == "comment":
        block.insert(0, entries[cursor][1].lstrip("#").strip())
        cursor -= 1
    if not block and position + 1 < len(entries) and entries[position + 1][2] == "comment":
        block = [entries[position + 1][1].lstrip("#").strip()]
    if len(block) > 1 and is_label(block[0]):
        block = block[1:]
    return " ".join(block), cursor + 1


def expand(text, variables, rounds=4):
    for _ in range(rounds):
        replaced = re.sub(r"\$(\w+)", lambda match: variables.get(match.group(1), match.group(0)), text)
        if replaced == text:
            break
        text = replaced
    return text


def read(path):
    entries = commands(path)
    variables = {}
    found = []
    heading = ""
    heading_text = ""
    heading_end = 0
    nesting = 0
    for position, (line, text, kind) in enumerate(entries):

        # Follow the block headings and the nesting of loops and conditions
        if kind == "comment" and position > 0 and entries[position - 1][2] == "blank":
            label = text.lstrip("#").strip()
            if is_label(label):
                heading = label
                heading_end = position + 1
                while heading_end < len(entries) and entries[heading_end][2] == "comment":
                    heading_end += 1
                heading_text = " ".join(entry[1].lstrip("#").strip() for entry in entries[position + 1:heading_end])
        if kind == "compound":
            nesting += text.count("{") - text.count("}")
            continue
        if kind != "command":
            continue

        words = text.split()
        if words[0] == "set" and len(words) >= 3 and nesting == 0:
            variables[words[1]] = text.split(None, 2)[2]
            continue
        if words[0] not in EXCEPTIONS:
            continue
        if nesting:
            fail(f"{path}:{line}: {words[0]} inside a loop or condition is not read")
        reason, block_start = reason_of(entries, position)

        # Lead with the heading's own sentences where they explain this group alone
        between = entries[heading_end:block_start]
        if heading_text and block_start > heading_end and not any(
                entry[2] == "command" and entry[1].split()[0] in EXCEPTIONS for entry in between):
            reason = f"{heading_text} {reason}"
        if len(reason.split()) < 3 or is_label(reason):
            fail(f"{path}:{line}: {words[0]} has no written reason")
        found.append({"line": line, "kind": words[0], "text": expand(text, variables), "label": heading,
                      "reason": reason})
    if nesting:
        fail(f"{path}: a loop or condition is not closed")
    return found


def title(path):
    match = re.match(r"^(\w+)\.(\w+)\.sdc$", path.name)
    if not match or match.group(2) not in MODES:
        fail(f"{path.name} is not named LEVEL.MODE.sdc with a known mode")
    return f"``{match.group(1)}``, {MODES[match.group(2)]}"


def escape(text):
    return text.replace("\\", "\\\\").replace("*", "\\*").replace("`", "\\`").replace("|", "\\|")


def main():
    parser = argparse.ArgumentParser(description="Write the table of timing exceptions and their reasons")
    parser.add_argument("--out", required=True, help="page to write")
    parser.add_argument("sdc", nargs="+", help="constraint files, LEVEL.MODE.sdc")
    args = parser.parse_args()

    lines = [".. Generated by flow/top/exception_table.py from " + ", ".join(args.sdc) + ".",
             ".. Do not edit: run make integration-doc.", ""]
    totals = {}
    tables = []
    for name in args.sdc:
        path = pathlib.Path(name)
        if not path.is_file():
            fail(f"no constraint file {path}")
        found = read(path)
        level = path.name.split(".")[0]
        totals[level] = totals.get(level, 0) + len(found)
        print(f"exception_table: {path}: {len(found)} exceptions")

        # Write one table for each file
        rows = []
        for entry in found:
            rows.append([str(entry["line"]), f"``{entry['text']}``", escape(entry["label"]),
                         escape(entry["reason"])])
        tables.append(f".. list-table:: {title(path)} ({path}, {len(found)} exceptions)")
        tables.append("   :header-rows: 1")
        tables.append("   :widths: 6 44 14 36")
        tables.append("")
        for row in [["Line", "Exception", "Group", "Written reason"]] + rows:
            tables.append(f"   * - {row[0]}")
            tables.extend(f"     - {cell}" if cell else "     -" for cell in row[1:])
        tables.append("")

    summary = " and ".join(f"{count} in ``{level}``" for level, count in totals.items())
    lines.append(f"The constraint files hold {sum(totals.values())} exceptions, {summary}. Case analysis, "
                 "clock groups, false paths and delay bounds count as exceptions. Each carries the reason "
                 "written above it, and the group is the label that heads its block.")
    lines.append("")
    lines += tables
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines).rstrip() + "\n")
    print(f"exception_table: wrote {out}")


if __name__ == "__main__":
    main()
