# =============================================================================
# repair_procs.tcl          procedures shared by the repair steps
# =============================================================================

# Inner links of rebuffer chains: a rebuffer cell whose input comes from a
# rebuffer cell with no other load and whose only load is a rebuffer cell.
# The ends of each chain stay, so the path keeps its isolation from side
# loads. remove_buffers with no argument strips every buffer, the clock tree
# too, so it is called only with names.
proc rebuffer_chain_links {} {
  set links {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set input_net  [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    if {$input_net eq "NULL" || $output_net eq "NULL"} continue
    set driver ""
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match rebuffer* [$driver getName]]} continue
    if {[llength [$input_net getITerms]] != 2 || [llength [$input_net getBTerms]] != 0} continue
    set loads [$output_net getITerms]
    if {[llength $loads] != 2 || [llength [$output_net getBTerms]] != 0} continue
    set load ""
    foreach iterm $loads {
      if {[$iterm getInst] ne $inst} { set load [$iterm getInst] }
    }
    if {$load eq "" || ![string match rebuffer* [$load getName]]} continue
    lappend links [$inst getName]
  }
  return $links
}

proc remove_rebuffer_chains {} {
  set links [rebuffer_chain_links]
  puts "rebuffer chain links removed: [llength $links]"
  if {[llength $links] > 0} {
    remove_buffers {*}$links
  }
}
