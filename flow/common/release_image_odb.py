# Block geometry for the release picture
import sys

import numpy
import odb

top_path, partition_path, output = sys.argv[1:4]


def fail(message):
    print(f"release_image_odb: {message}", flush=True)
    sys.exit(1)


def read_block(path):
    print(f"release_image_odb: reading {path}", flush=True)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    return chip.getBlock()


def box(rect, scale):
    return [rect.xMin() * scale, rect.yMin() * scale, rect.xMax() * scale, rect.yMax() * scale]


def contents(block):
    """Split the placed instances into macros and cells, in microns. Filler is left out."""
    scale = 1.0 / block.getDbUnitsPerMicron()
    macros, cells = [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.getPlacementStatus().startswith(("PLACED", "FIRM", "LOCKED", "COVER")):
            fail(f"{inst.getName()} is not placed")
        if master.isBlock():
            macros.append((inst.getName(), master.getName(), inst.getOrient(), box(inst.getBBox(), scale)))
        elif master.getType() != "CORE_SPACER":
            cells.append(box(inst.getBBox(), scale))
    return macros, numpy.array(cells, dtype=numpy.float64).reshape(-1, 4)


# Orientations as (x, y) maps, before the instance offset
ORIENTATIONS = {
    "R0": lambda x, y: (x, y),
    "R90": lambda x, y: (-y, x),
    "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x),
    "MY": lambda x, y: (-x, y),
    "MX": lambda x, y: (x, -y),
    "MXR90": lambda x, y: (y, x),
    "MYR90": lambda x, y: (-y, -x),
}


def place(boxes, orientation, offset):
    """Move boxes from the partition's coordinates into the top's."""
    x0, y0 = ORIENTATIONS[orientation](boxes[:, 0], boxes[:, 1])
    x1, y1 = ORIENTATIONS[orientation](boxes[:, 2], boxes[:, 3])
    return numpy.stack([numpy.minimum(x0, x1) + offset[0], numpy.minimum(y0, y1) + offset[1],
                        numpy.maximum(x0, x1) + offset[0], numpy.maximum(y0, y1) + offset[1]], axis=1)


# Top level
top = read_block(top_path)
top_scale = 1.0 / top.getDbUnitsPerMicron()
die = box(top.getDieArea(), top_scale)
top_macros, top_cells = contents(top)
print(f"release_image_odb: top {len(top_cells)} cells, {len(top_macros)} macros", flush=True)

# Partition, placed once for each instance of it in the top
partition = read_block(partition_path)
partition_name = partition.getName()
partition_die = numpy.array([box(partition.getDieArea(), 1.0 / partition.getDbUnitsPerMicron())])
partition_macros, partition_cells = contents(partition)
print(f"release_image_odb: partition {partition_name} {len(partition_cells)} cells, "
      f"{len(partition_macros)} macros", flush=True)

instances = [macro for macro in top_macros if macro[1] == partition_name]
if not instances:
    fail(f"the top places no instance of {partition_name}")

names, sram_names, sram_boxes, cell_sets = [], [], [], [top_cells]
partition_boxes = []
for name, _, orientation, bbox in instances:
    if orientation not in ORIENTATIONS:
        fail(f"{name} has orientation {orientation}")

    # Put the partition's die on the instance's box, which fixes the offset
    origin = place(partition_die, orientation, (0.0, 0.0))[0]
    offset = (bbox[0] - origin[0], bbox[1] - origin[1])
    placed = place(partition_die, orientation, offset)[0]
    if numpy.abs(placed - numpy.array(bbox)).max() > 0.001:
        fail(f"{name} box {bbox} does not match the partition's die {partition_die[0].tolist()}")

    names.append(name)
    partition_boxes.append(bbox)
    cell_sets.append(place(partition_cells, orientation, offset))
    for macro_name, _, _, macro_box in partition_macros:
        sram_names.append(f"{name}/{macro_name}")
        sram_boxes.append(place(numpy.array([macro_box]), orientation, offset)[0])

# Top macros other than the partitions
for name, master, _, bbox in top_macros:
    if master != partition_name:
        sram_names.append(name)
        sram_boxes.append(bbox)

# Row pitch and site width of the top, on which every cell lies
rows = top.getRows()
if not rows:
    fail("the top has no rows")
site = rows[0].getSite()
pitch = [site.getWidth() * top_scale, site.getHeight() * top_scale]

numpy.savez(output, die=numpy.array(die), pitch=numpy.array(pitch),
            partition_names=numpy.array(names), partition_boxes=numpy.array(partition_boxes),
            sram_names=numpy.array(sram_names), sram_boxes=numpy.array(sram_boxes),
            cells=numpy.concatenate(cell_sets))
print(f"release_image_odb: wrote {output}", flush=True)
