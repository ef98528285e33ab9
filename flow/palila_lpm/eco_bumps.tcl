source [file join [file dirname [info script]] setup.tcl]

# SUPPLY LAYERS ON THE ROUTED TOP
# The routed top gets one bump array of 50 um pitch. Only M8, V8, M9 and the supply pins change: every
# cell, fill cell, wire and via on M1 to M7 stays as it is.
set bump_start [input_path BUMP_START build/palila_lpm/final.odb]
set bump_netlist [input_path BUMP_NETLIST build/palila_lpm/final.v]
set bump_map [input_path BUMP_MAP eco/bump_map.txt]
set bump_dir [input_path BUMP_DIR build/bumps]
file mkdir $bump_dir

read_db $bump_start
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set supply_nets {VDD VDD_SW VSS}

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# BUMP ARRAY
set sites {}
set channel [open $bump_map]
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    origin { lassign [lrange $words 1 2] origin_x origin_y }
    pitch { set pitch [lindex $words 1] }
    columns { set columns [lindex $words 1] }
    rows { set rows [lindex $words 1] }
    pad { set pad [lindex $words 1] }
    row {
      set row [lindex $words 1]
      set nets [lrange $words 2 end]
      if {[llength $nets] != $columns} {
        error "bump map row $row has [llength $nets] sites, not $columns"
      }
      set column 0
      foreach net $nets {
        if {$net ne "-"} {
          if {$net ni $supply_nets} {
            error "bump map row $row: unknown rail $net"
          }
          lappend sites [list $net [expr {$origin_x + $pitch * $column}] [expr {$origin_y + $pitch * $row}]]
        }
        incr column
      }
    }
    default { error "bump map: cannot read '$line'" }
  }
}
close $channel
puts "bump array: [llength $sites] sites, origin ($origin_x, $origin_y) um, pitch $pitch um"

# SWITCHED REGION
# The north row's rail stops at the region's floor, as in the original grid.
set region [$block findRegion SWITCHED]
set switched_floor [[lindex [$region getBoundaries] 0] yMin]

# OLD SUPPLY LAYERS
# Every M9 shape of the rails goes, with the V8 vias and the supply pins on M9. The V7 vias stay, since
# a V7 via is drawn on M7 too, which stays exactly as routed. The M8 straps under them stay
# on their tracks and are drawn again across the whole core, so that the pads at the edges reach them.
set removed [dict create M8 0 M9 0 V8 0]
set old_m8 {}
set m9_low [$core yMax]
set m9_high [$core yMin]
foreach name $supply_nets {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getTopLayer] getName] eq "M9"} {
          dict incr removed V8
          odb::dbSBox_destroy $box
        }
      } elseif {[$box getTechLayer] eq $m9} {
        set m9_low [expr {min($m9_low, [$box yMin])}]
        set m9_high [expr {max($m9_high, [$box yMax])}]
        dict incr removed M9
        odb::dbSBox_destroy $box
      } elseif {[$box getTechLayer] eq $m8} {
        lappend old_m8 [list [expr {([$box yMin] + [$box yMax]) / 2}] $name [$core xMin] [$core xMax]]
        dict incr removed M8
        odb::dbSBox_destroy $box
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
puts "removed: $removed"
puts "M8 tracks kept: [llength $old_m8]"

# TRACKS
# M8 and M9 straps are 2 um wide on tracks 3.125 um apart, the rails alternating, so each rail has
# twice the metal of the original mesh and every gap is 1.125 um (the deck asks 1 um beside wide
# metal). The M9 tracks run through the bump sites, 16 tracks to the site pitch with a site on a VSS
# track, and span the original straps' height.
set track_pitch 3.125
set half_width [um 1.0]
set floor_gap [um 0.54]
proc supply_at {y} {
  return [expr {$y >= $::switched_floor ? "VDD_SW" : "VDD"}]
}

set m9_tracks {}
set first [expr {int(ceil(([$core xMin] / double($dbu) + 1.0 - $origin_x) / $track_pitch))}]
set last [expr {int(floor(([$core xMax] / double($dbu) - 1.0 - $origin_x) / $track_pitch))}]
for {set k $first} {$k <= $last} {incr k} {
  set x [um [expr {$origin_x + $k * $track_pitch}]]
  if {$k % 2 == 0} {
    set segments [list [list $m9_low $m9_high VSS]]
  } else {
    set segments [list [list $m9_low [expr {$switched_floor - $floor_gap}] VDD] \
                       [list [expr {$switched_floor + $floor_gap}] $m9_high VDD_SW]]
  }
  dict set m9_tracks $k [list $x $segments]
}

# M8 gets a strap in the middle of every gap between two of the original straps, on the rail of the strap
# below it where that rail may run there.
proc rail_fits {name y} {
  switch -- $name {
    VDD { return [expr {$y + $::half_width <= $::switched_floor - $::floor_gap}] }
    VDD_SW { return [expr {$y - $::half_width >= $::switched_floor + $::floor_gap}] }
    default { return 1 }
  }
}
set old_m8 [lsort -integer -index 0 $old_m8]
set m8_tracks {}
foreach strap $old_m8 {
  lassign $strap y name x_min x_max
  lappend m8_tracks [list $y $name $x_min $x_max original]
}
foreach lower [lrange $old_m8 0 end-1] upper [lrange $old_m8 1 end] {
  lassign $lower y_low name_low x_min_low x_max_low
  lassign $upper y_high name_high x_min_high x_max_high
  set y [expr {($y_low + $y_high) / 2}]
  if {$y_high - $y_low < 2 * (2 * $half_width) + 2 * [um 1.0]
      || $y - $half_width < $m9_low || $y + $half_width > $m9_high} {
    continue
  }
  set name VSS
  foreach candidate [list $name_low $name_high] {
    if {[rail_fits $candidate $y]} {
      set name $candidate
      break
    }
  }
  lappend m8_tracks [list $y $name [expr {max($x_min_low, $x_min_high)}] [expr {min($x_max_low, $x_max_high)}] added]
}
set m8_tracks [lsort -integer -index 0 $m8_tracks]

# BUMP PADS
# Under each pad the five M9 tracks carry the site's rail. A track of another rail is cut 8 um each side
# of the site's centre, and a finger of the site's rail fills the cut with 1.1 um to spare at each end.
set finger_half [um 6.9]
set cut_half [um 8.0]
set pad_tracks 2
foreach site $sites {
  lassign $site net x y
  set centre [expr {round(($x - $origin_x) / $track_pitch)}]
  set y_dbu [um $y]
  for {set k [expr {$centre - $pad_tracks}]} {$k <= $centre + $pad_tracks} {incr k} {
    lassign [dict get $m9_tracks $k] x_track segments
    set kept {}
    set inside 0
    foreach segment $segments {
      lassign $segment low high owner
      if {$low <= $y_dbu && $y_dbu <= $high} {
        set inside 1
      }
      if {$owner eq $net || $high <= $y_dbu - $cut_half || $low >= $y_dbu + $cut_half} {
        lappend kept $segment
        continue
      }
      if {$low < $y_dbu - $cut_half} {
        lappend kept [list $low [expr {$y_dbu - $cut_half}] $owner]
      }
      if {$high > $y_dbu + $cut_half} {
        lappend kept [list [expr {$y_dbu + $cut_half}] $high $owner]
      }
      lappend kept [list [expr {$y_dbu - $finger_half}] [expr {$y_dbu + $finger_half}] $net]
    }
    if {!$inside} {
      error "bump $net at ($x, $y) um: track $k has no strap under the pad"
    }
    dict set m9_tracks $k [list $x_track [lsort -integer -index 0 $kept]]
  }
}

# CROSSINGS
# A V8 array stands wherever an M8 and an M9 strap of one rail cross in full. An M9 piece that crosses
# no strap of its rail is left out, and a pad finger must cross one.
set crossings {}
set m8_used {}
dict for {k m9_track} $m9_tracks {
  lassign $m9_track x segments
  set index 0
  foreach segment $segments {
    lassign $segment low high owner
    set points {}
    foreach track $m8_tracks {
      lassign $track y name x_min x_max
      if {$name eq $owner && $low <= $y - $half_width && $y + $half_width <= $high
          && $x_min <= $x - $half_width && $x + $half_width <= $x_max} {
        lappend points [list $x $y]
        dict set m8_used $y 1
      }
    }
    dict set crossings $k $index $points
    incr index
  }
}

# STRAPS AND VIAS
set swires {}
foreach name $supply_nets {
  dict set swires $name [odb::dbSWire_create [$block findNet $name] ROUTED]
}
set added [dict create M8 0 M9 0 V8 0]
set dropped 0
foreach track $m8_tracks {
  lassign $track y name x_min x_max origin
  if {$origin eq "added" && ![dict exists $m8_used $y]} {
    incr dropped
    continue
  }
  odb::dbSBox_create [dict get $swires $name] $m8 $x_min [expr {$y - $half_width}] $x_max \
    [expr {$y + $half_width}] STRIPE
  dict incr added M8
}
set via_m8 [$block findVia via8_9_2000_2000_17_18_114_114]
if {$via_m8 eq "NULL"} {
  error "the start database lacks the grid's V8 via array"
}
dict for {k m9_track} $m9_tracks {
  lassign $m9_track x segments
  set index 0
  foreach segment $segments {
    lassign $segment low high name
    set points [dict get $crossings $k $index]
    incr index
    if {[llength $points] == 0} {
      if {$high - $low == 2 * $finger_half} {
        error "pad finger of $name at x [expr {$x / double($dbu)}] um crosses no M8 strap of its rail"
      }
      incr dropped
      continue
    }
    odb::dbSBox_create [dict get $swires $name] $m9 [expr {$x - $half_width}] $low \
      [expr {$x + $half_width}] $high STRIPE
    dict incr added M9
    foreach point $points {
      odb::dbSBox_create [dict get $swires $name] $via_m8 {*}$point STRIPE
      dict incr added V8
    }
  }
}
puts "added: $added"
puts "left out: $dropped M8 or M9 pieces that cross no strap of their rail"

# SUPPLY PINS AND BUMP LIST
# Each bump is a pin of its rail over the five fingers under its pad. Sign-off feeds each rail at five
# points along every finger.
set bump_file [open [file join $bump_dir bumps.txt] w]
set sources_file [open [file join $bump_dir bump_sources.toml] w]
puts $bump_file "# net layer x_um y_um"
foreach name $supply_nets {
  set bterm [lindex [[$block findNet $name] getBTerms] 0]
  set points {}
  foreach site $sites {
    lassign $site net x y
    if {$net ne $name} {
      continue
    }
    puts $bump_file [format "%s M9 %.3f %.3f" $net $x $y]
    set bpin [odb::dbBPin_create $bterm]
    set centre [expr {round(($x - $origin_x) / $track_pitch)}]
    for {set k [expr {$centre - $pad_tracks}]} {$k <= $centre + $pad_tracks} {incr k} {
      set x_track [lindex [dict get $m9_tracks $k] 0]
      odb::dbBox_create $bpin $m9 [expr {$x_track - $half_width}] [expr {[um $y] - $finger_half}] \
        [expr {$x_track + $half_width}] [expr {[um $y] + $finger_half}]
      foreach offset {-6.0 -3.0 0.0 3.0 6.0} {
        lappend points [format {["M9", %.3f, %.3f]} [expr {$x_track / double($dbu)}] [expr {$y + $offset}]]
      }
    }
    $bpin setPlacementStatus FIRM
  }
  puts $sources_file "sources.$name = \[[join $points {, }]\]"
}
close $bump_file
close $sources_file

# CHECKS
foreach name $supply_nets {
  check_power_grid -net $name
}

write_db [file join $bump_dir final.odb]
write_def [file join $bump_dir final.def]
file copy -force $bump_netlist [file join $bump_dir final.v]
