# Functional ECO settings

# Fill cells within this distance of a new cell's first location come out before legalizing (um).
set eco_fill_margin 4.0

# Legalizing moves a new cell at most this far (um).
set eco_max_displacement 20
