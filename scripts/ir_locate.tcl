# Static drop at a chosen activity

# Read the layout and its supply straps
read_db $::env(FDE_IR_ODB)
set block [ord::get_db_block]
set out $::env(FDE_IR_OUT)
file mkdir $out
puts "ir_locate: [$block getName] from $::env(FDE_IR_ODB)"

# Rebuild the grid when a candidate grid is given
# Only the drop is judged here: cells and signal wires under new stacks are left as they are.
if { [info exists ::env(FDE_IR_PDN)] && $::env(FDE_IR_PDN) ne "" } {
  foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach port [[$block findNet $net] getBTerms] {
      foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
  if { [info exists ::env(FDE_IR_M9_PITCH)] } {
    set ::env(FDE_M9_PITCH) $::env(FDE_IR_M9_PITCH)
  }
  source $::env(FDE_IR_PDN)
  pdngen
  puts "ir_locate: grid rebuilt from $::env(FDE_IR_PDN), M9 pitch $::env(FDE_M9_PITCH) um"
  foreach net {VDD VSS} {
    set pins 0
    foreach port [[$block findNet $net] getBTerms] {
      incr pins [llength [$port getBPins]]
    }
    if { $pins == 0 } {
      puts "ir_locate: FAIL: the rebuilt grid gives $net no pin"
      exit 1
    }
  }
}

# Take power from the sign-off power check's instance table, or from the default activity
set volts 0.7
set macro_watts [dict create fakeregfile_64x64 1.5e-3 fakeregfile_32x46 1.5e-3 \
  fakeregfile_128x64 1.5e-3 fakeram7_256x32 1.0e-3]
set watts [dict create]
if { $::env(FDE_IR_POWER) eq "default" } {
  # Load the slow corner as the flow's final report does, with OpenSTA's default activity
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
  read_sdc $::env(FDE_IR_SDC)
  read_spef $::env(FDE_IR_SPEF)
  set volts 0.63
  set scene [sta::cmd_scene]
  foreach cell [get_cells *] {
    dict set watts [get_full_name $cell] [lindex [sta::instance_power $cell $scene] 3]
  }
  puts "ir_locate: default activity, slow corner at $volts V"
} else {
  set table [open $::env(FDE_IR_POWER)]
  gets $table
  while { [gets $table line] >= 0 } {
    set fields [split $line \t]
    set total [lindex $fields 5]
    set master [lindex $fields 1]
    if { [dict exists $macro_watts $master] } {
      set total [expr { $total + [dict get $macro_watts $master] }]
    }
    dict set watts [lindex $fields 0] $total
  }
  close $table
  set found 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { [dict exists $watts $name] } {
      set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
      incr found
    }
  }
  if { $found < [dict size $watts] * 0.99 } {
    puts "ir_locate: FAIL: only $found of [dict size $watts] instances of the power table are in the layout"
    exit 1
  }
  puts "ir_locate: power of $found instances from $::env(FDE_IR_POWER)"
}

# Write instance places and power, macros and straps for the drop map
set places [open $out/instances.csv w]
puts $places "instance,master,x,y,width,height,watts"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set name [string map {\\ {}} [$inst getName]]
  set power [expr { [dict exists $watts $name] ? [dict get $watts $name] : 0.0 }]
  puts $places [format "%s,%s,%.4f,%.4f,%.4f,%.4f,%.6g" $name [[$inst getMaster] getName] \
    [expr { [$box xMin] / 1000.0 }] [expr { [$box yMin] / 1000.0 }] \
    [expr { [$box getDX] / 1000.0 }] [expr { [$box getDY] / 1000.0 }] $power]
}
close $places
set straps [open $out/straps.csv w]
puts $straps "net,layer,x0,y0,x1,y1"
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if { $layer in {M5 M8 M9} } {
        puts $straps [format "%s,%s,%.3f,%.3f,%.3f,%.3f" $net $layer [expr { [$box xMin] / 1000.0 }] \
          [expr { [$box yMin] / 1000.0 }] [expr { [$box xMax] / 1000.0 }] [expr { [$box yMax] / 1000.0 }]]
      }
    }
  }
}
close $straps

# Solve each net
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr { $net eq "VDD" ? $volts : 0.0 }]
  analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv
}
puts "ir_locate: wrote $out"
