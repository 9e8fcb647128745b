# Fixes after the clock tree of the camera partition

# Gated clocks of a few registers can come out of the tree builder with no
# buffer at all, and sign-off wants a built tree on every clock net.
set added 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact $tech(clock_gates) [[$inst getMaster] getName]] < 0} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $tech(buffers) [[[$iterm getInst] getMaster] getName]] >= 0} {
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
