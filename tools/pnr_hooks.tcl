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
