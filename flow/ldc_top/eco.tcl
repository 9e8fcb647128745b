# Fixes after the clock tree of the top level

# A clock gate with only a few registers behind it can come out of the tree
# builder with no buffer, and sign-off wants a built tree on every clock net.
set added 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $tech(clock_gates)} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in $tech(buffers)} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
      -buffer_name [$inst getName]_gclk_buf -net_name [$inst getName]_gclk
    incr added
  }
}
puts "FLOW eco buffered $added gated clock nets"

# Partitions' and output slices' registers against the band, and the port
# references again
set delayed [top::balance_partitions]
incr delayed [top::balance_slices]
puts "FLOW eco $delayed buffers ahead of the partitions' clock pins"
if {$delayed} {
  detailed_placement
  flow::read_constraints propagated
  estimate_parasitics -placement
}

# Clock arrival at the partitions against the band
top::report_latency 7_cts
