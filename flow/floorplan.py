# Floorplan

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from regions import apply_regions, write_members

BANKS = 3
COLUMNS = 16
NAME = "core.packer.store.banks[%d].bank_store.memory.registered.lane_memory[0].block[%d].memory"

# Regions as name, x0, y0, x1, y1 (tiles, inclusive) and instance path prefixes.
# Logic tiles span x 2 to 124 and y 2 to 93.
REGIONS = [
    # Fabric lanes along the right edge (banks 2 and 3). The strip is 19
    # tiles wide, because the 576-bit slot path and the lanes' copies of it
    # overfilled the routing of a 13-tile strip (runs/fpga-pnr-8).
    ("fabric", 106, 2, 124, 93, ["fabric", "fabric_registers", "fabric_release", "resets.domain_release[8]"]),

    # RGMII ports 4 and 5 on the right edge, beside the fabric strip. Each
    # port's receive release goes with it: placed freely beside the reset
    # controller, port 5's sat 60 tiles away and missed rx_clk in placement.
    ("ethernet_right_upper", 100, 14, 105, 45, ["ethernet[4]", "resets.domain_release[4]"]),
    ("ethernet_right_lower", 100, 47, 105, 88, ["ethernet[5]", "resets.domain_release[5]"]),

    # Credit lanes at the lower left corner (bank 6), with the crd_rx
    # release, which sat at (31, 20) and set the crd_sclk estimate. The phase
    # training took the receiver past the fill limit of a 15-tile region.
    ("credits", 2, 74, 26, 93, ["credits", "resets.domain_release[9]"]),

    # RGMII ports 0 to 3 on the left edge (banks 6 and 7)
    ("ethernet_left_lower", 2, 46, 14, 72, ["ethernet[0]", "ethernet[1]",
                                           "resets.domain_release[0]", "resets.domain_release[1]"]),
    ("ethernet_left_upper", 2, 14, 17, 45, ["ethernet[2]", "ethernet[3]",
                                           "resets.domain_release[2]", "resets.domain_release[3]"]),

    # SDRAM data and address pins along the top edge (bank 1)
    ("sdram", 70, 2, 124, 9, ["sdram"]),

    # USB FIFO bridge beside its pins at x 54 to 65 on the top edge, next to
    # the SDRAM region that holds the trace readout FIFO. Placed freely, the
    # bridge sat at x 10 to 29, and the placement estimate of usb_clk fell
    # to 50.53 to 66.05 MHz (runs/fpga-pnr-9).
    ("host", 40, 2, 69, 12, ["bridge"]),

    # Scheduler in the lower half, below the strip beside lanes 0 to 7. The
    # static placer's analytic stage does not see regions, so the scheduler
    # took that part of the strip and the legaliser moved the upper lanes'
    # logic away from their pins (runs/fpga-pnr-18).
    ("scheduler", 2, 48, 124, 93, ["core.cell_scheduler"]),
]

# Core-clock cells named after a credit receiver net stay out of the credit
# region. Held there, a core carry chain sat 83 tiles from its sources and
# became the worst core path of a placement (runs/fpga-pnr-13, run Y3).
# The bridge's core-clock side stays out of the host region as well, because
# the register bus runs from it to the scheduler in the lower half.
EXCLUDED_CLOCKS = {"credits": ("core_clk",), "host": ("core_clk",)}

# A region holds at most this share of the sites of each cell type, so the
# static placer's legaliser, which rips up and retries without limit, always
# finds a free site inside
FILL_LIMIT = 0.75

# Collect the block RAM sites by row
rows = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        loc = ctx.getBelLocation(bel)
        rows.setdefault(loc.y, []).append((loc.x, bel))
for sites in rows.values():
    sites.sort()

# Place the three banks' blocks of each 36-bit column side by side, so the
# column's write data and read capture stay local. The static placer fixes
# every cell that carries a BEL attribute.
placed = 0
for column in range(COLUMNS):
    row = 46 if column < COLUMNS // 2 else 70
    for bank in range(BANKS):
        name = NAME % (bank, column)
        if name not in ctx.cells:
            raise SystemExit("floorplan: no block RAM named %s" % name)
        x, bel = rows[row][14 + BANKS * (column % (COLUMNS // 2)) + bank]
        ctx.cells[name].setAttr("BEL", str(bel))
        placed += 1

print("floorplan: %d residue store block RAMs placed in rows 46 and 70" % placed)

# Constrain the units to their regions
members = apply_regions(ctx, REGIONS, FILL_LIMIT, EXCLUDED_CLOCKS)
if os.environ.get("REGION_MEMBERS"):
    write_members(os.environ["REGION_MEMBERS"], REGIONS, members)
