# Layout view
import shutil
import sys

import pya

# Compare each SRAM in the block's GDS with the kit's layout of it, layer by layer
# The SRAM files share cell names, and the stream merges same-named cells, so the cells differ
# while the geometry must not. The comparison is hierarchical, as a flat one takes minutes.
block = pya.Layout()
block.read(gds_file)
errors = 0
for gds in sram_gds_files.split():
    kit = pya.Layout()
    kit.read(gds)
    kit_top = kit.top_cell()
    cell = block.cell(kit_top.name)
    if cell is None:
        print(f"views: ERROR {kit_top.name} is not in {gds_file}")
        errors += 1
        continue
    placed = sum(1 for instance in block.top_cell().each_inst() if instance.cell.name == kit_top.name)
    layers = set()
    for index in kit.layer_indexes():
        info = kit.get_info(index)
        layers.add((info.layer, info.datatype))
    for index in block.layer_indexes():
        info = block.get_info(index)
        layers.add((info.layer, info.datatype))
    store = pya.DeepShapeStore()
    differing = []
    for number, datatype in sorted(layers):
        kit_index = kit.find_layer(number, datatype)
        block_index = block.find_layer(number, datatype)
        kit_shapes = pya.Region(kit_top.begin_shapes_rec(kit_index), store) if kit_index is not None else pya.Region()
        block_shapes = pya.Region(cell.begin_shapes_rec(block_index), store) if block_index is not None else pya.Region()
        if not (kit_shapes ^ block_shapes).is_empty():
            differing.append(f"{number}/{datatype}")
    if differing:
        print(f"views: ERROR {kit_top.name} differs from the kit's layout on {' '.join(differing)}")
        errors += 1
        continue
    print(f"views: {kit_top.name} equals the kit's layout on all {len(layers)} layers, placed {placed} times")

# Copy the checked GDS
shutil.copyfile(gds_file, view_file)
print(f"views: wrote {view_file}")
sys.exit(1 if errors else 0)
