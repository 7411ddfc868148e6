"""Utilization, outline aspect and SLVT share of a placed, clocked or routed database.

Run inside OpenROAD: openroad -exit -no_init -python scripts/area_check.py DB
"""

import sys

import odb

UTILIZATION_PCT = 54.0
UTILIZATION_WINDOW_PCT = 2.0  # the routed core, once the tree and repair are in
ASPECT = 4.5
ASPECT_WINDOW = 0.045
SLVT_SHARE_MAX_PCT = 28.0

# Fill, decap and antenna cells are not logic. Taps count toward
# utilization, as macros do, but not toward the Vt share.
NOT_PLACED_LOGIC = ("CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP")


def square_um(width, height, block):
    return width * height / block.getDbUnitsPerMicron() ** 2


def is_fill(master):
    return master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith(
        ("FILLER", "DECAP")
    )


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    misses = []

    # OUTLINE
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    print(f"beacon_cru_outline_aspect {aspect:.3f}")
    if die.dx() <= die.dy() or abs(aspect - ASPECT) > ASPECT_WINDOW:
        misses.append(f"outline aspect {aspect:.3f}, target {ASPECT} east-west")

    # UTILIZATION
    core = block.getCoreArea()
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_fill(master):
            continue
        used += square_um(master.getWidth(), master.getHeight(), block)
    utilization = 100.0 * used / square_um(core.dx(), core.dy(), block)
    print(f"beacon_cru_utilization_pct {utilization:.1f}")
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_WINDOW_PCT:
        misses.append(f"utilization {utilization:.1f}%, target {UTILIZATION_PCT}% within {UTILIZATION_WINDOW_PCT}")

    # THRESHOLD VOLTAGE
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in NOT_PLACED_LOGIC or is_fill(master):
            continue
        if master.getName().startswith("TAPCELL"):
            continue
        cells += 1
        if master.getName().endswith("_SL"):
            slvt += 1
    share = 100.0 * slvt / cells if cells else 100.0
    print(f"beacon_cru_slvt_share_pct {share:.1f}")
    if share > SLVT_SHARE_MAX_PCT:
        misses.append(f"SLVT share {share:.1f}% of {cells} cells, limit {SLVT_SHARE_MAX_PCT}%")

    for miss in misses:
        print("MISS " + miss)
    if misses:
        sys.exit(1)


main()
