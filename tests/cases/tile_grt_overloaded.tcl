# Routed tile with one net overloaded past the flow's fanout limit

read_db $::env(CHECK_SOURCE_ODB)
set block [ord::get_db_block]

# Move the loads of further nets onto the first buffered signal net
set target ""
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {$driver eq "" || [llength $loads] < 2} continue
  if {$target eq ""} {
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set target $net
    continue
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $target
    incr moved
  }
  if {$moved >= 60} break
}
puts "Moved $moved loads onto [$target getName]"
write_db $::env(CHECK_ODB)
