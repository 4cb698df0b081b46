def cell_units(block, cells):
    """Unit of each cell id: flops keep their unit's name (u_unit.register), and every other cell takes the unit
    that most of its neighbours on small nets hold, over a few rounds."""
    ids = {inst.getId() for inst in cells}
    unit = {inst.getId(): inst.getName().split(".")[0][2:] for inst in cells if inst.getName().startswith("u_")}
    neighbours = {key: [] for key in ids}
    for net in block.getNets():
        if net.getSigType() != "SIGNAL":
            continue
        members = [iterm.getInst().getId() for iterm in net.getITerms() if iterm.getInst().getId() in ids]
        if 2 <= len(members) <= 16:
            for member in members:
                neighbours[member].extend(other for other in members if other != member)
    for _ in range(20):
        votes = {}
        for key, others in neighbours.items():
            if key not in unit:
                tally = {}
                for other in others:
                    if other in unit:
                        tally[unit[other]] = tally.get(unit[other], 0) + 1
                if tally:
                    votes[key] = max(tally, key=tally.get)
        if not votes:
            break
        unit.update(votes)
    return unit
