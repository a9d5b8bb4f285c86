# ----------------------------------------------------------------------------
# summary.py : figures of the ENERGY_BUDGET ECO in one table
# ----------------------------------------------------------------------------
import argparse
import os


def timing(path):
    rows = {}
    with open(path) as report:
        next(report)
        for line in report:
            fields = line.split()
            corner, check, scope, slack, failing = fields[:5]
            rows[(corner, check, scope)] = (slack, failing, fields[5] if len(fields) > 5 else "")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = ["ENERGY_BUDGET reset value ECO on the release database"]
    with open(os.path.join(args.reports, "eco_cones.txt")) as cones:
        text = cones.read()
    lines += text[text.index("\n\n") + 1:].rstrip().split("\n") + [""]
    with open(os.path.join(args.reports, "eco_changes.txt")) as changes:
        lines += [line.rstrip() for line in changes]

    lines += ["", "Worst slack in ps, failing endpoints in brackets; cones: paths into the changed registers", "",
              f"{'mode':<6} {'corner':<8} {'check':<6} {'scope':<6} {'before':>16} {'after':>16}"]
    for mode in args.modes:
        before = timing(os.path.join(args.reports, f"timing_before_{mode}.txt"))
        after = timing(os.path.join(args.reports, f"timing_after_{mode}.txt"))
        for key in before:
            cells = []
            for rows in (before, after):
                slack, failing, _ = rows[key]
                cells.append(slack + ("" if failing == "-" else f" ({failing})"))
            lines.append(f"{mode:<6} {key[0]:<8} {key[1]:<6} {key[2]:<6} {cells[0]:>16} {cells[1]:>16}")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
