# Pre-place for the golden image: keep the golden core out of the shell strips
# so that none of its cells takes a free half of a locked shell slice. Some of
# its cells are named after the top-level nets between core and shell
# (creg_addr_...), so every cell that is neither the shell's, a pad nor added
# by nextpnr is kept in the core region.
ctx.createRectangularRegion("golden_core", 30, 26, 96, 90)  # noqa: F821 (nextpnr global)

count = 0
for name, cell in ctx.cells:  # noqa: F821
    if cell.bel is not None or name.startswith(("u_shell.", "seam_tie.", "$")) or "$tr_io" in name:
        continue
    ctx.constrainCellToRegion(name, "golden_core")  # noqa: F821
    count += 1
print(f"golden_place: {count} golden core cells kept in the core region")
