import sys

import pya


def fail(message):
    # KLayout ends quietly with status 0 on a SystemExit that carries text.
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


def signature(cell):
    layout = cell.layout()
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return (cell.bbox().to_s(), shapes, cell.child_instances())


def copy_shapes(target, source):
    target_layout = target.layout()
    source_layout = source.layout()
    for layer in source_layout.layer_indexes():
        shapes = source.shapes(layer)
        if shapes.size():
            target.shapes(target_layout.layer(source_layout.get_info(layer))).insert(shapes)


def import_cell(target, source, done):
    """Replaces target's contents with source's, child cells included."""
    layout = target.layout()
    target.clear()
    copy_shapes(target, source)
    for instance in source.each_inst():
        child = instance.cell
        if child.name in done:
            mapped = layout.cell(child.name)
        elif layout.has_cell(child.name) and signature(layout.cell(child.name)) == signature(child):
            mapped = layout.cell(child.name)
            done.add(mapped.name)
        else:
            # A name taken by a different cell (a via of another size, say)
            # gets a new name from the layout.
            mapped = layout.create_cell(child.name)
            import_cell(mapped, child, done)
            done.add(mapped.name)
        array = instance.cell_inst
        transform = array.cplx_trans if array.is_complex() else array.trans
        target.insert(pya.CellInstArray(mapped.cell_index(), transform, array.a, array.b, array.na, array.nb))


# DEF WITH THE LEF VIEWS
# The LEF paths are given whole, because the technology file's own paths count
# from the DEF's folder and a via that is not found is dropped with a warning.
# Every macro is drawn from its LEF at first, since the reader would otherwise
# leave cells with a FOREIGN statement as empty ghosts that are never written.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.paths_relative_to_cwd = True
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
done = set()

# KIT CELLS
# Each cell that the kit's layouts hold takes their shapes in place of its LEF
# view. Vias, and SRAMs that ship no layout, keep what the DEF and LEF drew.
for path in gds.split():
    kit = pya.Layout()
    kit.read(path)
    for cell in kit.each_cell():
        if layout.has_cell(cell.name) and cell.name != top.name:
            target = layout.cell(cell.name)
            target.clear()
            copy_shapes(target, cell)
            done.add(cell.name)

# HARDENED BLOCKS
for path in blocks.split():
    source = pya.Layout()
    source.read(path)
    block = source.top_cell()
    if not layout.has_cell(block.name):
        fail(f"{block.name} of {path} is not placed in {def_file}")
    import_cell(layout.cell(block.name), block, done)
    done.add(block.name)

# MACROS WITHOUT A LAYOUT
# An SRAM that ships only its abstract is written as an empty cell, to be
# replaced by the memory's own layout, as the kit's flow does. Its LEF pins
# and supply straps stand 24 nm apart, which is no layout of ours to check.
layout_less = set(globals().get("empty_macros", "").split())
for name in layout_less:
    if layout.has_cell(name):
        layout.cell(name).clear()

# CHECK AND WRITE
empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.name not in layout_less]
if empty:
    fail(f"cells without a layout: {' '.join(sorted(empty)[:10])}")
layout.write(out)
print(f"gds: wrote {out}, {layout.cells()} cells, {len(done)} of them from layouts")
