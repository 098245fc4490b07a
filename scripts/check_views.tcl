# Views check, one OpenROAD session

set step $::env(FDE_CHECK_STEP)
read_lef $::env(FDE_CHECK_TECH_LEF)
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc microns { value } {
  return [format %.4f [expr { double($value) / $::dbu }]]
}

if { $step eq "abstract" } {
  # Report the macro of the abstract, its size and every pin shape
  read_lef $::env(FDE_CHECK_LEF)
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      puts "fact macro [$master getName] [$master getType] [microns [$master getWidth]] [microns [$master getHeight]]"
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            puts "fact pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName]\
              [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
          }
        }
      }
    }
  }

  # Report every port of each timing model and the arcs that relate it to a clock
  foreach path $::env(FDE_CHECK_MODELS) {
    set before [get_libs -quiet *]
    read_liberty $path
    foreach library [get_libs *] {
      if { [lsearch -exact $before $library] >= 0 } {
        continue
      }
      puts "fact library $path [get_name $library]"
      foreach cell [get_lib_cells [get_name $library]/*] {
        puts "fact cell $path [get_name $cell]"
        set ports [$cell liberty_port_iterator]
        while { [$ports has_next] } {
          set port [$ports next]
          set bits [list $port]
          if { [$port is_bus] } {
            set bits {}
            set members [$port member_iterator]
            while { [$members has_next] } {
              lappend bits [$members next]
            }
            $members finish
          }
          foreach bit $bits {
            puts "fact model $path [$bit name] [sta::liberty_port_direction $bit] [get_property $bit is_clock]"
          }
        }
        $ports finish
        foreach arcs [$cell timing_arc_sets] {
          set from [$arcs from]
          set from_name [expr { $from eq "NULL" ? "-" : [$from name] }]
          puts "fact arc $path $from_name [[$arcs to] name] [string map {{ } _} [$arcs role]]"
        }
      }
    }
  }
} elseif { $step eq "constraints" } {
  # Link the netlist on the kit's cells and the macros it uses
  foreach path $::env(FDE_CHECK_LEFS) {
    read_lef $path
  }
  foreach path $::env(FDE_CHECK_LIBERTY) {
    read_liberty $path
  }
  read_verilog $::env(FDE_CHECK_NETLIST)
  link_design fde
  foreach bterm [[ord::get_db_block] getBTerms] {
    puts "fact port [$bterm getName] [$bterm getIoType]"
  }

  # Read the constraints, noting each query that matches nothing
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $queries {
    rename $command check_$command
    proc $command { args } [string map [list COMMAND $command] {
      foreach pattern [lindex $args end] {
        if { [llength [check_COMMAND -quiet {*}[lrange $args 0 end-1] $pattern]] == 0 } {
          puts "fact unmatched COMMAND $pattern"
        }
      }
      return [check_COMMAND {*}$args]
    }]
  }
  read_sdc $::env(FDE_CHECK_SDC)
  foreach command $queries {
    rename $command {}
    rename check_$command $command
  }

  # Write the constraints back as OpenSTA holds them, one port a line
  write_sdc $::env(FDE_CHECK_WRITTEN)
  puts "fact written $::env(FDE_CHECK_WRITTEN)"
} else {
  error "check_views: unknown step '$step'"
}
puts "fact done $step"
