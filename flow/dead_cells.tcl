# Copies that drive nothing
# The tree builder copies the core_div2_clk mux when it splits the divider's clock net,
# and leaves the copy with no load and its test-mode input open (int-3b and int-4).
# Sign-off's structure check rejects the open pin, and the copy's flat name, which holds
# '/', keeps our SPEF reader from annotating it. Each copy (clone_*) whose outputs reach
# nothing is removed; the nets it leaves are returned for rerouting.
proc remove_dead_clones { } {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    if { ![string match clone_* [$inst getName]] } {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isOutputSignal] && $net ne "NULL" } {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if { $loads > 0 } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
    utl::info FLW 995 "Removed [$inst getName], a copy whose outputs reach nothing."
    odb::dbInst_destroy $inst
  }
  set nets {}
  dict for {name net} $touched {
    if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
    } else {
      lappend nets $net
    }
  }
  return $nets
}
