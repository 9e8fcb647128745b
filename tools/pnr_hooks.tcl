# Additions for laypnr, sourced by the layout stages through PNR_HOOKS

# The tree builder spends skew on timing unless a bound is given
proc hook::cts_args {} {
  list -max_skew $::block(cts_max_skew)
}

# scan_en sits under case analysis in the functional constraints, and repair
# leaves such ports unbuffered unless told otherwise
proc hook::repair_design_args {} {
  list -case_ports
}

# Repairs buffer nets into the SRAMs and ahead of reset pins against
# switching neighbours, which no limit of the design asks for
proc hook::constraints_read {} {
  set_signoff_parts -noise_cures 0
}

# Hold into the SRAMs lost about 0.11 ns from the global routes to the
# extraction (-0.009 ns at a bank's A_DIN), so hold and limits are repaired
# again on the extracted routes, which are then routed anew
proc hook::routed {drc_report} {
  global tech
  repair_routed_timing -setup_margin [flow::setup_margin route] -hold_margin [flow::hold_margin] \
    -extract_args [list -ext_model_file $tech(rcx_rules)] -route_args [list -output_drc $drc_report]
}
