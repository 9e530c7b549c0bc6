# Copies that drive nothing
# The tree builder copies the core_div2_clk mux when it splits the divider's clock net,
# and leaves the copy with no load and its test-mode input open (int-3b and int-4).
# Sign-off's structure check rejects the open pin, and the copy's flat name, which holds
# '/', keeps our SPEF reader from annotating it. Each copy (clone_*) whose outputs reach
# nothing is removed, and so is every buffer left driving nothing after it, up the tree
# (a net with its driver alone stops the router, DRT-0222). The nets that keep pins are
# returned for rerouting.
proc dead_cell { inst } {
  set master [[$inst getMaster] getName]
  if { ![string match clone_* [$inst getName]] && ![string match sg13g2_buf_* $master] } {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      incr outputs
      set net [$iterm getNet]
      if { $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

proc remove_dead_clones { } {
  set block [ord::get_db_block]
  set touched [dict create]
  set candidates {}
  foreach inst [$block getInsts] {
    if { [string match clone_* [$inst getName]] } {
      lappend candidates $inst
    }
  }
  while { [llength $candidates] > 0 } {
    set next {}
    foreach inst $candidates {
      if { ![dead_cell $inst] } {
        continue
      }
      set inputs {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && ![$net isSpecial] } {
          dict set touched [$net getName] $net
          if { [$iterm isInputSignal] } {
            lappend inputs $net
          }
        }
      }
      utl::info FLW 995 "Removed [$inst getName] ([[$inst getMaster] getName]), whose outputs reach nothing."
      odb::dbInst_destroy $inst
      foreach net $inputs {
        foreach iterm [$net getITerms] {
          if { [$iterm isOutputSignal] } {
            lappend next [$iterm getInst]
          }
        }
      }
    }
    set candidates $next
  }
  set nets {}
  dict for {name net} $touched {
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
    } elseif { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend nets $net
    }
  }
  return $nets
}
