source [file join [file dirname [info script]] setup.tcl]

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $bank_lef
read_verilog $netlist
link_design palila_lpm

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set bank_master [[ord::get_db] findMaster lpm_bank]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# PARTITION PINS
# The rows face each other's pins only if every signal pin lies on the partition's south edge.
set pin_reach 0
foreach mterm [$bank_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape yMin] != 0} {
        error "lpm_bank pin [$mterm getName] is not on the south edge"
      }
      set pin_reach [expr {max($pin_reach, [$shape yMax])}]
    }
  }
}

# DIE FROM THE PARTITION SIZE
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Partition corners sit on a grid of eight sites (nine M5 tracks), so that the partitions'
# pins stay on the top's tracks and the cut rows end on whole sites.
set column_grid 0.432
set row_height 0.270
set channel 10.0
set edge_margin 6.0
set strip_height 35.0
set core_margin 1.08

set column_step [snap_up [expr {$bank_width + $channel}] $column_grid]
set row_step [snap_up [expr {$bank_height + $channel}] $row_height]
set west_x [snap_up $edge_margin $column_grid]
set south_y [snap_up $strip_height $row_height]
set north_y [expr {$south_y + $row_step}]
set die_width [snap_up [expr {2 * $west_x + 3 * $column_step + $bank_width}] 0.054]
set die_height [snap_up [expr {$north_y + $bank_height + $edge_margin}] $row_height]
foreach gap [list [expr {$column_step - $bank_width}] [expr {$row_step - $bank_height}]] {
  if {$gap > 12.0} {
    error [format "a channel of %.3f um is over the limit of 12 um" $gap]
  }
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source [file join $platform openRoad make_tracks.tcl]

# PARTITIONS
# Banks 0 to 3 form the south row and banks 4 to 7 the north row, west to east, all unmirrored.
set halo 1.08
set halo_dbu [expr {round($halo * $dbu)}]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lpm_bank"} {
    continue
  }
  regexp {(\d+)$} [$inst getName] -> index
  set x [expr {$west_x + ($index % 4) * $column_step}]
  set y [expr {$index < 4 ? $south_y : $north_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  lappend banks $inst
}
if {[llength $banks] != 8} {
  error "expected 8 lpm_bank instances, found [llength $banks]"
}

# ROWS
# Rows remain only in the strip and in the channel between the rows. The north row is on the
# switched supply, while the top's cells are all always on. The channels of the south row are
# routing corridors: a partition beside one takes no wire across it but on M7, so every net of
# a cell in the channel must leave through the channel's 10 um ends. Placement drew the
# broadcast registers and their buffers into the centre channel, and 905 nets then had to
# cross ends that hold 819 tracks.
cut_rows -halo_width_x $halo -halo_width_y $halo
set row_height_dbu [expr {round($row_height * $dbu)}]
set south_band [list [expr {round(($south_y - $halo) * $dbu)}] [expr {round(($south_y + $bank_height + $halo) * $dbu)}]]
set north_floor [expr {round(($north_y - $halo) * $dbu)}]
foreach row [$block getRows] {
  set row_bottom [lindex [$row getOrigin] 1]
  set row_top [expr {$row_bottom + $row_height_dbu}]
  if {$row_top > $north_floor || ($row_top > [lindex $south_band 0] && $row_bottom < [lindex $south_band 1])} {
    odb::dbRow_destroy $row
  }
}
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# BLOCKAGES OVER THE PARTITIONS
# The top routes only on M7 over a partition. The obstructions start above the partition's
# pin shapes on its south edge, so that the pins keep their access from the channel below.
set pin_clearance [expr {$pin_reach + round(0.5 * $dbu)}]

foreach inst $banks {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
  foreach name {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
      [$box xMin] [expr {[$box yMin] + $pin_clearance}] [$box xMax] [$box yMax]
  }
}

# The channels of the south row, and its margins at the die edges, get blockages as well.
set south_row {}
foreach inst $banks {
  set box [$inst getBBox]
  if {[$box yMin] == round($south_y * $dbu)} {
    lappend south_row [list [$box xMin] [$box xMax]]
  }
}
set south_row [lsort -integer -index 0 $south_row]
set core [$block getCoreArea]
set edges [list [$core xMin]]
foreach bank $south_row {
  lappend edges {*}$bank
}
lappend edges [$core xMax]
foreach {x_min x_max} $edges {
  odb::dbBlockage_create $block $x_min [lindex $south_band 0] $x_max [lindex $south_band 1]
}

# PINS
# Lookups enter at the west end of the strip and results leave at its east end. The AHB-Lite,
# power-manager, scan, clock and reset ports share the middle of the south edge, with clk at
# its centre.
set strip_top [expr {$south_y - $halo}]
set centre_x [expr {$die_width / 2.0}]
set south_span 90.0

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}

set south_ports {}
foreach pattern {h* pm_* scan_* rst_n} {
  lappend south_ports {*}[port_names $pattern]
}

place_pin -pin_name clk -layer M5 -location [list $centre_x 0] -force_to_die_boundary
set_io_pin_constraint -pin_names [port_names lkup_*] -region left:$core_margin-$strip_top
set_io_pin_constraint -pin_names [port_names res_*] -region right:$core_margin-$strip_top
set_io_pin_constraint -pin_names $south_ports \
  -region bottom:[expr {$centre_x - $south_span}]-[expr {$centre_x + $south_span}]
place_pins -hor_layers M4 -ver_layers M5

# REPORT
puts [format "die %.3f x %.3f um, partition %.3f x %.3f um" $die_width $die_height $bank_width $bank_height]
puts [format "channels %.3f um in a row, %.3f um between rows, strip %.3f um" \
  [expr {$column_step - $bank_width}] [expr {$row_step - $bank_height}] $south_y]
foreach inst $banks {
  set box [$inst getBBox]
  puts [format "%-8s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# SCAN FLOPS
source [file join $root flow palila_lpm scan.tcl]
top_scan_swap
top_scan_gates

write_db [file join $results_dir 1_floorplan.odb]
write_def [file join $results_dir 1_floorplan.def]
