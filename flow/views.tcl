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
set release [expr { [env_var_exists_and_non_empty FDE_RELEASE] ? $::env(FDE_RELEASE) : "1.0" }]
if { ![regexp {^[A-Za-z0-9][A-Za-z0-9._-]*$} $release] } {
  utl::error FLW 931 "views: release name '$release' may hold only letters, digits, dots, dashes and underscores"
}
set stamp "fde release $release"

# Load the final layout at one corner only
# With several corners loaded, the fast view takes the slow clock-to-output and hides hold misses
# at the next level up, so each corner gets a session of its own.
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 932 "views: CORNERS must name exactly one corner, not '$::env(CORNERS)'"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The platform's Liberty script unsets a global named corner, so the name is taken only here.
set view_corner $::env(CORNERS)
set name [dict get {slow ss fast ff} $view_corner]
set conditions [dict get {slow "SS (0.63 V, 100 C)" fast "FF (0.77 V, 0 C)"} $view_corner]

# Read the functional constraints without the port drivers
# write_timing_model counts a port's driving cell into every arc of the model (about 50 ps on clk
# at SS), and OpenSTA cannot remove a driving cell once set, so the set_driving_cell lines are
# held back until the model is written.
set ::clock_tree_built 1
set func_text [read_text $::env(FDE_FUNC_SDC)]
set drivers [regexp -all -inline -line {^set_driving_cell .*$} $func_text]
regsub -all -line {^set_driving_cell .*$} $func_text {} model_text
set model_sdc $::env(OBJECTS_DIR)/views_model_$view_corner.sdc
write_text $model_sdc $model_text
source $model_sdc
set_propagated_clock [all_clocks]

# Write the timing model of this corner, named for the release
set library [string map {. _ - _} fde_${release}_$name]
set lib_path $views/fde_$name.lib
write_timing_model -library_name $library $lib_path
set lib_text [read_text $lib_path]
if { ![regsub {comment\s*:\s*"";} $lib_text "comment : \"$stamp, $conditions\";" lib_text] } {
  utl::error FLW 933 "views: $lib_path has no empty comment attribute for the release"
}
write_text $lib_path $lib_text
puts "views: wrote $lib_path, library $library"

# Mean clock arrival at the registers of each clock that a mode's port budgets count from
proc mode_arrivals { mode text } {
  set arrivals {}
  foreach {call clock} [regexp -all -inline {\[at_mean_arrival (\w+)\]} $text] {
    set arrival [mean_clock_arrival $clock]
    if { $arrival <= 0 } {
      utl::error FLW 934 "views: $clock reaches no register through a propagated tree in mode $mode"
    }
    dict set arrivals $clock $arrival
    puts [format "views: mode %s, mean arrival of %s at its registers %.1f ps" $mode $clock $arrival]
  }
  return $arrivals
}

# Measure the functional arrivals with the port drivers in place, as sign-off has them
eval [join $drivers \n]
dict set arrivals func [mode_arrivals func $func_text]

# Measure the shift arrivals
# The functional port delays refer to register pins, and OpenSTA can neither replace nor unset
# such a delay, so the shift constraints are read here without their port delays. The clock
# arrival depends only on the clocks, case analysis, drivers and derates, which are all read.
set shift_text [read_text $::env(FDE_SHIFT_SDC)]
regsub -all -line {^set_(input|output)_delay .*$} $shift_text {} arrival_text
set arrival_sdc $::env(OBJECTS_DIR)/views_shift_arrival_$view_corner.sdc
write_text $arrival_sdc $arrival_text
source $arrival_sdc
dict set arrivals shift [mode_arrivals shift $shift_text]

# Write each mode's constraints with the port budgets counted from the clock pins
# The mode files take their reference from at_mean_arrival, which only the sign-off command
# provides. Here each budget gets the measured arrival added (inputs) or subtracted (outputs),
# which holds at this corner only, so each corner writes its own pair.
set suffix [dict get {slow "" fast _ff} $view_corner]
set other [dict get {slow _ff fast ""} $view_corner]
foreach mode {func shift} source_path [list $::env(FDE_FUNC_SDC) $::env(FDE_SHIFT_SDC)] {
  set mode_arrival [dict get $arrivals $mode]
  set figures {}
  dict for {clock arrival} $mode_arrival {
    lappend figures [format "%s %.1f ps" $clock $arrival]
  }
  set note [list \
    "# That arrival is written here as numbers. mean_clock_arrival on the final layout, with its" \
    "# extracted parasitics and the drivers above, gave [join $figures { and }] at" \
    "# $conditions in mode $mode. Each input delay below is its budget plus that arrival, and" \
    "# each output delay its budget less the arrival, so the delays count from the clock pins with" \
    "# propagated clocks." \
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
      set arrival [dict get $mode_arrival $clock]
      set delay [expr { $command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival }]
      set line [format "%s -clock %s %s%.1f %s" $command $clock $side $delay $objects]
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
