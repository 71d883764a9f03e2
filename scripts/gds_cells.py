"""GDS cell contents."""

import hashlib


def shape_key(shape):
    """A shape as text in um, boxes and polygons alike."""
    if shape.is_text():
        return f"text {shape.dtext}"
    if shape.is_path():
        return f"path {shape.dpath}"
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon():
        return f"polygon {shape.dpolygon}"
    return f"other {shape}"


def instance_key(instance):
    """An instance as its cell's name, placement and array steps, in um."""
    return (f"{instance.cell.name} {instance.dcplx_trans} {instance.na} {instance.nb} "
            f"{instance.da} {instance.db}")


def cell_summary(layout, cell):
    """Shape count of each layer and the instance count of one cell, without its children."""
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return counts, cell.child_instances()


def cell_digest(layout, cell):
    """Digest of one cell's own shapes by layer and of its instances."""
    digest = hashlib.sha256()
    layers = sorted((layout.get_info(index).layer, layout.get_info(index).datatype, index)
                    for index in layout.layer_indexes())
    for layer, datatype, index in layers:
        keys = sorted(shape_key(shape) for shape in cell.shapes(index).each())
        if keys:
            digest.update(f"layer {layer}/{datatype} {len(keys)}\n".encode())
            digest.update("\n".join(keys).encode())
    keys = sorted(instance_key(instance) for instance in cell.each_inst())
    digest.update(f"instances {len(keys)}\n".encode())
    digest.update("\n".join(keys).encode())
    return digest.hexdigest()


def same_content(first_layout, first, second_layout, second):
    """Whether two cells hold the same shapes and instances, the cheap summary first."""
    if cell_summary(first_layout, first) != cell_summary(second_layout, second):
        return False
    return cell_digest(first_layout, first) == cell_digest(second_layout, second)
