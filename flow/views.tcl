# Hand-off views

source $::env(SCRIPTS_DIR)/util.tcl
set views $::env(FDE_VIEWS_DIR)
file mkdir $views

proc read_text { path } {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

proc write_text { path text } {
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
}

# Take the release name
set release [expr { [env_var_exists_and_non_empty FDE_RELEASE] ? $::env(FDE_RELEASE) : "1.1" }]
if { ![regexp {^[A-Za-z0-9][A-Za-z0-9._-]*$} $release] } {
  utl::error FLW 931 "views: release name '$release' may hold only letters, digits, dots, dashes and underscores"
}
set stamp "fde release $release"

# Load the final layout at one corner only
# With several corners loaded, the fast view takes the slow clock-to-output and hides hold misses
# at the next level up, so each corner gets a session of its own. Each mode gets one too, because
# OpenSTA has no command that clears one mode's constraints for the next.
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 932 "views: CORNERS must name exactly one corner, not '$::env(CORNERS)'"
}
set view_mode [expr { [info exists ::env(FDE_VIEWS_MODE)] ? $::env(FDE_VIEWS_MODE) : "" }]
if { $view_mode ni {func shift} } {
  utl::error FLW 939 "views: FDE_VIEWS_MODE must be func or shift, not '$view_mode'"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The platform's Liberty script unsets a global named corner, so the name is taken only here.
set view_corner $::env(CORNERS)
set name [dict get {slow ss fast ff} $view_corner]
set conditions [dict get {slow "SS (0.63 V, 100 C)" fast "FF (0.77 V, 0 C)"} $view_corner]

# Read the mode's constraints without the port drivers
# write_timing_model counts a port's driving cell into every arc of the model (about 50 ps on clk
# at SS), and OpenSTA cannot remove a driving cell once set, so the set_driving_cell lines are
# held back until the model is written.
set ::clock_tree_built 1
set mode_sdc [dict get [list func $::env(FDE_FUNC_SDC) shift $::env(FDE_SHIFT_SDC)] $view_mode]
set mode_text [read_text $mode_sdc]
set drivers [regexp -all -inline -line {^set_driving_cell .*$} $mode_text]
regsub -all -line {^set_driving_cell .*$} $mode_text {} model_text
set model_sdc $::env(OBJECTS_DIR)/views_model_${view_mode}_$view_corner.sdc
write_text $model_sdc $model_text
source $model_sdc
set_propagated_clock [all_clocks]

# Release the clock gates' test enable in mode shift
# OpenSTA passes no rising edge through the kit's clock gate while its SE pin is held at 1, so the
# model would lose the registers behind the two gates, and with them any chain end among them.
# test_mode drives only those SE pins, so it is left free here, and the clock then passes the
# gates as it does in the block with SE at 1. Its own paths are cut.
if { $view_mode eq "shift" } {
  if { ![regexp -line {^set_case_analysis 1 \[get_ports test_mode\]$} $mode_text] } {
    utl::error FLW 940 "views: [file tail $mode_sdc] does not hold test_mode at 1"
  }
  unset_case_analysis [get_ports test_mode]
  foreach pin [get_fanout -from [get_ports test_mode] -flat -endpoints_only] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if { ![string match ICG* $master] || [get_property $pin lib_pin_name] ne "SE" } {
      utl::error FLW 941 "views: test_mode reaches [get_full_name $pin], which is no clock gate's SE pin"
    }
  }
  set_false_path -from [get_ports test_mode]
}

# Write the timing model of this mode and corner, named for the release
set library [string map {. _ - _} fde_${release}_${view_mode}_$name]
set lib_path $views/fde_${view_mode}_$name.lib
write_timing_model -library_name $library $lib_path
set lib_text [read_text $lib_path]
if { ![regsub {comment\s*:\s*"";} $lib_text "comment : \"$stamp, mode $view_mode, $conditions\";" lib_text] } {
  utl::error FLW 933 "views: $lib_path has no empty comment attribute for the release"
}
write_text $lib_path $lib_text
puts "views: wrote $lib_path, library $library"

# The shift session ends with its model
# The constraint files of both modes and the corner-free views come from the functional session,
# which measures the reference registers with the port drivers in place.
if { $view_mode eq "shift" } {
  exit
}

# Reference register of each clock that a mode's port budgets count from
# Sign-off takes the reference pin's clock arrival from the same side of the analysis as the
# data, so a setup check (input or output) sees the late derated arrival and a hold check the
# early one. Both are read at the pin that the sign-off helper chooses on this layout.
proc mode_references { mode text } {
  set references {}
  foreach {call clock} [regexp -all -inline {\[at_mean_arrival (\w+)\]} $text] {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if { $at < 0 } {
      utl::error FLW 934 "views: $clock reaches no register through a propagated tree in mode $mode"
    }
    set pin [lindex $words $at+1]
    set arrivals [rising_arrivals $pin $clock]
    dict set references $clock [list [get_full_name $pin] {*}$arrivals]
    puts [format "views: mode %s, %s from %s, early %.1f ps, late %.1f ps" $mode $clock \
      [get_full_name $pin] {*}$arrivals]
  }
  return $references
}

# Early and late arrival of a clock's rising edge at a register clock pin
proc rising_arrivals { pin clock } {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock } {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if { [dict exists $found $side] } {
        set time [expr { $side eq "min" ? min($time, [dict get $found $side]) : max($time, [dict get $found $side]) }]
      }
      dict set found $side $time
    }
    $paths finish
  }
  if { [dict size $found] != 2 } {
    utl::error FLW 937 "views: no propagated rising edge of $clock at [get_full_name $pin]"
  }
  return [list [dict get $found min] [dict get $found max]]
}

# Measure the functional references with the port drivers in place, as sign-off has them
# A driver or load that is set after the first timing update is timed wrongly until the SPEF is
# read again, so it is read again before the measurement.
eval [join $drivers \n]
read_spef $::env(RESULTS_DIR)/6_final.spef
dict set references func [mode_references func $mode_text]

# Take the shift references from the functional measurement
# Shift mode has the same clocks, tree, drivers and derates, and differs only in the case values
# at the clock gates' enables. With the kit's clock gate view, OpenSTA leaves the registers behind
# the gates without a clock arrival in shift mode, so a measurement there would choose another
# register than sign-off, which times them.
set shift_text [read_text $::env(FDE_SHIFT_SDC)]
foreach {call clock} [regexp -all -inline {\[at_mean_arrival (\w+)\]} $shift_text] {
  if { ![dict exists $references func $clock] } {
    utl::error FLW 938 "views: mode shift counts port budgets from $clock, which mode func does not"
  }
}
dict set references shift [dict get $references func]

# Write each mode's constraints with the port budgets counted from the clock pins
# The mode files take their reference from at_mean_arrival, which only the sign-off command
# provides. Here a -max delay gets the late arrival of the reference pin and a -min delay the
# early one, added for inputs and subtracted for outputs. A delay given for both sides is split
# into the two. Rounding goes up for -max and down for -min, so that no port gains slack. The
# figures hold at this corner only, so each corner writes its own pair.
set suffix [dict get {slow "" fast _ff} $view_corner]
set other [dict get {slow _ff fast ""} $view_corner]
foreach mode {func shift} source_path [list $::env(FDE_FUNC_SDC) $::env(FDE_SHIFT_SDC)] {
  set mode_references [dict get $references $mode]
  set figures {}
  dict for {clock reference} $mode_references {
    lassign $reference pin early late
    lappend figures [format "# %s at %s, early %.1f ps, late %.1f ps" $clock $pin $early $late]
  }
  set note [list \
    "# Sign-off counts them from the clock pin of one register near that mean, and takes the pin's" \
    "# arrival from the same side of the analysis as the check, with the derates above: late for" \
    "# setup, early for hold. On the final layout, with its extracted parasitics and the drivers" \
    "# above, those pins and arrivals are, at $conditions in mode func, which has the same tree:" \
    {*}$figures \
    "# Each -max delay below is its budget plus the late arrival (inputs) or less it (outputs), and" \
    "# each -min delay the same with the early arrival, so the delays count from the clock pins" \
    "# with propagated clocks. Each is rounded to 0.1 ps towards the harder check." \
    "# They hold at [string toupper $name] only, and fde_$mode$other.sdc has the figures of the other corner." \
    "set_propagated_clock \[all_clocks\]"]
  set lines [split [string trimright [read_text $source_path]] \n]
  set written [list [lindex $lines 0] "# $stamp, from [file tail $source_path]"]
  set variables {}
  foreach line [lrange $lines 1 end] {
    if { [regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock] } {
      dict set variables $variable $clock
      continue
    }
    if { [regexp {^source \S*/sdc\.tcl$} $line] } {
      lappend written {*}$note
      continue
    }
    if { [regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) ((?:-min |-max )?)(-?[0-9.]+) (.+)$} \
            $line -> command variable side budget objects] && [dict exists $variables $variable] } {
      set clock [dict get $variables $variable]
      lassign [dict get $mode_references $clock] pin early late
      set sign [expr { $command eq "set_input_delay" ? 1 : -1 }]
      set sides [expr { $side eq "" ? {-min -max} : [list [string trim $side]] }]
      foreach side $sides {
        set delay [expr { $budget + $sign * ($side eq "-max" ? $late : $early) }]
        set delay [expr { $side eq "-max" ? ceil($delay * 10) / 10 : floor($delay * 10) / 10 }]
        lappend written [format "%s -clock %s %s %.1f %s" $command $clock $side $delay $objects]
      }
      continue
    }
    foreach variable [dict keys $variables] {
      if { [regexp "\\\$$variable\\M" $line] } {
        utl::error FLW 935 "views: [file tail $source_path] uses \$$variable in a form that is not resolved: $line"
      }
    }
    if { [string match *at_mean_arrival* $line] || [string match *sdc.tcl* $line] } {
      utl::error FLW 936 "views: [file tail $source_path] still needs the sign-off helper: $line"
    }
    lappend written $line
  }
  write_text $views/fde_$mode$suffix.sdc [join $written \n]\n
  puts "views: wrote $views/fde_$mode$suffix.sdc"
}

# Write the corner-free views once, with the slow session
if { $view_corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/fde.lef
  write_text $views/fde.lef "# $stamp\n[read_text $views/fde.lef]"
  write_verilog $views/fde.v
  write_text $views/fde.v "// $stamp\n[read_text $views/fde.v]"
  file copy -force $::env(RESULTS_DIR)/6_final.spef $views/fde.spef
  file copy -force $::env(RESULTS_DIR)/6_final.gds $views/fde.gds
  file copy -force $::env(RESULTS_DIR)/scan_chains.txt $views/fde_scan_chains.txt
  puts "views: wrote fde.lef, fde.v, fde.spef, fde.gds and fde_scan_chains.txt in $views"
}
