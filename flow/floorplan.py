# nextpnr --pre-place script: regions and block RAM sites of the floorplan. Tile rows grow downward,
# columns rightward. The device has 126 columns and 95 rows of tiles, and its block RAMs lie in rows
# 22, 46, 70 and 82, 52 to a row.

def region(name, x0, y0, x1, y1, prefixes, excluded=()):
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    for cell_name, cell in ctx.cells:
        if any(cell_name.startswith(prefix) for prefix in prefixes) and \
                not any(cell_name.startswith(prefix) for prefix in excluded):
            ctx.constrainCellToRegion(cell_name, name)


# OWNED REGIONS
# Synthesis names a LUT after one of the nets around it, which can be another unit's. In an owned
# region the unit's registers, memories and carry chains go by name, and each plain LUT goes by the
# registers it drives: a LUT whose every register load is the unit's joins the region, and one
# named after the unit with no register load of the unit stays free.
def is_plain_lut(cell):
    return cell.type == "TRELLIS_COMB" and "MODE" not in cell.params


register_loads = {}


def loads_of(cell_name, cell):
    if cell_name not in register_loads:
        register_loads[cell_name] = set()
        found = set()
        for port_name, port in cell.ports:
            if port.type != PortType.PORT_OUT or port.net is None:
                continue
            for user in port.net.users:
                if is_plain_lut(user.cell):
                    found |= loads_of(user.cell.name, user.cell)
                else:
                    found.add(user.cell.name)
        register_loads[cell_name] = found
    return register_loads[cell_name]


def owned_region(name, x0, y0, x1, y1, prefixes):
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    for cell_name, cell in ctx.cells:
        named = any(cell_name.startswith(prefix) for prefix in prefixes)
        if is_plain_lut(cell):
            owned = [any(load.startswith(prefix) for prefix in prefixes) for load in loads_of(cell_name, cell)]
            taken = any(owned) if named else bool(owned) and all(owned)
        else:
            taken = named
        if taken:
            ctx.constrainCellToRegion(cell_name, name)


# BLOCK RAM SITES
# Every block RAM gets its site here. The static placer starts all cells within a tile or two of
# the centre, and two block RAMs of one memory, which share every input but their data, then see
# the same forces and can stay stacked on one site for good (eight such pairs held the overlap at
# 15.1% on the diverged seeds). Fixed sites take the block RAMs out of the placer's spreading.
block_ram_cells = []
for cell_name, cell in ctx.cells:
    if cell.type == "DP16KD":
        block_ram_cells.append((cell_name, cell))

sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        sites.setdefault(location.y, []).append((location.x, bel))
taken = set()


def block_rams(prefix, row, x0, x1, *more):
    cells = sorted((name, cell) for name, cell in block_ram_cells if name.startswith(prefix))
    free = []
    for row, x0, x1 in [(row, x0, x1)] + [more[i:i + 3] for i in range(0, len(more), 3)]:
        free += [bel for x, bel in sorted(sites[row]) if x0 <= x <= x1 and bel not in taken]
    # A memory with room takes every other site, which leaves routing between its blocks.
    if len(free) >= 2 * len(cells):
        free = free[::2]
    if not cells or len(cells) > len(free):
        raise RuntimeError(f"floorplan: {len(cells)} block RAMs of {prefix} for {len(free)} sites")
    for (name, cell), bel in zip(cells, free):
        cell.setAttr("BEL", bel)
        taken.add(bel)


# RECOVERY CHANNELS
# Each circuit's oscillator and elastic buffer sit in a strip around its four block RAMs in row 46
# (circuits 0 to 7) or row 70 (circuits 8 to 15). Each strip starts at a block RAM column and holds
# four of them.
strips = [(49, 57), (58, 68), (69, 77), (78, 86), (87, 95), (96, 104), (105, 113), (114, 125)]
for circuit in range(16):
    x0, x1 = strips[circuit % 8]
    row, y0, y1 = (46, 36, 57) if circuit < 8 else (70, 60, 80)
    prefix = f"core.recovery.circuit[{circuit}]."
    region(f"recovery_{circuit}", x0, y0, x1, y1, [prefix])
    block_rams(prefix, row, x0, x1)
block_rams("core.recovery.history.", 70, 40, 48)

# QUEUES AND SDRAM CONTROLLER
# The queue manager, its counters and the prefetch FIFO lie between the receive FIFOs on the
# left and the SDRAM controller, which sits under the SDRAM pins at the top right.
region("queues", 44, 1, 92, 28, ["ethernet.queues.manager.", "ethernet.queues.counters.",
                                  "ethernet.queues.prefetch."])
region("sdram", 84, 1, 125, 20, ["ethernet.memory."])

# The memory side of the queue unit takes its reset from one flip-flop, whose every load lies
# within (57, 12) to (87, 23). Left free, it was placed at (28, 47), 4.9 ns from its loads.
region("memory_reset", 56, 1, 92, 24, ["ethernet.queue_memory_reset"])
block_rams("ethernet.queues.", 22, 60, 92)

# MACS
# The byte decode and classification run on each PHY's RXC, so they sit beside the RGMII pins on
# the left edge. Their frame FIFOs are free, with block RAMs between the receivers and the queue
# manager, which reads them on core_clk. Each transmit FIFO has its block RAMs in the row nearest
# its PHY's pins.
region("mac_receive", 1, 28, 24, 60, ["ethernet.receive["], ["ethernet.receive[0].mac.fifo.",
                                                               "ethernet.receive[1].mac.fifo."])
block_rams("ethernet.receive[", 22, 22, 44)
block_rams("ethernet.transmit[0].", 46, 4, 20)
block_rams("ethernet.transmit[1].", 22, 4, 20)

# CIRCUIT PATH, LINK AND HOST
# The mapper, demapper and profile tables take row 82 below the recovery strips, the modem link
# its row near its pins on the left, and the host bank row 82 left of the tables. In row 70 the
# host's blocks sat beside the recovery history, under the host's register read address, the
# most congested net of the router, and the router stalled on some seeds.
block_rams("core.table_unit.", 82, 40, 56)
block_rams("core.demap.", 82, 57, 80)

# The demapper stays around its ring in row 82. Left free, its stamp queue followed the frame
# tracker to row 23 while the ring writer stayed in row 81, and the path from the stamp count
# through the receive ready to the ring writer crossed the die twice in one cycle.
owned_region("demapper", 40, 72, 100, 94, ["core.demap."])
block_rams("core.map.", 82, 81, 96)
block_rams("core.link_", 70, 4, 20)
block_rams("core.host.", 82, 22, 39)

# The host bank and the register slices of its counter streams stay around the bank's block RAMs.
# Left free, the slices followed their sources to row 30, and the bank's counter grant and its
# register read selection ran from there to the bank in row 66 within one cycle.
owned_region("host", 14, 56, 52, 94, ["core.host.", "core.count_slice["])

# FRAMERS
# Each DS1 monitor's table of F-bit phases takes a block RAM between the MACs and the recovery
# strips, near the line pins of the top edge.
block_rams("core.framers.", 46, 22, 46, 22, 46, 58)

if len(taken) != len(block_ram_cells):
    raise RuntimeError(f"floorplan: {len(block_ram_cells) - len(taken)} block RAMs without a site")
