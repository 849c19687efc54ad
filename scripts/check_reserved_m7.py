# Reserved M7 track check

import collections
import os
import sys

import odb

# Every M7 track whose number is divisible by three is reserved. Tracks are
# numbered from 0 at 0.016 um from the die's left edge, 0.064 um apart.
FIRST_TRACK_UM = 0.016
TRACK_PITCH_UM = 0.064
RESERVED_EVERY = 3


def via_boxes(via, origin, layer):
    """Boxes of a tech or block via on one layer, moved to its origin."""
    found = []
    for box in via.getBoxes():
        if box.getTechLayer() == layer:
            found.append((box.xMin() + origin[0], box.yMin() + origin[1],
                          box.xMax() + origin[0], box.yMax() + origin[1]))
    return found


def signal_shapes(block, layer):
    """M7 segments and via landings of every routed net."""
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            item = odb.dbWirePathShape()
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    for box in via_boxes(via, shape.getViaXY(), layer):
                        yield "signal via", net.getName(), box
                elif shape.getTechLayer() == layer:
                    yield "signal wire", net.getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def special_shapes(block, layer):
    """M7 stripes and via landings of every special net."""
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    for box in via_boxes(via, sbox.getViaXY(), layer):
                        yield "special via", net.getName(), box
                elif sbox.getTechLayer() == layer:
                    yield "special wire", net.getName(), (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())


def pin_shapes(block, layer):
    """M7 shapes of the block's pins and of its instances' pins and obstructions."""
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() == layer:
                    yield "port", bterm.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    masters_with_m7 = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in masters_with_m7:
            boxes = []
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    boxes += [(mterm.getName(), box) for box in mpin.getGeometry() if box.getTechLayer() == layer]
            boxes += [("obstruction", box) for box in master.getObstructions() if box.getTechLayer() == layer]
            masters_with_m7[master.getName()] = boxes
        transform = inst.getTransform()
        for owner, box in masters_with_m7[master.getName()]:
            rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
            transform.apply(rect)
            yield "instance", inst.getName() + "/" + owner, (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
    for fill in block.getFills():
        if fill.getTechLayer() == layer:
            rect = fill.getRect()
            yield "fill", "", (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def reserved_hit(x_low, x_high, origin, step, keep_out):
    """The first reserved centre line that a span comes within keep_out of, or None."""
    index = (x_low - keep_out - origin) // step
    while origin + index * step - keep_out < x_high:
        centre = origin + index * step
        if centre + keep_out > x_low and centre - keep_out < x_high:
            return centre
        index += 1
    return None


def main():
    if len(sys.argv) < 2:
        print("usage: openroad -no_init -no_splash -exit -python scripts/check_reserved_m7.py DATABASE [LISTING]")
        return 1
    database_path = sys.argv[1]
    listing_path = sys.argv[2] if len(sys.argv) > 2 else None
    if not os.path.isfile(database_path):
        print(f"check_reserved_m7: FAIL: no database {database_path}")
        return 1

    # Read the database
    db = odb.dbDatabase.create()
    odb.read_db(db, database_path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"check_reserved_m7: {database_path} holds no block")
        return 1
    block = chip.getBlock()
    layer = db.getTech().findLayer("M7")
    units = block.getDbUnitsPerMicron()
    die_left = block.getDieArea().xMin()
    origin = die_left + round(FIRST_TRACK_UM * units)
    step = RESERVED_EVERY * round(TRACK_PITCH_UM * units)
    half_width = layer.getWidth() // 2
    print(f"check_reserved_m7: {database_path}: reserved M7 lines at x = {origin / units:.3f} + "
          f"{step / units:.3f} k um, band +-{half_width / units:.3f} um plus spacing")

    # Check the router's tracks
    failures = 0
    grid = block.findTrackGrid(layer)
    if grid is None:
        print("check_reserved_m7: FAIL: the block has no M7 tracks")
        failures += 1
    else:
        for index in range(grid.getNumGridPatternsX()):
            first, count, pitch = grid.getGridPatternX(index)
            for track in range(count):
                x = first + track * pitch
                if (x - origin) % step == 0:
                    print(f"check_reserved_m7: FAIL: M7 track pattern {index} has a track on the "
                          f"reserved line at x = {x / units:.3f} um")
                    failures += 1
                    break
        print(f"check_reserved_m7: {grid.getNumGridPatternsX()} M7 track patterns checked")

    # Check every M7 shape
    counts = collections.Counter()
    hits = collections.Counter()
    listing = open(listing_path, "w") if listing_path else None
    for source in (signal_shapes, special_shapes, pin_shapes):
        for kind, owner, (x_low, y_low, x_high, y_high) in source(block, layer):
            counts[kind] += 1
            # A shape must not overlap a reserved line's band (the line plus
            # or minus half the minimum width), and must keep the spacing
            # that its own width needs from a minimum-width wire on it.
            clearance = layer.getSpacing(x_high - x_low, y_high - y_low)
            centre = reserved_hit(x_low, x_high, origin, step, half_width)
            verdict = "on"
            if centre is None:
                centre = reserved_hit(x_low, x_high, origin, step, half_width + clearance)
                verdict = "beside"
            if listing:
                state = "clear" if centre is None else f"{verdict} reserved line {centre / units:.3f}"
                listing.write(f"{kind}\t{owner}\t{x_low / units:.3f} {y_low / units:.3f} "
                              f"{x_high / units:.3f} {y_high / units:.3f}\t{state}\n")
            if centre is not None:
                hits[kind] += 1
                if sum(hits.values()) <= 20:
                    print(f"check_reserved_m7: FAIL: {kind} {owner} ({x_low / units:.3f} {y_low / units:.3f}) "
                          f"({x_high / units:.3f} {y_high / units:.3f}) {verdict} the reserved line at "
                          f"x = {centre / units:.3f} um")
    if listing:
        listing.close()
        print(f"check_reserved_m7: listed every M7 shape in {listing_path}")

    # Report
    for kind in ("signal wire", "signal via", "special wire", "special via", "port", "instance", "fill"):
        print(f"check_reserved_m7: {counts[kind]:8d} {kind} shapes on M7, {hits[kind]} on or beside reserved tracks")
    failures += sum(hits.values())
    if failures:
        print(f"check_reserved_m7: FAIL: {failures} violations")
        return 1
    print("check_reserved_m7: PASS: the reserved M7 tracks are clear")
    return 0


if __name__ == "__main__":
    sys.exit(main())
