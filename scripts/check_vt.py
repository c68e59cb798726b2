import argparse
import sys

import odb

VT_SUFFIXES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def physical_only(master):
    return master.getType() in PHYSICAL_TYPES or master.getName().startswith(PHYSICAL_PREFIXES)


def vt_of(master):
    return VT_SUFFIXES.get(master.getName().rsplit("_", 1)[-1])


def start_utilization(block):
    core = block.getCoreArea()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not physical_only(master):
            used += master.getWidth() * master.getHeight()
    return used / (core.dx() * core.dy())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--start", required=True, help="last database before placement")
    parser.add_argument("--limit", type=float, default=0.35, help="largest SLVT share of the standard cells")
    parser.add_argument("--utilization", type=float, default=0.48)
    parser.add_argument("--tolerance", type=float, default=0.01)
    parser.add_argument("--report")
    args = parser.parse_args()

    # VT MIX
    block = load(args.odb)
    counts = {name: 0 for name in VT_SUFFIXES.values()}
    areas = dict(counts)
    other = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or physical_only(master):
            continue
        vt = vt_of(master)
        if vt is None:
            other.append(master.getName())
            continue
        counts[vt] += 1
        areas[vt] += master.getWidth() * master.getHeight()
    cells = sum(counts.values()) + len(other)
    share = counts["SLVT"] / cells if cells else 1.0
    area_share = areas["SLVT"] / sum(areas.values()) if cells else 1.0

    lines = ["vt     cells   share"]
    for vt, count in counts.items():
        lines.append(f"{vt:<5} {count:6d}  {count / max(cells, 1):6.1%}")
    if other:
        lines.append(f"other  {len(other):5d}  {sorted(set(other))[:4]}")

    # START UTILIZATION
    utilization = start_utilization(load(args.start))

    failures = []
    if share > args.limit or not cells:
        failures.append(f"SLVT share {share:.1%} over the {args.limit:.0%} limit")
    if abs(utilization - args.utilization) > args.tolerance:
        failures.append(f"start utilization {utilization:.1%} off {args.utilization:.0%} by more than "
                        f"{args.tolerance * 100:.0f} point")
    summary = (f"SLVT {counts['SLVT']} of {cells} cells ({share:.1%}, {area_share:.1%} of the area, limit "
               f"{args.limit:.0%}), start utilization {utilization:.2%} (target {args.utilization:.0%} "
               f"+/- {args.tolerance * 100:.0f} point)")
    lines.append(f"CHECK VT {'FAIL' if failures else 'PASS'}: {'; '.join(failures) if failures else summary}")

    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    sys.exit(1 if failures else 0)


main()
