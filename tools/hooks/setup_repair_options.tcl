# laypnr sizes every cell for slack and area before detailed routing, whichever ends fail. After
# global route only a few ends miss the margin, so there it changes the cells of failing paths alone.
if {$setup_repair_scope eq "failing"} {
    set setup_repair_options [list -few_cells]
}
