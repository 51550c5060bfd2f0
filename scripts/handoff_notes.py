#!/usr/bin/env python3

import argparse
import csv
import re
import subprocess
import sys
import textwrap
from pathlib import Path

LEVELS = ("lrb_channel", "lrb_top")
CORNERS = (("slow", "SS"), ("fast", "FF"), ("typical", "TT"))
LATENCY_COLUMNS = ["port", "direction", "clock", "corner", "register_pin", "latency_ps", "registers", "earliest_ps", "note"]

# FILES OF THE SET
# Every file in the set must match one row, so that the notes describe all of them.
LEVEL = r"(lrb_channel|lrb_top)/\1"
FILES = [
    (LEVEL + r"\.odb", "routed OpenROAD database"),
    (LEVEL + r"\.gds", "GDS of the routed layout. The RAM cells are empty, because the kit's RAMs have no "
                       "layout. The top's stream contains the partition's."),
    (LEVEL + r"\.v", "routed netlist, fillers left out"),
    (LEVEL + r"\.spef", "parasitics of the routed layout. The kit has one set of extraction rules, so one "
                        "file serves every corner."),
    (LEVEL + r"\.lef", "LEF abstract"),
    (LEVEL + r"_(slow|fast|typical)\.lib", "timing view at the kit's SS, FF and TT corners, each written in a "
                                          "session with that corner alone"),
    (LEVEL + r"_(func|shift)\.sdc", "constraints of the functional and the scan-shift mode. They source "
                                    "/opt/signoff/sdc.tcl, so the receiving flow needs that file or an "
                                    "equivalent procedure."),
    (LEVEL + r"_pins_(top|bottom|left|right)\.csv", "pin order of one die edge (see Pin tables)"),
    (LEVEL + r"_clock_latency\.csv", "clock latency of the registers behind every port at SS, FF and TT "
                                     "(see Clock latency tables)"),
    (LEVEL + r"_cell_audit\.rpt", "audit of this netlist against the cell list: standard cells by Vt, "
                                  "the SLVT share against the 35% cap, and off-list instances"),
    (r"celllist/dont_use\.py", "the script that derives the cell list from the installed Liberty files"),
    (r"celllist/dont_use\.txt", "the cell list, as don't-use cells"),
    (r"celllist/cells\.txt", "every cell of the loaded libraries, which the audit checks names against"),
    (r"README\.rst", "these notes"),
    (r"MANIFEST", "every other file of the set with its size in bytes and its SHA-256"),
]


def fail(message):
    sys.exit(f"HANDOFF NOTES FAIL: {message}")


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def commit_of(repository):
    try:
        head = subprocess.run(["git", "-C", str(repository), "rev-parse", "--short=7", "HEAD"],
                              capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "-C", str(repository), "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot read the commit of {repository}: {error}")
    return f"commit {head}" + (" with local changes" if changes else "")


def file_rows(folder):
    names = sorted(str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file())
    names = sorted(set(names) | {"README.rst", "MANIFEST"})
    grouped = {description: [] for _, description in FILES}
    for name in names:
        for pattern, description in FILES:
            if re.fullmatch(pattern, name):
                grouped[description].append(name)
                break
        else:
            fail(f"{name} is in the set but not described")
    return [[", ".join(f"``{name}``" for name in matched), description]
            for description, matched in grouped.items() if matched]


def audit_rows(folder):
    rows = []
    for level in LEVELS:
        path = folder / level / f"{level}_cell_audit.rpt"
        if not path.is_file():
            fail(f"{path} is missing")
        text = path.read_text()
        cells = re.search(r"^  standard cells\s+(\d+)$", text, flags=re.M)
        share = re.search(r"^  SLVT share\s+([\d.]+)% \(cap ([\d.]+)%\)$", text, flags=re.M)
        off_list = re.search(r"^  off-list\s+(\d+)$", text, flags=re.M)
        verdict = text.rstrip().splitlines()[-1] if text.strip() else ""
        if not (cells and share and off_list) or verdict != "CELL AUDIT PASS":
            fail(f"{path} does not read as a passing audit")
        rows.append([f"``{level}``", f"{int(cells[1]):,}", f"{share[1]}% (cap {share[2]}%)", off_list[1]])
    return rows


def latency_rows(folder):
    rows = []
    for level in LEVELS:
        path = folder / level / f"{level}_clock_latency.csv"
        if not path.is_file():
            fail(f"{path} is missing")
        ranges = {}
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            if next(reader, None) != LATENCY_COLUMNS:
                fail(f"{path} does not start with the expected columns")
            for number, row in enumerate(reader, 2):
                if len(row) != len(LATENCY_COLUMNS) or not row[2]:
                    fail(f"{path}:{number}: cannot read '{','.join(row)}'")
                try:
                    latest, earliest = float(row[5]), float(row[7])
                except ValueError:
                    fail(f"{path}:{number}: cannot read '{','.join(row)}'")
                entry = ranges.setdefault((row[3], row[2]), [set(), earliest, latest])
                entry[0].add(row[0])
                entry[1] = min(entry[1], earliest)
                entry[2] = max(entry[2], latest)
        for corner, code in CORNERS:
            clocks = sorted(clock for found, clock in ranges if found == corner)
            if not clocks:
                fail(f"{path} has no row at the {corner} corner")
            for clock in clocks:
                ports, earliest, latest = ranges[(corner, clock)]
                rows.append([f"``{level}``", f"{code} (``{corner}``)", f"``{clock}``", f"{len(ports):,}",
                             f"{earliest:.1f} to {latest:.1f}"])
        extra = sorted({corner for corner, _ in ranges} - {corner for corner, _ in CORNERS})
        if extra:
            fail(f"{path} has rows at unknown corners {extra}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Write the notes of the hand-off set.")
    parser.add_argument("--set", type=Path, required=True, help="folder of the hand-off set")
    parser.add_argument("--status", type=Path, required=True, help="sign-off status section, reStructuredText")
    parser.add_argument("--repository", type=Path, required=True, help="checkout that built the set")
    parser.add_argument("--source", action="append", required=True, help="folder of a level's final views")
    args = parser.parse_args()

    if not args.status.is_file() or not args.status.read_text().strip():
        fail(f"{args.status} is missing or empty")
    status = args.status.read_text().rstrip().splitlines()
    folders = " and ".join(f"``{folder}``" for folder in args.source)
    origin = (f"Generated by make handoff (scripts/handoff_notes.py) from the final databases and views in "
              f"{folders}, by the repository's scripts at {commit_of(args.repository)}.")

    lines = [
        "Hand-off set of lrb_top",
        "=======================",
        "",
        textwrap.fill(origin, width=78, break_long_words=False, break_on_hyphens=False),
        "",
        "The set holds the link-ECC write-replay and read-retry buffer of an HBM4",
        "interface, built for ASAP7 at 1.06 GHz (943 ps) as the top level ``lrb_top``",
        "with four copies of the hardened partition ``lrb_channel``. Both levels are",
        "taken from their final databases as the flow last wrote them, and the",
        "tables and audits below were made from the copies in this set. The section",
        "Sign-off status is kept in the repository as ``doc/handoff_notes.rst`` and",
        "copied here as it stands.",
        "",
        "Files",
        "-----",
        "",
    ]
    lines += table(["file", "content"], file_rows(args.set))

    lines += [
        "Pin tables",
        "~~~~~~~~~~",
        "",
        "Each level has one table per die edge with the columns ``name``, ``edge``,",
        "``layer``, ``x_um``, ``y_um`` and ``direction``, then ``pseudo_channel`` in",
        "the partition and ``partition`` and ``pseudo_channel`` at the top. A",
        "position is the centre of the pin shape in um from the lower-left corner of",
        "the die. Rows run from left to right on the top and bottom edges and from",
        "bottom to top on the left and right edges.",
        "",
        "A port named ``*_pcN_*`` belongs to pseudo-channel N, 0 or 1 in the",
        "partition and 0 to 7 at the top, where the partition instance ``u_channelC``",
        "serves pseudo-channels 2C and 2C+1. Clock, reset, scan and configuration",
        "ports, and at the top the ring ports and the retry lane ``phy_rty_*``, are",
        "marked ``shared``.",
        "",
        "Clock latency tables",
        "~~~~~~~~~~~~~~~~~~~~",
        "",
        "For every port except the clock ports, a row gives the rising clock arrival,",
        "from the clock port, at the register behind the port that is clocked last",
        "(``register_pin``, ``latency_ps``), the number of registers behind it and",
        "the earliest arrival among them (``registers``, ``earliest_ps``), in",
        "functional mode with propagated clocks, one sta session a corner. The",
        "``corner`` column reads ``slow``, ``fast`` or ``typical``. An arrival is the",
        "mean of the early and late arrival, so the 5% derates cancel. The top is",
        "read flat, with the partition's netlist at each of its four copies and one",
        "SPEF in which every net crossing a partition pin is joined at the pin.",
        "",
        "Figures of this set",
        "-------------------",
        "",
        "Cell audit of the routed netlists. RAMs and the partition instances are",
        "counted apart, and taps, fillers and decaps are left out.",
        "",
    ]
    lines += table(["level", "standard cells", "SLVT share", "off-list instances"], audit_rows(args.set))
    lines += ["Clock latency from the clock port to the registers behind the ports, in ps.", ""]
    lines += table(["level", "corner", "clock", "ports", "latency"], latency_rows(args.set))

    lines += [
        "Estimates",
        "---------",
        "",
        "The RAMs are the kit's abstract views, so the figures that rest on them are",
        "estimates:",
        "",
        "* Every timing arc of the Liberty views whose path starts or ends at a RAM.",
        "  The kit gives the RAMs a typical view only, which is loaded at every",
        "  corner, and the constraints derate the RAMs' arcs by 10%.",
        "* The clock latency tables, read with the same RAM views. The load of",
        "  every RAM clock pin is the typical view's at each corner.",
        "* The static IR-drop figures by which the power grid in these databases was",
        "  judged, since the analysis takes each RAM at the power that the",
        "  specification gives it (section Memories), not at a measured figure.",
        "",
        "The RAMs' own LEF, Liberty and behavioural models come with the kit and",
        "are not part of the set. The pin tables and the cell audit do not depend",
        "on them.",
        "",
    ]
    lines += status
    lines.append("")

    output = args.set / "README.rst"
    output.with_suffix(".new").write_text("\n".join(lines))
    output.with_suffix(".new").rename(output)
    print(f"HANDOFF NOTES written to {output}")


if __name__ == "__main__":
    main()
