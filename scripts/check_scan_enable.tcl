# Scan enable check: every SCE pin hangs on scan_en through buffers alone
# The constraints cut the paths into SCD wherever scan_en is held at 0, which
# is sound only while no gate, tie cell or other port drives an SCE.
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

set checked 0
set failures {}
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
  if { $source ne "scan_en" } {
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
puts "PASS $checked SCE pins, all driven from scan_en through buffers ($buffers nets)"
