#!/usr/bin/env python3
# Top floorplan check
#
# Run inside OpenROAD: openroad -no_init -exit -python scripts/check_top_floorplan.py DB

import os
import sys

import odb

PARTITION = "subcarrier_partition"
MONITOR = "thermal_monitor"
CHANNEL_LIMIT_UM = 12.0
HALO_UM = 6.0
CLOCK_ZONE_UM = 20.0
TOP_ROUTING_LAYER = "M7"

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def gap(a, b):
    """Distance between two boxes in um, 0 when they touch or overlap"""
    dx = max(a[0] - b[2], b[0] - a[2], 0.0)
    dy = max(a[1] - b[3], b[1] - a[3], 0.0)
    return (dx * dx + dy * dy) ** 0.5


def main():
    if len(sys.argv) < 2:
        print("usage: check_top_floorplan.py DB")
        sys.exit(2)
    db = odb.dbDatabase.create()
    if not os.path.isfile(sys.argv[1]) or odb.read_db(db, sys.argv[1]) is None:
        print(f"Top floorplan check FAILED: cannot read {sys.argv[1]}")
        sys.exit(1)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    print(f"Checking {sys.argv[1]}")

    def box(inst):
        b = inst.getBBox()
        return (b.xMin() / dbu, b.yMin() / dbu, b.xMax() / dbu, b.yMax() / dbu)

    # partitions in mirrored pairs, west R0, east MY
    parts = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == PARTITION:
            parts[inst.getName()] = inst
    names = [f"partition_{k}" for k in range(8)]
    report("partitions", sorted(parts) == names, f"{len(parts)} instances of {PARTITION}")
    if sorted(parts) != names:
        print("Top floorplan check FAILED: partitions")
        sys.exit(1)
    wrong = [n for k, n in enumerate(names) if parts[n].getOrient() != ("R0" if k % 2 == 0 else "MY")]
    report("partition orientation", not wrong, f"even R0 on the west, odd MY on the east; wrong: {wrong or 'none'}")
    west = sorted((box(parts[n]) for n in names[0::2]), key=lambda b: b[1])
    east = sorted((box(parts[n]) for n in names[1::2]), key=lambda b: b[1])
    channels = [round(upper[1] - lower[3], 3) for column in (west, east) for lower, upper in zip(column, column[1:])]
    report("channels", all(0 < c <= CHANNEL_LIMIT_UM for c in channels),
           f"between pairs {channels} um (limit {CHANNEL_LIMIT_UM})")
    order = [box(parts[n])[1] for n in names[0::2]]
    report("pair order", order == sorted(order, reverse=True), "pair 0 at the north")

    # monitor in the spine with its halo and clock-buffer zone
    monitors = [i for i in block.getInsts() if i.getMaster().getName() == MONITOR]
    report("monitor", len(monitors) == 1 and monitors[0].getName() == "u_thermal_monitor",
           f"{len(monitors)} instance(s) of {MONITOR}")
    if len(monitors) != 1:
        print("Top floorplan check FAILED: monitor")
        sys.exit(1)
    monitor = box(monitors[0])
    spine = (max(b[2] for b in west), min(b[0] for b in east))
    inside = spine[0] <= monitor[0] and monitor[2] <= spine[1]
    report("monitor in the spine", inside, f"monitor x {monitor[0]:.3f} to {monitor[2]:.3f}, spine {spine[0]:.3f} to {spine[1]:.3f}")
    near_halo = []
    near_zone = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith("TAPCELL"):
            continue
        distance = gap(box(inst), monitor)
        if distance < HALO_UM:
            near_halo.append(inst.getName())
        if distance < CLOCK_ZONE_UM and master.getName().startswith(("BUF", "INV", "CKINV")) and \
                any(t.getNet() is not None and t.getNet().getSigType() == "CLOCK" for t in inst.getITerms()):
            near_zone.append(inst.getName())
    report("monitor halo", not near_halo, f"{len(near_halo)} cells within {HALO_UM} um of the monitor")
    report("clock-buffer zone", not near_zone, f"{len(near_zone)} clock buffers within {CLOCK_ZONE_UM} um of the monitor")

    # routing layers
    top = block.getMaxRoutingLayer()
    layer = db.getTech().findRoutingLayer(top) if top > 0 else None
    report("routing layers", layer is not None and layer.getName() == TOP_ROUTING_LAYER,
           f"top signal layer {layer.getName() if layer else 'unset'} (limit {TOP_ROUTING_LAYER})")

    if failures:
        print(f"Top floorplan check FAILED: {', '.join(failures)}")
        sys.exit(1)
    print("Top floorplan check passed")


main()
