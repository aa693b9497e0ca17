# Netlist of a placed database for the scan shift check

read_db $::env(NETLIST_ODB)

# Leave out the cells that have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] ||
        [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
file mkdir [file dirname $::env(NETLIST_OUT)]
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "placed_netlist: $::env(NETLIST_ODB) written to $::env(NETLIST_OUT)"
