# Cell list of one database

# Read the database
read_db $::env(DUMP_ODB)
set channel [open $::env(DUMP_OUT) w]

# Write each cell's name and master
foreach inst [[ord::get_db_block] getInsts] {
  puts $channel "[$inst getName] [[$inst getMaster] getName]"
}
close $channel
puts "cell_origin_dump: [llength [[ord::get_db_block] getInsts]] cells from $::env(DUMP_ODB)"
