# NETLIST_DB=6_final.odb NETLIST_OUT=level.v openroad -no_init -exit scripts/write_netlist.tcl
# the flow's final netlist leaves out the antenna diodes, while its SPEF routes wire through their pins, so
# a reader of both loses every load beyond a diode: this netlist keeps them and drops only cells with no
# signal pins (filler, taps)
read_db $::env(NETLIST_DB)

set dropped {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals || [$master getType] in {COVER COVER_BUMP RING PAD_SPACER CORE_SPACER CORE_WELLTAP}} {
      lappend dropped [$master getName]
    }
  }
}

set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
    incr diodes
  }
}
write_verilog -remove_cells $dropped $::env(NETLIST_OUT)
puts "netlist $::env(NETLIST_OUT): $diodes antenna diodes kept"
