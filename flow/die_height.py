import math
import re
import sys

# Die height from the starting utilization: standard-cell area of both levels, with every flop
# counted at its scan twin's area, plus SRAM area, over the core area.
#
#   python3 flow/die_height.py LIBERTY PARTITION_STAT TOP_STAT [CORE_HEIGHT [FROZEN_PARTITION_STAT FROZEN_TOP_STAT]]
#
# With the floorplan's core height it checks that height: utilization at most 52%, and no row more
# than that needs. The outline is fixed at RTL freeze, so with the frozen netlists' counts both clauses
# are taken on those, and the netlists given are only reported against the fixed core.

UTILIZATION = 0.52
CORE_WIDTH = 5760.0
PARTITIONS = 4
ROW_HEIGHT = 3.78
# 360 um below and above the core, and the lower core edge on the row grid (362.88 um)
DIE_MARGIN = 722.88
SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
# the kit's datasheet sizes, as in the specification's SRAM table
SRAM_AREA = {
    "RM_IHPSG13_2P_512x16_c2_bm_bist": 402.61 * 219.77,
    "RM_IHPSG13_1P_256x64_c2_bm_bist": 784.48 * 118.78,
    "RM_IHPSG13_2P_512x32_c2_bm_bist": 685.49 * 219.77,
}
NOT_CORE = re.compile(r"^sg13g2_(IOPad|Corner|Filler)")


def liberty_areas(path):
    areas = {}
    cell = None
    with open(path) as file:
        for line in file:
            found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([0-9.]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))
    if not areas:
        sys.exit(f"FAIL utilization: no cell areas in {path}")
    return areas


def cell_counts(path):
    counts = {}
    with open(path) as file:
        for line in file:
            found = re.match(r"^\s+(\d+)\s+\S+\s+(\S+)\s*$", line)
            if found and (found.group(2).startswith("sg13g2_") or found.group(2).startswith("RM_")):
                counts[found.group(2)] = counts.get(found.group(2), 0) + int(found.group(1))
    if not counts:
        sys.exit(f"FAIL utilization: no cell counts in {path}")
    return counts


def level_area(counts, areas):
    cells = 0
    area = 0.0
    sram = 0.0
    for name, count in counts.items():
        if name in SRAM_AREA:
            sram += count * SRAM_AREA[name]
        elif NOT_CORE.match(name):
            continue
        elif name in areas:
            cells += count
            area += count * areas[SCAN_TWIN.get(name, name)]
        else:
            sys.exit(f"FAIL utilization: no area for {name}")
    return cells, area, sram


def main():
    if len(sys.argv) not in (4, 5, 7):
        sys.exit("FAIL utilization: usage: die_height.py LIBERTY PARTITION_STAT TOP_STAT "
                 "[CORE_HEIGHT [FROZEN_PARTITION_STAT FROZEN_TOP_STAT]]")
    areas = liberty_areas(sys.argv[1])
    partition_cells, partition_area, partition_sram = level_area(cell_counts(sys.argv[2]), areas)
    top_cells, top_area, top_sram = level_area(cell_counts(sys.argv[3]), areas)
    cell_area = PARTITIONS * partition_area + top_area
    sram_area = PARTITIONS * partition_sram + top_sram
    core_height = (cell_area + sram_area) / (UTILIZATION * CORE_WIDTH)
    rows = math.ceil(core_height / ROW_HEIGHT - 1e-9)
    die_height = rows * ROW_HEIGHT + DIE_MARGIN
    die_width = CORE_WIDTH + 720.0
    print(f"partition cells {partition_cells}  area with scan flops {partition_area:.0f} um2")
    print(f"top cells {top_cells}  area with scan flops {top_area:.0f} um2")
    print(f"cell area {cell_area:.0f} um2  SRAM area {sram_area:.0f} um2")
    print(f"core height {core_height:.1f} um  rows {rows}  core {rows * ROW_HEIGHT:.2f} um")
    print(f"die {die_width:.2f} x {die_height:.2f} um  die_area_um2 {die_width * die_height:.0f}")
    if len(sys.argv) >= 5:
        floorplan = float(sys.argv[4])
        utilization = (cell_area + sram_area) / (CORE_WIDTH * floorplan)
        print(f"floorplan core height {floorplan:.2f} um  utilization {100 * utilization:.2f}%")
        if len(sys.argv) == 7:
            if utilization > UTILIZATION:
                print(f"note: the netlists given fill {100 * utilization:.2f}% of the core fixed at RTL freeze")
            _, frozen_partition, frozen_partition_sram = level_area(cell_counts(sys.argv[5]), areas)
            _, frozen_top, frozen_top_sram = level_area(cell_counts(sys.argv[6]), areas)
            frozen_area = PARTITIONS * (frozen_partition + frozen_partition_sram) + frozen_top + frozen_top_sram
            core_height = frozen_area / (UTILIZATION * CORE_WIDTH)
            utilization = frozen_area / (CORE_WIDTH * floorplan)
            print(f"frozen netlists: area {frozen_area:.0f} um2  core height {core_height:.1f} um  "
                  f"utilization {100 * utilization:.2f}%")
        if utilization > UTILIZATION:
            sys.exit(f"FAIL utilization: {100 * utilization:.2f}% over {100 * UTILIZATION:.0f}%")
        if floorplan - ROW_HEIGHT >= core_height:
            sys.exit(f"FAIL utilization: the core is {floorplan - core_height:.2f} um taller than 52% needs")
        print("PASS utilization")


main()
