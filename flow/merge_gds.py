import sys

import klayout.db as db

top_file, out_file, *block_files = sys.argv[1:]
layout = db.Layout()
layout.read(top_file)


# shapes by layer and instances, each child as the top's cell that stands for it
def content(cell, mapping=None):
    owner = cell.layout()
    shapes = sorted((str(owner.get_info(index)), sorted(str(shape) for shape in cell.shapes(index).each()))
                    for index in owner.layer_indexes() if not cell.shapes(index).is_empty())
    instances = []
    for instance in cell.each_inst():
        array = instance.cell_inst.dup()
        if mapping is not None:
            array.cell_index = mapping[instance.cell_index]
        instances.append(f"{array} {instance.prop_id}")
    return shapes, sorted(instances)


def copy(source, target, mapping):
    owner = source.layout()
    for index in owner.layer_indexes():
        if not source.shapes(index).is_empty():
            target.shapes(layout.layer(owner.get_info(index))).insert(source.shapes(index))
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = mapping[instance.cell_index]
        target.insert(array, instance.prop_id)


# each partition into its empty cell of the top
for path in block_files:
    block = db.Layout()
    block.read(path)
    if block.dbu != layout.dbu:
        sys.exit(f"{path}: database unit {block.dbu} um, the top's is {layout.dbu} um")
    block_top = block.top_cell()
    target_top = layout.cell(block_top.name)
    if target_top is None or not target_top.is_empty():
        sys.exit(f"{path}: the top has no empty cell {block_top.name} to hold it")

    # A cell of the same name is shared only when it draws exactly the same, because the router's via cells of
    # one name can differ between partitions. A different one comes in under the partition's name.
    mapping = {block_top.cell_index(): target_top.cell_index()}
    renamed = []
    shared = 0
    called = set(block_top.called_cells())
    for index in block.each_cell_bottom_up():
        if index not in called:
            continue
        source = block.cell(index)
        existing = layout.cell(source.name)
        if existing is not None and content(existing) == content(source, mapping):
            mapping[index] = existing.cell_index()
            shared += 1
            continue
        name = source.name
        if existing is not None:
            name = layout.unique_cell_name(f"{block_top.name}_{source.name}")
            renamed.append(f"{source.name} as {name}")
        target = layout.create_cell(name)
        copy(source, target, mapping)
        mapping[index] = target.cell_index()

    copy(block_top, target_top, mapping)
    print(f"[INFO] {path}: {block_top.name} shares {shared} cells with the top")
    for line in renamed:
        print(f"[INFO] {path}: {line}")

layout.write(out_file)
