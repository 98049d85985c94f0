source [file join [file dirname [info script]] load.tcl]

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  puts "\[ERROR\] the die does not start at the origin"
  exit 1
}

set raw [file join $::env(OBJECTS_DIR) link_tx_abstract.lef]
write_abstract_lef -bloat_occupied_layers $raw

# The die less a set of windows, as rectangles in database units. The windows that span
# each horizontal slab are cut out of it, and a slab cut like the one below it extends
# that one's rectangles.
proc obstruction_rects {width height windows} {
  set ys [list 0 $height]
  foreach window $windows {
    lassign $window x1 y1 x2 y2
    lappend ys [expr {max(0, min($height, $y1))}] [expr {max(0, min($height, $y2))}]
  }
  set ys [lsort -integer -unique $ys]
  set rects {}
  set open {}
  set previous ""
  for {set i 0} {$i < [llength $ys] - 1} {incr i} {
    set bottom [lindex $ys $i]
    set top [lindex $ys [expr {$i + 1}]]
    set cuts {}
    foreach window $windows {
      lassign $window x1 y1 x2 y2
      if {$y1 <= $bottom && $y2 >= $top} {
        lappend cuts [list [expr {max(0, $x1)}] [expr {min($width, $x2)}]]
      }
    }
    set spans {}
    set x 0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut x1 x2
      if {$x1 > $x} {
        lappend spans [list $x $x1]
      }
      set x [expr {max($x, $x2)}]
    }
    if {$x < $width} {
      lappend spans [list $x $width]
    }
    if {$spans eq $previous} {
      set open [lmap rect $open {lreplace $rect 3 3 $top}]
    } else {
      lappend rects {*}$open
      set open [lmap span $spans {list [lindex $span 0] $bottom [lindex $span 1] $top}]
      set previous $spans
    }
  }
  lappend rects {*}$open
  return $rects
}

proc bloat {box margin} {
  list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# windows for the pins
# A signal pin on M4 or M5 keeps a window of the layer's spacing along the die edge, and
# none inwards, where its wire goes on. The supply straps on M9 keep one of the layer's
# widest spacing (1.0 um), since the straps and the obstruction between them are wide.
proc edge_window {box margin} {
  global width height
  lassign [bloat $box $margin] x1 y1 x2 y2
  if {[$box xMin] == 0} {
    set x2 [$box xMax]
  } elseif {[$box xMax] == $width} {
    set x1 [$box xMin]
  } elseif {[$box yMin] == 0} {
    set y2 [$box yMax]
  } elseif {[$box yMax] == $height} {
    set y1 [$box yMin]
  } else {
    return {}
  }
  return [list $x1 $y1 $x2 $y2]
}

set windows {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set name [$layer getName]
      if {$name eq "M9"} {
        dict lappend windows $name [bloat $box [expr {int(round($micron * 1.0))}]]
        continue
      }
      set window [edge_window $box [$layer getSpacing]]
      if {$window eq ""} {
        puts "\[ERROR\] pin [$bterm getName] on $name is not on the die edge"
        exit 1
      }
      dict lappend windows $name $window
    }
  }
}

# M7 tracks kept free
# The floorplan blocks every third M7 track with a routing blockage as wide as a wire.
# Each is left open here with the layer's spacing on both sides, over the whole die height.
set m7 [$tech findLayer M7]
set reserved 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} {
    continue
  }
  if {[$box getDX] != [$m7 getWidth] || [$box yMin] > 0 || [$box yMax] < $height} {
    puts "\[ERROR\] M7 blockage at [$box xMin] [$box yMin] [$box xMax] [$box yMax] is no reserved track"
    exit 1
  }
  dict lappend windows M7 [list [expr {[$box xMin] - [$m7 getSpacing]}] 0 [expr {[$box xMax] + [$m7 getSpacing]}] $height]
  incr reserved
}
if {$reserved == 0} {
  puts "\[ERROR\] no M7 routing blockage in $::env(FLOW_INPUT)"
  exit 1
}
puts "reserved M7 tracks: $reserved"

# obstructions
# M1 to M7 are written with the width of a single wire for their spacing, because the
# technology LEF has USEMINSPACING OBS OFF and an obstruction over the whole die would
# otherwise demand the spacing of a wide wire at every pin and free track. Under them the
# layout has wires of that width only, and wider power straps only away from the
# windows. M8 and M9 carry wide straps and keep the spacing of their real width.
proc um {value} {
  global micron
  return [format %.3f [expr {double($value) / $micron}]]
}
set obs "  OBS\n"
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set layer [$tech findLayer $name]
  set rule [expr {$name in {M8 M9} ? "" : " DESIGNRULEWIDTH [um [$layer getWidth]]"}]
  append obs "    LAYER $name$rule ;\n"
  set rects [obstruction_rects $width $height [expr {[dict exists $windows $name] ? [dict get $windows $name] : {}}]]
  foreach rect $rects {
    append obs "      RECT [join [lmap value $rect {um $value}]] ;\n"
  }
  puts "$name obstruction rectangles: [llength $rects]"
}
append obs "  END\n"

# abstract with the obstructions replaced
set file [open $raw]
set text [read $file]
close $file
set start [string first "\n  OBS\n" $text]
set end [string first "\nEND link_tx\n" $text]
if {$start < 0 || $end < $start} {
  puts "\[ERROR\] no obstruction section in $raw"
  exit 1
}
set lef [file join $::env(VIEWS_DIR) link_tx.lef]
set file [open $lef w]
puts -nonewline $file "[string range $text 0 $start]$obs[string range $text $end+1 end]"
close $file
puts "written $lef"
