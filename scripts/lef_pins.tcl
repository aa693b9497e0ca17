# Pins of an abstract by side and layer

# Read one abstract and tabulate its pins
# Signal pins are grouped by interface (the name up to its first underscore,
# so coreK_*, axi_*, scan_*), and each group's span along its side is given
# from the pins' centres. Supply pins are counted by shapes, with the box
# that holds them. Returns {ok TEXT}, or {error MESSAGE} on a shape that the
# table cannot place.
proc lef_pin_map {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel

  set width ""
  set pin ""
  set supply 0
  set layer ""
  set shapes {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE {
        set width [lindex $words 1]
        set height [lindex $words 3]
      }
      PIN {
        set pin [lindex $words 1]
        set supply 0
        set layer ""
        set found 0
      }
      USE {
        if {$pin ne "" && [lindex $words 1] in {POWER GROUND}} { set supply 1 }
      }
      LAYER {
        if {$pin ne ""} { set layer [lindex $words 1] }
      }
      RECT {
        if {$pin eq ""} continue
        if {$layer eq "" || $width eq ""} { return [list error "pin $pin has a shape before its layer or the outline"] }
        lappend shapes [list $pin $supply $layer {*}[lrange $words 1 4]]
        set found 1
      }
      POLYGON -
      VIA {
        if {$pin ne ""} { return [list error "pin $pin has a [lindex $words 0] shape, which is not read"] }
      }
      END {
        if {$pin ne "" && [lindex $words 1] eq $pin} {
          if {!$found} { return [list error "pin $pin has no shape"] }
          set pin ""
        }
      }
      OBS {
        break
      }
    }
  }
  if {$width eq ""} { return [list error "no SIZE"] }
  if {![llength $shapes]} { return [list error "no pin shapes"] }

  # Place each shape on a side, or inside the outline
  set epsilon 0.0005
  set signal {}
  set power {}
  set pins {}
  set names {}
  foreach shape $shapes {
    lassign $shape name supply layer x1 y1 x2 y2
    if {$x1 <= $epsilon} {
      set side west
      set position [expr {($y1 + $y2) / 2.0}]
    } elseif {$x2 >= $width - $epsilon} {
      set side east
      set position [expr {($y1 + $y2) / 2.0}]
    } elseif {$y1 <= $epsilon} {
      set side south
      set position [expr {($x1 + $x2) / 2.0}]
    } elseif {$y2 >= $height - $epsilon} {
      set side north
      set position [expr {($x1 + $x2) / 2.0}]
    } else {
      set side inside
      set position [expr {($x1 + $x2) / 2.0}]
    }
    if {$supply} {
      dict lappend power [list $name $layer] [list $x1 $y1 $x2 $y2]
      continue
    }
    regsub {\[[0-9]+\]$} $name "" base
    if {[regexp {^[a-z]+_n$} $base] || ![regexp {^([a-z]+[0-9]*)_} $base -> group]} {
      set group $base
    }
    dict lappend signal [list $group $side $layer] $position
    dict set names [list $group $side $layer] $name 1
    dict set pins $name 1
  }

  # Tabulate
  set text [format "outline_um %s %s\nsignal_pins %d\n" $width $height [dict size $pins]]
  append text [format "%-10s %-6s %-5s %5s %9s %9s\n" group side layer pins from_um to_um]
  set rows {}
  dict for {key positions} $signal {
    lassign $key group side layer
    set sorted [lsort -real $positions]
    set order [lsearch {west east south north inside} $side]
    lappend rows [list $order [lindex $sorted 0] \
      [format "%-10s %-6s %-5s %5d %9.3f %9.3f" $group $side $layer [dict size [dict get $names $key]] \
        [lindex $sorted 0] [lindex $sorted end]]]
  }
  foreach row [lsort -index 1 -real [lsort -index 0 -integer $rows]] {
    lappend by_side([lindex $row 0]) [lindex $row 2]
  }
  foreach order [lsort -integer [array names by_side]] {
    append text [join $by_side($order) \n] \n
  }
  append text [format "%-10s %-5s %6s %9s %9s %9s %9s\n" supply layer shapes x_from_um y_from_um x_to_um y_to_um]
  dict for {key boxes} $power {
    lassign $key name layer
    set box [lindex $boxes 0]
    foreach other $boxes {
      set box [list [expr {min([lindex $box 0], [lindex $other 0])}] [expr {min([lindex $box 1], [lindex $other 1])}] \
        [expr {max([lindex $box 2], [lindex $other 2])}] [expr {max([lindex $box 3], [lindex $other 3])}]]
    }
    append text [format "%-10s %-5s %6d %9.3f %9.3f %9.3f %9.3f\n" $name $layer [llength $boxes] {*}$box]
  }
  return [list ok $text]
}
