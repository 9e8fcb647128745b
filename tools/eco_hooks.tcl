# Additions for laypnr in the ECO stages, sourced after tools/pnr_hooks.tcl

# Repairs must not place the crowded die again around new cells, which would
# move start cells
proc hook::eco_repair_args {} {
  list -skip_placing_again
}
