"""Routed length of every clock net against the half perimeter of its pins.

Read from a routed database's wires (openroad -python). Lists the nets more
than 2.5 times their span and more than 60 um longer than it, the measure
by which T16's detoured column nets were found. A report, not a check of a
limit: it fails when it cannot read the database, finds no routed clock
net, or finds a clock net of two or more pins with no wire.
  CLOCK_NET_ODB     the routed database
  CLOCK_NET_REPORT  the report written
"""
import os
import sys

import odb


def centre(box):
    return ((box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0)


def pin_span(net, dbu):
    points = [centre(it.getBBox()) for it in net.getITerms()]
    for bt in net.getBTerms():
        points += [centre(p.getBBox()) for p in bt.getBPins()]
    if len(points) < 2:
        return 0.0
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (max(xs) - min(xs) + max(ys) - min(ys)) / dbu


def main():
    path = os.environ["CLOCK_NET_ODB"]
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        print(f"Error: cannot read {path}")
        return 1
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    rows, unrouted = [], []
    for net in block.getNets():
        if net.getSigType() != "CLOCK" or net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            if len(net.getITerms()) + len(net.getBTerms()) > 1:
                unrouted.append(net.getName())
            continue
        rows.append((net.getName(), wire.getLength() / dbu, pin_span(net, dbu)))
    rows.sort(key=lambda r: -r[1])
    listed = [r for r in rows if r[1] > 2.5 * r[2] and r[1] - r[2] > 60.0]
    with open(os.environ["CLOCK_NET_REPORT"], "w") as out:
        out.write(f"# Routed clock nets of {os.path.basename(path)}: {len(rows)}, "
                  f"unrouted with two or more pins: {len(unrouted)}\n")
        out.write("# Nets over 2.5 times their pins' half perimeter and more than 60 um longer "
                  "(flow/scripts/clock_net_report.py)\n")
        out.write("# net routed_um span_um\n")
        for name, length, span in listed:
            out.write(f"{name} {length:.1f} {span:.1f}\n")
        for name in unrouted:
            out.write(f"unrouted {name}\n")
        out.write(f"# total clock wire {sum(r[1] for r in rows):.1f} um; nets listed {len(listed)}\n")
    print(f"clock nets: {len(rows)} routed, {len(unrouted)} unrouted, {len(listed)} over 2.5 times their span")
    if not rows or unrouted:
        print(f"Error: {len(rows)} routed and {len(unrouted)} unrouted clock nets in {path}")
        return 1
    return 0


# openroad -python reports any SystemExit as an error, so only a failure
# leaves through it
if main() != 0:
    sys.exit(1)
