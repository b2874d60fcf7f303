"""Current limits of wires and cuts."""

import csv


class LimitError(Exception):
    pass


def read_limits(path):
    """Read the limit table into {layer: (kind, limit_ma, narrow_width_um, narrow_limit_ma)}."""
    try:
        with open(path) as handle:
            lines = [line for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise LimitError(f"limit table {path}: {error.strerror}")
    limits = {}
    for number, row in enumerate(csv.DictReader(lines), start=2):
        try:
            kind = row["kind"]
            limit = float(row["limit_ma"])
            narrow_width = float(row["narrow_width_um"]) if row["narrow_width_um"] else None
            narrow_limit = float(row["narrow_limit_ma"]) if row["narrow_limit_ma"] else None
        except (KeyError, TypeError, ValueError):
            raise LimitError(f"limit table {path}: row {number} cannot be read: {row}")
        if kind not in ("wire", "cut") or limit <= 0 or (narrow_width is None) != (narrow_limit is None):
            raise LimitError(f"limit table {path}: row {number} is not a wire or cut limit: {row}")
        limits[row["layer"]] = (kind, limit, narrow_width, narrow_limit)
    if not limits:
        raise LimitError(f"limit table {path} holds no limit")
    return limits


def wire_limit_ma(limits, layer, width_um):
    """Limit of a wire of the given width, in mA."""
    if layer not in limits or limits[layer][0] != "wire":
        raise LimitError(f"no wire limit for layer {layer}")
    _, limit, narrow_width, narrow_limit = limits[layer]
    if narrow_width is not None and width_um <= narrow_width + 1e-9:
        return narrow_limit
    return limit * width_um


def cut_limit_ma(limits, layer):
    """Limit of one cut, in mA."""
    if layer not in limits or limits[layer][0] != "cut":
        raise LimitError(f"no cut limit for layer {layer}")
    return limits[layer][1]


def scaled_copy(source, target, factor):
    """Write a copy of a limit table with every limit multiplied by factor."""
    with open(source) as handle:
        lines = handle.readlines()
    rows = [line for line in lines if line.strip() and not line.startswith("#")]
    reader = csv.DictReader(rows)
    with open(target, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=reader.fieldnames)
        writer.writeheader()
        for row in reader:
            row["limit_ma"] = repr(float(row["limit_ma"]) * factor)
            if row["narrow_limit_ma"]:
                row["narrow_limit_ma"] = repr(float(row["narrow_limit_ma"]) * factor)
            writer.writerow(row)
