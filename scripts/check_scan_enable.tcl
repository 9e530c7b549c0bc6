# Scan enable check: every SCE pin hangs on scan_en through buffers alone
# The constraints cut the paths into SCD wherever scan_en is held at 0, which
# is sound only while no gate, tie cell or other port drives an SCE. The clock
# divider is off the chains, and its SCE alone may be on a tie-low cell instead.
if { [info exists ::env(ODB)] } {
  read_db $::env(ODB)
}
set block [ord::get_db_block]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc ports_on { net } {
  lmap bterm [$net getBTerms] { $bterm getName }
}

# Walk back from a net to scan_en, remembering every net already settled
proc net_source { net } {
  global settled
  set name [$net getName]
  if { [info exists settled($name)] } {
    return $settled($name)
  }
  set driver [driver_of $net]
  if { $driver eq "" } {
    set result "net $name, which has no driver"
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_IOPad* $master] } {
      set ports [ports_on [[$inst findITerm pad] getNet]]
      set result [expr { $ports eq {scan_en} ? "scan_en" : "pad [$inst getName] on [join $ports ,]" }]
    } elseif { [regexp {^sg13g2_(buf|dlygate4sd[123])_} $master] } {
      set result [net_source [[$inst findITerm A] getNet]]
    } else {
      set result "[$inst getName] ($master)"
    }
  }
  set settled($name) $result
  return $result
}

# Clock divider: the scan flop behind the core_div2_clk buffer
set divider {}
set divider_buffer [$block findInst u_core/u_clock_reset/u_div2_buffer/u_buffer]
if { $divider_buffer ne "NULL" } {
  set net [[$divider_buffer findITerm A] getNet]
  while { $net ne "NULL" } {
    set driver [driver_of $net]
    if { $driver eq "" } {
      break
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if { [string match sg13g2_sdf* $master] } {
      set divider $source
      break
    } elseif { ![string match sg13g2_buf_* $master] } {
      break
    }
    set net [[$source findITerm A] getNet]
  }
}
if { $divider eq {} } {
  puts "FAIL no scan flop drives u_core/u_clock_reset/u_div2_buffer/u_buffer/A, so the clock divider is not found"
  exit 1
}

set checked 0
set failures {}
set divider_tied 0
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if { $sce eq "NULL" || $sce eq "" } {
    continue
  }
  incr checked
  set net [$sce getNet]
  if { $net eq "NULL" } {
    lappend failures "[$inst getName]: SCE unconnected"
    continue
  }
  set source [net_source $net]
  if { $inst eq $divider } {
    set driver [driver_of $net]
    if { $driver ne "" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo" } {
      set divider_tied 1
    } elseif { $source ne "scan_en" } {
      lappend failures "[$inst getName] (clock divider): SCE from $source"
    }
  } elseif { $source ne "scan_en" } {
    lappend failures "[$inst getName]: SCE from $source"
  }
}

set buffers 0
foreach name [array names settled] {
  if { $settled($name) eq "scan_en" } {
    incr buffers
  }
}
if { $checked == 0 } {
  puts "FAIL no scan flop found"
  exit 1
}
foreach failure [lrange $failures 0 19] {
  puts "  $failure"
}
if { [llength $failures] > 0 } {
  puts "FAIL [llength $failures] of $checked SCE pins are not driven from scan_en through buffers"
  exit 1
}
if { $divider_tied } {
  puts "PASS $checked SCE pins: [expr {$checked - 1}] driven from scan_en through buffers ($buffers nets),\
    that of the clock divider [$divider getName] tied low"
} else {
  puts "PASS $checked SCE pins, all driven from scan_en through buffers ($buffers nets)"
}
