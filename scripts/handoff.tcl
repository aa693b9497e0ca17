# Hand-off views of one level

if {[llength $argv] != 3} {
  puts stderr "usage: tclsh scripts/handoff.tcl LEVEL BUILD_DIR HANDOFF_DIR"
  exit 2
}
lassign $argv level build_dir handoff_dir

proc fail {message} {
  puts stderr "handoff: $::level: FAIL, $message"
  exit 1
}

# Read the start of a file, at most a few megabytes
proc head_of {path {bytes 4000000}} {
  set channel [open $path rb]
  set text [read $channel $bytes]
  close $channel
  return $text
}

proc sha256 {path} {
  return [lindex [exec sha256sum $path] 0]
}

# List the views: kind, name in the hand-off, source, text the source must hold
# The GDS is checked by its header record, the text views by a line that names
# the level, so that an empty or foreign file is refused.
set database $build_dir/final.odb
set views {}
lappend views [list gds $level.gds $build_dir/final.gds ""]
lappend views [list lef $level.lef $build_dir/views/$level.lef "MACRO $level"]
foreach corner {SS TT FF} {
  lappend views [list liberty_$corner ${level}_$corner.lib $build_dir/views/${level}_$corner.lib "cell (\"$level\")"]
}
lappend views [list netlist $level.v $build_dir/final.v "module $level"]
foreach corner {SS TT FF} {
  lappend views [list spef_$corner ${level}_$corner.spef $build_dir/spef/${level}_$corner.spef "*DESIGN \"$level\""]
}
foreach mode {func shift} {
  lappend views [list sdc_$mode $level.$mode.sdc constraints/$level.$mode.sdc "create_clock"]
}

# Check every view before copying any
# An earlier hand-off of the level is removed first, so that a failed run
# leaves none behind.
puts "handoff: $level from $build_dir"
set target $handoff_dir/$level
file delete -force $target
if {![file isfile $database]} {
  fail "no final database $database"
}
set database_time [file mtime $database]
set missing 0
foreach view $views {
  lassign $view kind name source marker
  if {![file isfile $source]} {
    puts stderr "handoff: $level: missing $kind view $source"
    incr missing
    continue
  }
  if {[file size $source] == 0} {
    fail "$kind view $source is empty"
  }
  if {$kind eq "gds"} {
    if {[head_of $source 4] ne "\x00\x06\x00\x02"} {
      fail "$kind view $source does not begin with a GDSII header record"
    }
  } elseif {[string first $marker [head_of $source]] < 0} {
    fail "$kind view $source does not contain '$marker'"
  }

  # Refuse a view older than the database, which was not written from it
  if {![string match sdc_* $kind] && [file mtime $source] < $database_time} {
    fail "$kind view $source is older than $database; make the stage that writes it again"
  }
}
if {$missing > 0} {
  fail "$missing views missing"
}

# Refuse a GDS whose inputs changed since it was streamed
# The flow's stamp of the stream-out hashes its inputs (for the top, the tile's
# GDS and abstract as well), and this target does not stream again. Its paths
# are relative to the checkout, which is the current folder.
set stamp $build_dir/stamps/gds
if {![file isfile $stamp]} {
  fail "no stamp $stamp of the GDS stage"
}
if {[catch {exec sha256sum --check --quiet $stamp} message]} {
  regsub -all {\s+} [string trim $message] " " message
  fail "the inputs of $build_dir/final.gds changed since it was streamed ($message); make the level's GDS again"
}

# Copy into a fresh folder, then put it in place
set partial $target.partial
file delete -force $partial
file mkdir $partial
foreach view $views {
  lassign $view kind name source
  puts "handoff: $level: $kind $source"
  file copy $source $partial/$name
}

# Write the pin map from the abstract
source [file join [file dirname [info script]] lef_pins.tcl]
set pin_map [lef_pin_map $partial/$level.lef]
if {[lindex $pin_map 0] ne "ok"} {
  fail "[lindex $pin_map 1] in $build_dir/views/$level.lef"
}
set channel [open $partial/pin_map.txt w]
puts $channel "# $level pins by side and layer, read from $level.lef by scripts/lef_pins.tcl"
puts -nonewline $channel [lindex $pin_map 1]
close $channel

# Write the manifest
if {[catch {exec git rev-parse HEAD} commit]} {
  set commit "(not a git checkout)"
} elseif {[catch {exec git status --porcelain --untracked-files=no} changes] || $changes ne ""} {
  append commit " with local changes"
}
set channel [open $partial/manifest.txt w]
puts $channel "# $level hand-off views, written by scripts/handoff.tcl"
puts $channel "# commit $commit"
puts $channel "# database $database sha256 [sha256 $database]"
puts $channel [format "%-12s %-24s %-64s %s" view file sha256 source]
foreach view $views {
  lassign $view kind name source
  puts $channel [format "%-12s %-24s %-64s %s" $kind $name [sha256 $partial/$name] $source]
}
puts $channel [format "%-12s %-24s %-64s %s" pin_map pin_map.txt [sha256 $partial/pin_map.txt] "$level.lef"]
close $channel

file rename $partial $target
puts "handoff: $level: PASS, [llength $views] views in $target, manifest $target/manifest.txt"
