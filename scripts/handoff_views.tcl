set options [dict create -level "" -design "" -results "" -out "" -work "" -lane-views "" -threads 2 \
  -database-target "" -layout-target "" -lane-target ""]
set level handoff

proc fail {message} {
  puts "handoff: FAIL $::level: $message"
  exit 1
}

if {[llength $argv] % 2} {
  fail "options come in pairs: $argv"
}
foreach {key value} $argv {
  if {![dict exists $options $key]} {
    fail "unknown option $key (one of [dict keys $options])"
  }
  dict set options $key $value
}
dict for {key value} $options {
  if {$value eq ""} {
    fail "option $key is not given"
  }
}
set level [dict get $options -level]
set design [dict get $options -design]
set results [dict get $options -results]
set out [dict get $options -out]
set work [dict get $options -work]
set lane_views [dict get $options -lane-views]
set threads [dict get $options -threads]
if {![string is integer -strict $threads] || $threads < 1} {
  fail "-threads $threads is not a count"
}

# FILES AND THE TARGETS THAT BUILD THEM
proc need {file {target ""}} {
  if {[file isfile $file] && [file size $file] > 0} {
    return
  }
  if {$target eq ""} {
    fail "missing $file"
  }
  fail "missing $file (make $target builds it)"
}

proc sha256 {file} {
  if {[catch {exec sha256sum $file} line]} {
    fail "sha256sum $file: $line"
  }
  return [lindex $line 0]
}

# TOOLS
foreach tool {openroad sta sha256sum timeout} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool not found"
  }
}
foreach name {PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

# INPUTS
set database $results/6_final.odb
set layout $results/7_chip.gds
need $database [dict get $options -database-target]
need $layout [dict get $options -layout-target]
if {[file mtime $layout] < [file mtime $database]} {
  fail "$layout is older than $database (make [dict get $options -layout-target] writes it again)"
}
need $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

set modes {func shift capture}
set constraints [dict create]
foreach mode $modes {
  dict set constraints $mode flow/simcoe_bf/$mode.sdc
  need [dict get $constraints $mode]
}

# The kit has no SRAM view at -40 C, so the fast corner takes the -55 C one, as the flow does.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_names {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
set liberty [dict create]
dict for {corner names} $corner_names {
  lassign $names cells pads srams
  set files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib $kit/sg13g2_io/lib/sg13g2_io_$pads.lib]
  foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    lappend files $kit/sg13g2_sram/lib/${sram}_$srams.lib
  }
  foreach file $files {
    need $file
  }
  set lane $lane_views/bf_lane_$corner.lib
  need $lane [dict get $options -lane-target]
  dict set liberty $corner [concat $files [list $lane]]
}

# SESSIONS AND THEIR FIGURES
set figures [dict create]
set times {}
proc session {name tool script limit settings} {
  global work views design snapshot threads
  set log $work/$name.log
  foreach {key value} [list HANDOFF_VIEWS $views HANDOFF_WORK $work HANDOFF_ODB $snapshot HANDOFF_DESIGN $design \
      {*}$settings] {
    set ::env($key) $value
  }
  if {$tool eq "openroad"} {
    set command [list openroad -exit -no_init -no_splash -threads $threads $script]
  } else {
    set command [list sta -no_init -no_splash -exit $script]
  }
  set start [clock seconds]
  set failed [catch {exec timeout $limit {*}$command > $log 2>@1} message]
  lappend ::times $name [expr {[clock seconds] - $start}]
  if {$failed && [lindex $::errorCode 0] eq "CHILDSTATUS"} {
    fail "session $name stopped with exit status [lindex $::errorCode 2] (124 is the time-out), see $log"
  } elseif {$failed} {
    fail "session $name: $message"
  }
  set file [open $log]
  set text [read $file]
  close $file
  if {![regexp -line {^handoff_session: done$} $text]} {
    fail "session $name did not finish, see $log"
  }
  foreach {line key numbers} [regexp -all -inline -line {^handoff_figures: (\S+ \S+) (.*)$} $text] {
    dict set ::figures $name $key $numbers
  }
}

proc figure {name key} {
  if {![dict exists $::figures $name $key]} {
    fail "session $name gave no figures for $key, see $::work/$name.log"
  }
  return [dict get $::figures $name $key]
}

proc text_of {file} {
  need $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Any other error in the steps below still ends in a FAIL line.
try {
  # SNAPSHOT
  # The final stage can write the database again while the views are being written, so every
  # view is taken from one copy, whose hash must match the source's.
  set started [clock seconds]
  set views $work/views
  file delete -force $out $work
  file mkdir $views [file dirname $out]
  set snapshot $work/6_final.odb
  file copy $database $snapshot
  set database_sha [sha256 $database]
  if {[sha256 $snapshot] ne $database_sha} {
    fail "$database changed while it was copied"
  }
  file copy $layout $views/$design.gds
  set layout_sha [sha256 $layout]
  if {[sha256 $views/$design.gds] ne $layout_sha} {
    fail "$layout changed while it was copied"
  }
  set file [open $views/$design.gds.sha256 w]
  puts $file "$layout_sha  $design.gds"
  close $file

  # SESSIONS
  session extract openroad scripts/handoff_extract.tcl 3600 {}
  set ports [figure extract "database ports"]

  # Each corner's Liberty comes from func, and every mode's SDC from the slow session.
  set runs {
    func slow {liberty sdc}
    func typ liberty
    func fast liberty
    shift slow sdc
    capture slow sdc
  }
  foreach {mode corner written} $runs {
    set settings [list HANDOFF_MODE $mode HANDOFF_CORNER $corner HANDOFF_LIBERTY [dict get $liberty $corner] \
      HANDOFF_SDC [dict get $constraints $mode] HANDOFF_WRITE $written]
    session ${mode}_$corner openroad scripts/handoff_timing.tcl 3600 [concat $settings {HANDOFF_SOURCE database}]
    session ${mode}_${corner}_readback sta scripts/handoff_timing.tcl 3600 [concat $settings {HANDOFF_SOURCE views}]
  }

  # READBACK
  # The netlist, SPEF and SDC read back must time as the database did.
  foreach {mode corner written} $runs {
    set database_figures [figure ${mode}_$corner "$mode $corner"]
    set view_figures [figure ${mode}_${corner}_readback "$mode $corner"]
    if {$database_figures ne $view_figures} {
      fail "$mode at $corner: the views give $view_figures, the database $database_figures"
    }
    puts "handoff: $mode $corner, database and views: $database_figures"
  }
  foreach corner {slow typ fast} {
    set pins [figure func_${corner}_readback "model $corner"]
    if {$pins != $ports} {
      fail "${design}_$corner.lib holds $pins pins, the database $ports ports"
    }
  }

  # VIEW CONTENTS
  set lef [text_of $views/$design.lef]
  if {![regexp -line "^MACRO $design\$" $lef] || ![regexp {END LIBRARY\s*$} $lef]} {
    fail "$design.lef holds no whole MACRO $design"
  }
  if {[llength [regexp -all -inline -line {^  PIN \S+$} $lef]] != $ports} {
    fail "$design.lef does not hold the $ports ports"
  }
  foreach netlist [list $design.v ${design}_physical.v] {
    set text [text_of $views/$netlist]
    if {![regexp -line "^module $design \\(" $text] || ![regexp {endmodule\s*$} $text]} {
      fail "$netlist holds no whole module $design"
    }
  }
  set nets {}
  foreach {corner scale} {typ 1 slow 1.12 fast 0.88} {
    set text [text_of $views/${design}_$corner.spef]
    if {![regexp -line "^\\*C_UNIT $scale PF\$" $text]} {
      fail "${design}_$corner.spef is not scaled by $scale"
    }
    lappend nets [regexp -all -line {^\*D_NET } $text]
  }
  if {[llength [lsort -unique $nets]] != 1 || [lindex $nets 0] == 0} {
    fail "the corner SPEF files hold [join $nets {, }] nets"
  }
  foreach mode $modes {
    if {![regexp -line {^create_clock } [text_of $views/${design}_$mode.sdc]]} {
      fail "${design}_$mode.sdc creates no clock"
    }
  }

  # MANIFEST
  set names [lsort [glob -tails -directory $views *]]
  set expected [list $design.gds $design.gds.sha256 $design.lef $design.v ${design}_physical.v]
  foreach corner {slow typ fast} {
    lappend expected ${design}_$corner.lib ${design}_$corner.spef
  }
  foreach mode $modes {
    lappend expected ${design}_$mode.sdc
  }
  if {$names ne [lsort $expected]} {
    fail "views written: $names, expected: [lsort $expected]"
  }
  set manifest [open $views/MANIFEST.txt w]
  puts $manifest "database $database sha256 $database_sha"
  puts $manifest "layout $layout sha256 $layout_sha"
  foreach corner {slow typ fast} {
    set lane [lindex [dict get $liberty $corner] end]
    puts $manifest "lane $corner $lane sha256 [sha256 $lane]"
  }
  puts $manifest ""
  puts $manifest [format "%-26s %12s  %s" file bytes sha256]
  foreach name $names {
    puts $manifest [format "%-26s %12d  %s" $name [file size $views/$name] [sha256 $views/$name]]
  }
  close $manifest

  file rename $views $out
  foreach name $names {
    puts [format "handoff: %-26s %12d bytes" $name [file size $out/$name]]
  }
  puts "handoff: session times (s): $times"
  puts "handoff: PASS $level: [llength $names] views and MANIFEST.txt in $out, from $database\
    ($database_sha), [expr {[clock seconds] - $started}] s"
} on error {message} {
  fail "stopped: $message"
}
