# Additions for laypnr in the ECO stages, sourced after tools/pnr_hooks.tcl

# Repairs must not place the crowded die again around new cells, which would
# move start cells
proc hook::eco_repair_args {} {
  list -skip_placing_again
}

# Area counts for little in an ECO: without this the repair left the new
# cones' paths 3.6 ns short, judging that the cells they needed cost more
# than the slack they gained
proc hook::eco_opt_config {} {
  set_opt_config -area_per_period 30
}
