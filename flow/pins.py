"""Pin placement shared by the floorplan scripts (OpenDB, units in DBU)."""

import math
import re

import odb


def bit_key(name):
    """Sort key that keeps a bus in bit order: ('join_data', 3)."""
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return (match.group(1), int(match.group(2)))
    return (name, -1)


def snap_up(value, grid):
    return int(math.ceil(value / grid)) * grid


def snap_down(value, grid):
    return int(math.floor(value / grid)) * grid


def signal_bterms(block, pattern):
    """Signal ports whose name matches pattern, in bit order."""
    regex = re.compile(pattern)
    found = [b for b in block.getBTerms()
             if b.getSigType() not in ("POWER", "GROUND") and regex.fullmatch(b.getName())]
    return sorted(found, key=lambda b: bit_key(b.getName()))


def pin_length(layer):
    """Shortest pin that meets the layer's minimum area, on a 4 nm grid."""
    width = layer.getWidth()
    area = layer.getArea() * 1e6 if layer.getArea() > 0 else 0
    return max(snap_up(area / width, 4), 4 * width)


def vertical_tracks(block, layer, x_from, x_to):
    grid = block.findTrackGrid(layer)
    return [x for x in grid.getGridX() if x_from <= x <= x_to]


def place_pin_at(block, bterm, layer, x, edge):
    """One pin on a vertical layer at x on the die's south or north edge."""
    die = block.getDieArea()
    half = layer.getWidth() // 2
    length = pin_length(layer)
    if edge == "south":
        y0, y1 = die.yMin(), die.yMin() + length
    else:
        y0, y1 = die.yMax() - length, die.yMax()
    for old in bterm.getBPins():
        odb.dbBPin.destroy(old)
    pin = odb.dbBPin.create(bterm)
    odb.dbBox.create(pin, layer, x - half, y0, x + half, y1)
    pin.setPlacementStatus("FIRM")


def spread_pins(block, bterms, layer, edge, x_from, x_to, min_tracks=1):
    """Pins in the given order, west to east, spread evenly over the span's tracks."""
    if not bterms:
        return
    tracks = vertical_tracks(block, layer, x_from, x_to)
    step = len(tracks) // len(bterms)
    if step < min_tracks:
        raise RuntimeError(f"{len(bterms)} pins do not fit {len(tracks)} {layer.getName()} tracks "
                           f"between {x_from} and {x_to}")
    first = (len(tracks) - step * (len(bterms) - 1)) // 2
    for index, bterm in enumerate(bterms):
        place_pin_at(block, bterm, layer, tracks[first + index * step], edge)
