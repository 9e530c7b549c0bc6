# Nets named as instances
# Verilog keeps nets and instances in one name space, and Verilator stops on a netlist
# where an instance and a net share a name ("Instance has the same name as variable").
# flow/link_ready.tcl names the new nets of the rx_ready output stage after their cells
# (rx_ready_force_n, rx_ready_nand) and insert_buffer there takes one name for both, so
# before a netlist is written each such net takes the suffix _net (then _net2 and so on
# while that name is taken). Returns the number of nets renamed.
proc rename_nets_named_as_instances { block } {
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$block findInst $name] eq "NULL" } {
      continue
    }
    set new ${name}_net
    set count 1
    while { [$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL" } {
      incr count
      set new ${name}_net$count
    }
    if { ![$net rename $new] } {
      utl::error FLW 1018 "Net $name could not be renamed $new."
    }
    incr renamed
  }
  return $renamed
}
