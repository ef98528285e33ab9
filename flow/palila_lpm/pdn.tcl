source [file join [file dirname [info script]] setup.tcl]

read_db [file join $results_dir 1_floorplan.odb]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SUPPLY NETS
# The rule for the switched banks comes first: a pin takes the net of the first rule it matches.
add_global_connection -net VDD_SW -inst_pattern {u_bank[4-7]} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lpm_bank"} {
    puts "[$inst getName]: VDD pin on [[[$inst findITerm VDD] getNet] getName]"
  }
}

# M8 and M9 have no resistance in the platform, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# SWITCHED REGION
# The region holds the north row, its channels and margins, from the top of the channel
# between the rows to the die edge. It starts at the core's west edge like the core grid,
# so that the M9 straps of both grids stand in line.
set core [$block getCoreArea]
set die [$block getDieArea]
set north_floor [$die yMax]
foreach inst [$block getInsts] {
  if {[regexp {u_bank[4-7]$} [$inst getName]]} {
    set north_floor [expr {min($north_floor, [[$inst getBBox] yMin])}]
  }
}
set halo_dbu [expr {round(1.08 * $dbu)}]
set switched_floor [expr {$north_floor - $halo_dbu}]
set region [odb::dbRegion_create $block SWITCHED]
odb::dbBox_create $region [$core xMin] $switched_floor [$core xMax] [$die yMax]

set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name SWITCHED -region SWITCHED -power VDD_SW -ground VSS

# STRIP AND CHANNELS
# The rails join M7 through stacked vias, with no M5 or M6 straps, so that M2 to M6 stay free
# for the wires along the strip. The stacks' V6 cuts are spread to 0.078 um, like those onto the
# partitions' pins, because the default array breaks the deck's cut spacing. M8 and M9 carry
# most of the drop from the bumps, so their straps are as wide as the deck allows (2 um), at
# a 12.5 um pitch.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch 12.5 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 12.5 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# NORTH ROW MESH
define_pdn_grid -name switched -voltage_domains SWITCHED -pins {M9}
add_pdn_stripe -grid switched -layer M8 -width 2.0 -pitch 12.5 -offset 5.0
add_pdn_stripe -grid switched -layer M9 -width 2.0 -pitch 12.5 -offset 5.0
add_pdn_connect -grid switched -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# M7 straps cross the partitions' M6 supply pins. The V6 cuts are spread to 0.078 um, because
# the default array breaks the cut spacing rule of the DRC deck.
foreach {name domain instances} {
  south_banks CORE {u_bank[0-3]}
  north_banks SWITCHED {u_bank[4-7]}
} {
  define_pdn_grid -name $name -macro -instances $instances -voltage_domains $domain \
    -grid_over_boundary -halo 0.5
  add_pdn_stripe -grid $name -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $name -layers {M7 M8}
}

pdngen

# GROUND ACROSS THE REGION EDGE
# The region's grid stops 1 um short of the core grid, which leaves the two halves of VSS
# joined by a single strap at most. Each pair of VSS straps on M9 that meet at the edge is
# joined by a piece of strap.
set vss [$block findNet VSS]
set m9 [[ord::get_db_tech] findLayer M9]
set below {}
set above {}
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m9} {
      continue
    }
    if {[$box yMax] <= $switched_floor} {
      dict set below [$box xMin] [list [$box xMax] [$box yMax]]
    } elseif {[$box yMin] >= $switched_floor} {
      dict set above [$box xMin] [list [$box xMax] [$box yMin]]
    }
  }
}
set bridge [odb::dbSWire_create $vss ROUTED]
set bridges 0
dict for {x_min lower} $below {
  if {![dict exists $above $x_min]} {
    continue
  }
  lassign $lower x_max y_low
  set y_high [lindex [dict get $above $x_min] 1]
  odb::dbSBox_create $bridge $m9 $x_min $y_low $x_max $y_high STRIPE
  incr bridges
}
puts "joined $bridges VSS straps across the region edge"

# CHECKS
foreach net {VDD VDD_SW VSS} {
  check_power_grid -net $net
}

# BUMPS
# Each rail has bumps 50 um apart on its own M9 straps, VDD_SW over the north row only. VSS
# rows sit halfway between the supply rows, so that no two 16 um pads touch. Sign-off takes
# five points along the strap under each pad as its feed points. A strap whose pad would reach
# past the die's edge gets no bumps: the west VSS strap at 6.08 um would put its pads 1.92 um
# outside.
set bump_pitch [expr {round(50.0 * $dbu)}]
set pad_reach [expr {round(7.0 * $dbu)}]
set pad_half [expr {round(8.0 * $dbu)}]
set bump_file [open [file join $results_dir bumps.txt] w]
set sources_file [open [file join $results_dir bump_sources.toml] w]
puts $bump_file "# net layer x_um y_um"
foreach net {VDD VDD_SW VSS} {
  set phase [expr {$net eq "VSS" ? 0 : $bump_pitch / 2}]
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9 && [$box getDY] > $bump_pitch} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  set points {}
  set first_x [lindex [lsort -integer -index 0 $straps] 0 0]
  foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap x y_min y_max
    if {($x - $first_x) % $bump_pitch != 0} {
      continue
    }
    if {$x - $pad_half < [$die xMin] || $x + $pad_half > [$die xMax]} {
      continue
    }
    set y [expr {$phase + $bump_pitch * int(ceil(double($y_min + $pad_reach - $phase) / $bump_pitch))}]
    for {} {$y + $pad_reach <= $y_max} {incr y $bump_pitch} {
      puts $bump_file [format "%s M9 %.3f %.3f" $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      foreach offset {-7.0 -3.5 0.0 3.5 7.0} {
        lappend points [format {["M9", %.3f, %.3f]} [expr {$x / double($dbu)}] [expr {$y / double($dbu) + $offset}]]
      }
    }
  }
  puts $sources_file "sources.$net = \[[join $points {, }]\]"
}
close $bump_file
close $sources_file

write_db [file join $results_dir 2_pdn.odb]
write_def [file join $results_dir 2_pdn.def]
