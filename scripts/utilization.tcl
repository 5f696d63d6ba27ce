proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "utilization: FAIL $message"
  exit 1
}

proc open_block {file} {
  if {![file isfile $file]} {
    fail "missing $file"
  }
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $file} message]} {
    fail "read_db $file: $message"
  }
  set chip [$database getChip]
  if {$chip eq "NULL"} {
    fail "$file holds no design"
  }
  return [$chip getBlock]
}

set top_odb [setting UTILIZATION_TOP_ODB build/simcoe_bf/results/6_final.odb]
set lane_odb [setting UTILIZATION_LANE_ODB build/bf_lane/results/6_final.odb]
set target 52.0     ;# starting utilization, percent
set band 3.0        ;# points either side
set ring 710.4      ;# die side less core side, um

# CELL AREAS
# Decap cells carry the spacer class in the kit's LEF, so they are told from fill by name.
proc kind {master} {
  set type [$master getType]
  if {[string match -nocase *decap* [$master getName]]} {
    return decap
  }
  switch -glob -- $type {
    CORE_SPACER { return fill }
    CORE_ANTENNACELL { return antenna }
    CORE_WELLTAP { return tap }
    CORE* { return cell }
    BLOCK* { return block }
    PAD* - ENDCAP* { return pad }
    COVER* { return bond }
  }
  fail "master [$master getName] has a class ($type) that is not counted"
}

proc um2 {block area} {
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double($area) / $dbu / $dbu}]
}

proc areas {block} {
  set sums [dict create cell 0 fill 0 decap 0 tap 0 antenna 0 pad 0 bond 0 sram 0 lane 0]
  set counts [dict create lane 0 sram 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [kind $master]
    if {$kind eq "block"} {
      if {[$master getName] eq "bf_lane"} {
        set kind lane
      } elseif {[string match RM_IHPSG13_* [$master getName]]} {
        set kind sram
      } else {
        fail "block [$inst getName] ([$master getName]) is neither a lane nor an SRAM"
      }
      dict incr counts $kind
    }
    dict set sums $kind [expr {[dict get $sums $kind] + double([$master getWidth]) * [$master getHeight]}]
  }
  dict for {kind area} $sums {
    dict set sums $kind [um2 $block $area]
  }
  return [list $sums $counts]
}

set top [open_block $top_odb]
set lane [open_block $lane_odb]
if {[$lane getName] ne "bf_lane"} {
  fail "$lane_odb holds [$lane getName], not bf_lane"
}
lassign [areas $top] top_areas top_counts
lassign [areas $lane] lane_areas lane_counts
set lanes [dict get $top_counts lane]
if {$lanes == 0} {
  fail "$top_odb holds no bf_lane instance"
}
if {[dict get $top_counts sram] == 0} {
  fail "$top_odb holds no SRAM"
}

# The lanes are counted by their own cells, so the lane database must be the one the top
# placed, with the footprint of the top's lane view.
set lane_die [$lane getDieArea]
foreach inst [$top getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "bf_lane"} continue
  if {[$master getWidth] != [$lane_die dx] || [$master getHeight] != [$lane_die dy]} {
    set dbu [$top getDbUnitsPerMicron]
    fail [format "the top's lane view is %.2f x %.2f um, the lane database %.2f x %.2f um" \
      [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
      [expr {double([$lane_die dx]) / $dbu}] [expr {double([$lane_die dy]) / $dbu}]]
  }
  break
}

# CORE AREA
set core [$top getCoreArea]
set core_area [um2 $top [$core area]]
if {$core_area <= 0} {
  fail "$top_odb has no core area"
}
set dbu [$top getDbUnitsPerMicron]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# UTILIZATION
set lane_cells [dict get $lane_areas cell]
set all_cells [expr {[dict get $top_areas cell] + $lanes * $lane_cells}]
set sram [dict get $top_areas sram]
set utilization [expr {100.0 * ($all_cells + $sram) / $core_area}]

puts "utilization: top $top_odb, lane $lane_odb"
puts [format "%-40s %14s" area um2]
foreach {label value} [list \
  "top standard cells" [dict get $top_areas cell] \
  "one lane, standard cells" $lane_cells \
  "all $lanes lanes, standard cells" [expr {$lanes * $lane_cells}] \
  "[dict get $top_counts sram] SRAMs" $sram \
  "counted" [expr {$all_cells + $sram}] \
  "top core ([format %.2f $core_width] x [format %.2f $core_height] um)" $core_area] {
  puts [format "%-40s %14.1f" $label $value]
}
puts "not counted:"
foreach kind {fill decap tap antenna} {
  puts [format "%-40s %14.1f" "top $kind cells" [dict get $top_areas $kind]]
  puts [format "%-40s %14.1f" "one lane, $kind cells" [dict get $lane_areas $kind]]
}
puts [format "%-40s %14.1f" "pad cells, fillers and corners" [dict get $top_areas pad]]
puts [format "%-40s %14.1f" "bond pads" [dict get $top_areas bond]]

# OUTLINE AT THE TARGET
# The core side is a whole number of steps of the site width and row height together, so that
# the core holds whole rows and sites.
set row [lindex [$top getRows] 0]
if {$row eq ""} {
  fail "$top_odb has no rows"
}
set site [$row getSite]
set width [$site getWidth]
set height [$site getHeight]
set step $width
while {$step % $height} {
  incr step $width
}
set step [expr {double($step) / $dbu}]
set side [expr {sqrt(($all_cells + $sram) / ($target / 100.0))}]
set steps [expr {round($side / $step)}]
set stepped [expr {$steps * $step}]
puts [format "at %.0f%%: core side %.2f um, die side %.2f um" $target $side [expr {$side + $ring}]]
puts [format "nearest whole step (%d x %.2f um): core side %.2f um, die side %.2f um, utilization %.1f%%" \
  $steps $step $stepped [expr {$stepped + $ring}] [expr {100.0 * ($all_cells + $sram) / ($stepped * $stepped)}]]

# VERDICT
set low [expr {$target - $band}]
set high [expr {$target + $band}]
set figure [format "%.1f%% of the core, against %.0f%% +- %.0f points" $utilization $target $band]
if {$utilization < $low} {
  fail "utilization $figure (below)"
} elseif {$utilization > $high} {
  fail "utilization $figure (above)"
}
puts "utilization: PASS utilization $figure"
