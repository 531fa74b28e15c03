import os
import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build_dir = os.path.abspath(build)
level_dir = os.path.join(build_dir, level)
parts = partitions.split()

# the DEF, with cells and macros from their LEF
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
if parts:
    lefs += [os.path.join(build_dir, part, part + ".lef") for part in parts]
else:
    lefs += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x128", "fakeram7_64x256")]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(os.path.join(level_dir, "final.def"), options)
top = layout.top_cell()

# cell and partition layouts fill the cells that the DEF placed. Cells come
# once, so a partition's copy of a standard cell is skipped.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
sources = [os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt) for vt in ("R", "L", "SL")]
sources += [os.path.join(build_dir, part, "final.gds") for part in parts]
for source in sources:
    layout.read(source, merge)

# the memories have no layout and stay empty cells, as their abstracts
empty = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
print("cells without layout: %s" % (" ".join(sorted(empty)) or "none"))

# pin shapes are copied to the drawn metal (datatype 0) of their layer, so
# that a wire from the parent which ends on a pin reaches metal there
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawn = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        if not shape.is_text():
            top.shapes(drawn).insert(shape)
            copied += 1
print("pin shapes copied to drawn metal: %d" % copied)

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.add_cell(top.cell_index())
layout.write(os.path.join(level_dir, "final.gds"), save)
print("wrote %s, top cell %s" % (os.path.join(level_dir, "final.gds"), top.name))
