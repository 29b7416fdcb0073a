read_db $::env(TOP_START)
set block [ord::get_db_block]

# supplies
foreach net {VDD VDD_SW VSS} {
  if {[$block findNet $net] eq "NULL"} {
    set supply [odb::dbNet_create $block $net]
    $supply setSpecial
    $supply setSigType [expr {$net eq "VSS" ? "GROUND" : "POWER"}]
  }
}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# a later global rule does not move a pin that an earlier one took, so the north banks are moved by hand
set switched [$block findNet VDD_SW]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ccu_bank" || ![regexp {u_bank_[4-7]$} [$inst getName]]} continue
  set pin [$inst findITerm VDD]
  $pin disconnect
  $pin connect $switched
}
puts "VDD_SW partition pins: [llength [$switched getITerms]]"

# switched row over banks 4 to 7
set north_bottom [ord::dbu_to_microns [[$block getDieArea] yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ccu_bank"} continue
  if {![regexp {u_bank_[4-7]$} [$inst getName]]} continue
  lappend north_banks [$inst getName]
  set box [$inst getBBox]
  set north_bottom [expr {min($north_bottom, [ord::dbu_to_microns [$box yMin]])}]
}
set die [$block getDieArea]
set region [odb::dbRegion_create $block switched_row]
odb::dbBox_create $region [$die xMin] [ord::microns_to_dbu $north_bottom] [$die xMax] [$die yMax]
set south_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ccu_bank" && [lsearch $north_banks [$inst getName]] < 0} {
    lappend south_banks [$inst getName]
  }
}

# strap phase from the bump map, so that every pad covers two M8 and two M9 straps of its own net
set bumps [open $::env(TOP_BUMPS)]
gets $bumps
set bump_x {}
set bump_y {}
while {[gets $bumps line] >= 0} {
  lassign [split $line ,] name net x y
  lappend bump_x $x
  lappend bump_y $y
}
close $bumps
set bump_pitch 50.0
set mesh_pitch [expr {round(1000 * $bump_pitch / 6) / 1000.0}]
set mesh_width 2.0
set mesh_spacing [expr {floor(1000 * ($mesh_pitch / 2 - $mesh_width)) / 1000.0 - 0.002}]
# pdngen puts the first strap of a group, VSS here, with its centre at the offset
set ground_offset [expr {$mesh_pitch / 4}]
set x_offset [expr {fmod([tcl::mathfunc::min {*}$bump_x] + $ground_offset + 10 * $mesh_pitch, $mesh_pitch)}]
set y_offset [expr {fmod([tcl::mathfunc::min {*}$bump_y] + $ground_offset + 10 * $mesh_pitch, $mesh_pitch)}]
set north_y_offset [expr {fmod($y_offset - $north_bottom + 100 * $mesh_pitch, $mesh_pitch)}]

# domains
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name SWITCHED -region switched_row -power VDD_SW -ground VSS

# always-on grid with rails and M5/M6 straps in the spine and M7 to M9 over the spine and south row
define_pdn_grid -name always_on -voltage_domains CORE
add_pdn_stripe -grid always_on -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid always_on -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid always_on -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid always_on -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid always_on -layer M7 -width 0.544 -spacing 1.456 -pitch 8.0 -offset 1.0
add_pdn_stripe -grid always_on -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $y_offset -starts_with GROUND
add_pdn_stripe -grid always_on -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $x_offset -starts_with GROUND
add_pdn_connect -grid always_on -layers {M1 M2}
add_pdn_connect -grid always_on -layers {M2 M5}
add_pdn_connect -grid always_on -layers {M5 M6}
add_pdn_connect -grid always_on -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid always_on -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid always_on -layers {M8 M9} -cut_pitch 0.114

# switched grid, M7 to M9 over the north row only
define_pdn_grid -name switched -voltage_domains SWITCHED
add_pdn_stripe -grid switched -layer M7 -width 0.544 -spacing 1.456 -pitch 8.0 -offset 1.0
add_pdn_stripe -grid switched -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $north_y_offset -starts_with GROUND
add_pdn_stripe -grid switched -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $x_offset -starts_with GROUND
add_pdn_connect -grid switched -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid switched -layers {M8 M9} -cut_pitch 0.114

# partitions' M6 supply pins join the M7 straps above them
define_pdn_grid -name south_banks -macro -instances $south_banks -voltage_domains CORE -halo 0
add_pdn_connect -grid south_banks -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -name north_banks -macro -instances $north_banks -voltage_domains SWITCHED -halo 0
add_pdn_connect -grid north_banks -layers {M6 M7} -cut_pitch 0.078

# the rows beside the spine are held off while the grid is built, so that M5 and M6 straps stay in the spine
# The straps end 0.1 um beyond the outer rows' rails, which they still feed, and leave the band between
# those rails and the partitions' pin edges to the signal wires.
set row_low [ord::dbu_to_microns [$die yMax]]
set row_high 0.0
foreach row [$block getRows] {
  set y [ord::dbu_to_microns [lindex [$row getOrigin] 1]]
  set row_low [expr {min($row_low, $y)}]
  set row_high [expr {max($row_high, $y + [ord::dbu_to_microns [[$row getSite] getHeight]])}]
}
set held {}
foreach layer {M5 M6} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lappend held [odb::dbObstruction_create $block $tech_layer [$die xMin] [$die yMin] [$die xMax] [ord::microns_to_dbu [expr {$row_low - 0.1}]]]
  lappend held [odb::dbObstruction_create $block $tech_layer [$die xMin] [ord::microns_to_dbu [expr {$row_high + 0.1}]] [$die xMax] [$die yMax]]
}

pdngen -skip_trim

foreach obstruction $held {
  odb::dbObstruction_destroy $obstruction
}

# pdngen leaves the two domains' VSS straps apart at the row boundary, so each M7 and M9 pair is bridged to make one ground
set ground [$block findNet VSS]
set bridges [odb::dbSWire_create $ground ROUTED]
set joined 0
foreach layer {M7 M9} {
  set below {}
  set above {}
  foreach swire [$ground getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      if {[$box yMax] <= [ord::microns_to_dbu $north_bottom]} {
        dict set below [$box xMin] $box
      } elseif {[$box yMin] >= [ord::microns_to_dbu $north_bottom]} {
        dict set above [$box xMin] $box
      }
    }
  }
  dict for {x lower} $below {
    if {![dict exists $above $x]} continue
    set upper [dict get $above $x]
    odb::dbSBox_create $bridges [$lower getTechLayer] [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin] STRIPE
    incr joined
  }
}
puts "VSS straps bridged across the row boundary: $joined"

# every supply reaches every pin on it
foreach net {VDD VDD_SW VSS} {
  check_power_grid -net $net
}

# every pad must land on two M9 straps of its own net, whose centres are the feed points for the IR analysis
set pad 16.0
set sources {}
set bumps [open $::env(TOP_BUMPS)]
gets $bumps
while {[gets $bumps line] >= 0} {
  lassign [split $line ,] name net x y
  set straps 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set left [ord::dbu_to_microns [$box xMin]]
      set right [ord::dbu_to_microns [$box xMax]]
      if {$left < $x - $pad / 2 || $right > $x + $pad / 2} continue
      if {[ord::dbu_to_microns [$box yMin]] > $y || [ord::dbu_to_microns [$box yMax]] < $y} continue
      incr straps
      foreach offset {-6 0 6} {
        dict lappend sources $net [format {["M9", %.3f, %.3f]} [expr {($left + $right) / 2}] [expr {$y + $offset}]]
      }
    }
  }
  if {$straps < 2} {
    error "bump $name ($net) lands on $straps M9 straps of its net"
  }
}
close $bumps
set toml [open [file join [file dirname $::env(TOP_RESULT)] power_sources.toml] w]
dict for {net points} $sources {
  puts $toml "sources.$net = \[[join $points {, }]\]"
}
close $toml

write_db $::env(TOP_RESULT)
