# Fill, final report and GDS

# Fill goes in after detailed routing, so only plain fillers are used: the
# decap cells carry M1 shapes that can break spacing to wires routed before.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# The fakerams have no layout, so the GDS keeps them as empty cells.
export GDS_ALLOW_EMPTY = fakeram.*
