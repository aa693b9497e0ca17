# Tile builds that the hand-off must refuse
#
# Writes a stand-in tile build of small text files under DIR, each holding
# only the line that the collection looks for. Case missing leaves out the
# FF SPEF; case stale dates the GDS an hour before the database; case changed
# edits the DEF after the GDS stage's stamp was written.

if {[llength $argv] != 2 || [lindex $argv 0] ni {missing stale changed}} {
  puts stderr "usage: tclsh tests/cases/handoff_bad.tcl missing|stale|changed DIR"
  exit 2
}
lassign $argv case dir

proc write_file {path text {binary 0}} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  if {$binary} { fconfigure $channel -translation binary }
  puts -nonewline $channel $text
  close $channel
}

# Write the database and the views
write_file $dir/final.odb "stand-in database\n"
write_file $dir/final.def "DESIGN cms_tile ;\n"
write_file $dir/final.gds "\x00\x06\x00\x02\x00\x03" 1
write_file $dir/final.v "module cms_tile (clk);\n  input clk;\nendmodule\n"
write_file $dir/views/cms_tile.lef [join {
  "MACRO cms_tile"
  "  SIZE 10 BY 15 ;"
  "  PIN clk"
  "    DIRECTION INPUT ;"
  "    PORT"
  "      LAYER M4 ;"
  "        RECT 9.76 7.0 10 7.024 ;"
  "    END"
  "  END clk"
  "END cms_tile"
  ""
} \n]
foreach corner {SS TT FF} {
  write_file $dir/views/cms_tile_$corner.lib "library (cms_tile_$corner) {\n  cell (\"cms_tile\") {\n  }\n}\n"
  if {$case eq "missing" && $corner eq "FF"} continue
  write_file $dir/spef/cms_tile_$corner.spef "*SPEF \"ieee 1481-1999\"\n*DESIGN \"cms_tile\"\n"
}

# Stamp the GDS stage's input, as the flow does
write_file $dir/stamps/gds [exec sha256sum $dir/final.def]\n
if {$case eq "changed"} {
  write_file $dir/final.def "DESIGN cms_tile ;\nEND DESIGN\n"
}

# Date the GDS before the database
if {$case eq "stale"} {
  file mtime $dir/final.gds [expr {[file mtime $dir/final.odb] - 3600}]
}
puts "handoff_bad: $case tile build in $dir"
