# Saturation status ECO on release 1.1's routed database, first stage: add the cells, place them,
# stitch the new flops into the scan chains and repair the new nets, then write the placed database.
# flow/eco1_route.tcl routes it.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FDE_ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::eco_report [open $::env(REPORTS_DIR)/eco1.rpt w]
source flow/eco1_procs.tcl

if { [$block findInst "output_stage.saturation_flag\$eco1"] ne "NULL" } {
  fail "the start database already holds the ECO"
}

# Note each net's pins and wires before the ECO
set pins_before [dict create]
set wires_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [pin_list $net]
  dict set wires_before [$net getName] [wire_signature $net]
}
set insts_before [dict create]
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] 1
}

# Index the registers by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE" } {
    continue
  }
  set name [$inst getName]
  if { [regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> base] } {
    dict set registers [string map {\\ {}} $base] $inst
  }
}
note "[dict size $registers] registers in the start database"

proc register { name } {
  if { ![dict exists $::registers $name] } {
    fail "register $name is not in the start database"
  }
  return [dict get $::registers $name]
}

# The inverted output of a register: every scan flop has QN only
proc inverted { name } {
  set net [[[register $name] findITerm QN] getNet]
  if { $net eq "NULL" } {
    fail "register $name drives nothing"
  }
  return $net
}

# An input port as the logic sees it: behind its port buffer, where there is one
proc port { name } {
  set bterm [$::block findBTerm $name]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    fail "port $name is missing or unconnected"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set buffer [[lindex $loads 0] getInst]
    if { [regexp {^BUF} [[$buffer getMaster] getName]] } {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

# Follow a clock net back to its port, and stop on a clock gate
proc clock_root { net } {
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [regexp {^ICG} $master] } {
      fail "clock net [$net getName] comes through clock gate [$driver getName]"
    }
    if { ![regexp {^(BUF|HB[0-9]|INV|CKINV)} $master] } {
      fail "clock net [$net getName] comes from [$driver getName] ($master)"
    }
    set net [[$driver getFirstInput] getNet]
  }
  return ""
}

# The clock leaf of the registers that launch an event, which must reach the port ungated
proc leaf { name port } {
  set net [[[register $name] findITerm CLK] getNet]
  set root [clock_root $net]
  if { $root ne $port } {
    fail "clock of $name does not come from port $port"
  }
  note "clock leaf [$net getName] of $name reaches $port ungated"
  return $net
}

# Nets that the ECO creates or whose pins it changes
set ::touched [dict create]
set ::added {}
set ::groups [dict create]
set ::second_stage [dict create]

# Brackets in a name are part of it, not a bus index, as in the names that synthesis gave
proc escape { name } {
  return [string map {[ \\[ ] \\]} $name]
}

# A net of the ECO's own takes the suffix _net, since the netlist may not give a net and a cell
# one name
proc eco_net { name } {
  set name [escape $name]
  if { [string match eco1_* $name] } {
    append name _net
  }
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# Add a cell: each connection is a pin and a net (an odb net, or a name for a new net)
proc cell { group name master connections } {
  set lib_master [$::db findMaster $master]
  if { $lib_master eq "NULL" } {
    fail "cell $master is not in the libraries"
  }
  set inst [odb::dbInst_create $::block $lib_master [escape $name]]
  if { $inst eq "NULL" } {
    fail "cannot create $name"
  }
  foreach {pin net} $connections {
    if { ![string match _*_p_odb__dbNet $net] } {
      set net [eco_net $net]
    }
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
      fail "$master has no pin $pin"
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
  }
  lappend ::added $inst
  dict lappend ::groups $group $inst
  return $inst
}

# Move one pin to another net
proc reconnect { iterm net } {
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

# Registers and clocks
set scan_enable "NULL"
set flop SDFHx1_ASAP7_75t_L
set inverter INVx1_ASAP7_75t_R
set out_clock [leaf output_stage.out_valid clk]
set tap_clock [leaf tap_multiply.product_re\[0\] clk]
set apb_clock [leaf regs.apb.irq pclk]
set cancel_n [inverted regs.host.host_cancel]
# Each group takes the cancel through a buffer of its own, placed at the cancel register: the
# long wire to the group is then a new net, which repair may buffer, and release 1.1's net gains
# only a short branch
set ::at_driver {}

# Flops get their scan enable and scan input when they are stitched
proc register_cell { group name clock data output } {
  return [cell $group "$name\$eco1" $::flop [list CLK $clock D $data QN $output]]
}

# Output stage: a part at 0x7FFF or 0x8000 in a sample sent with out_valid
foreach part {i q} {
  set n {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend n [inverted output_stage.out_${part}\[$bit\]]
  }
  set prefix eco1_out_$part
  cell out ${prefix}_or0 OR4x1_ASAP7_75t_R [list A [lindex $n 0] B [lindex $n 1] C [lindex $n 2] D [lindex $n 3] Y ${prefix}_or0]
  cell out ${prefix}_or1 OR4x1_ASAP7_75t_R [list A [lindex $n 4] B [lindex $n 5] C [lindex $n 6] D [lindex $n 7] Y ${prefix}_or1]
  cell out ${prefix}_or2 OR4x1_ASAP7_75t_R [list A [lindex $n 8] B [lindex $n 9] C [lindex $n 10] D [lindex $n 11] Y ${prefix}_or2]
  cell out ${prefix}_or3 OR3x1_ASAP7_75t_R [list A [lindex $n 12] B [lindex $n 13] C [lindex $n 14] Y ${prefix}_or3]
  cell out ${prefix}_any OR4x1_ASAP7_75t_R [list A ${prefix}_or0 B ${prefix}_or1 C ${prefix}_or2 D ${prefix}_or3 Y ${prefix}_any]
  cell out ${prefix}_ones $inverter [list A ${prefix}_any Y ${prefix}_ones]
  cell out ${prefix}_and0 AND4x1_ASAP7_75t_R [list A [lindex $n 0] B [lindex $n 1] C [lindex $n 2] D [lindex $n 3] Y ${prefix}_and0]
  cell out ${prefix}_and1 AND4x1_ASAP7_75t_R [list A [lindex $n 4] B [lindex $n 5] C [lindex $n 6] D [lindex $n 7] Y ${prefix}_and1]
  cell out ${prefix}_and2 AND4x1_ASAP7_75t_R [list A [lindex $n 8] B [lindex $n 9] C [lindex $n 10] D [lindex $n 11] Y ${prefix}_and2]
  cell out ${prefix}_and3 AND3x1_ASAP7_75t_R [list A [lindex $n 12] B [lindex $n 13] C [lindex $n 14] Y ${prefix}_and3]
  cell out ${prefix}_zeros AND4x1_ASAP7_75t_R [list A ${prefix}_and0 B ${prefix}_and1 C ${prefix}_and2 D ${prefix}_and3 Y ${prefix}_zeros]
  cell out ${prefix}_sign $inverter [list A [lindex $n 15] Y ${prefix}_sign]
  cell out ${prefix}_clip AO22x1_ASAP7_75t_R [list A1 [lindex $n 15] A2 ${prefix}_ones B1 ${prefix}_sign B2 ${prefix}_zeros Y ${prefix}_clip]
}
# The netlist numbers a replica's copies from the other end: the RTL's mask_load[0] is copy q[3].
# All copies hold the same value, but equivalence pairs each copy with its own register.
set mask_load_n [inverted output_stage.mask_load_replica.q\[3\]]
cell out eco1_out_none NOR2x1_ASAP7_75t_R [list A eco1_out_i_clip B eco1_out_q_clip Y eco1_out_none]
cell out eco1_out_event NOR2x1_ASAP7_75t_R [list A [inverted output_stage.out_valid] B eco1_out_none Y eco1_out_event]
cell out eco1_out_block_end $inverter [list A $mask_load_n Y eco1_out_block_end]
cell out eco1_out_keep NOR2x1_ASAP7_75t_R [list A eco1_out_block_end B eco1_out_flag_n Y eco1_out_keep]
lappend ::at_driver [cell out eco1_out_cancel BUFx2_ASAP7_75t_R [list A $cancel_n Y eco1_out_cancel_n]]
cell out eco1_out_flag_next OA21x2_ASAP7_75t_R [list A1 eco1_out_event A2 eco1_out_keep B eco1_out_cancel_n Y eco1_out_flag_next]
cell out eco1_out_report NOR2x1_ASAP7_75t_R [list A $mask_load_n B eco1_out_flag_n Y eco1_out_report]
cell out eco1_out_flip XNOR2x2_ASAP7_75t_R [list A eco1_out_toggle_n B eco1_out_report Y eco1_out_flip]
cell out eco1_out_toggle_next AND2x2_ASAP7_75t_R [list A eco1_out_cancel_n B eco1_out_flip Y eco1_out_toggle_next]
cell out eco1_out_toggle $inverter [list A eco1_out_toggle_n Y output_stage.saturation_toggle]
register_cell out output_stage.saturation_flag $out_clock eco1_out_flag_next eco1_out_flag_n
register_cell out output_stage.saturation_toggle $out_clock eco1_out_toggle_next eco1_out_toggle_n

# Tap multiply: a product part at +16383 or -16383, from the first block start after reset
foreach part {re im} {
  set n {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend n [inverted tap_multiply.product_${part}\[$bit\]]
  }
  set prefix eco1_tap_$part
  cell tap ${prefix}_or0 OR4x1_ASAP7_75t_R [list A [lindex $n 1] B [lindex $n 2] C [lindex $n 3] D [lindex $n 4] Y ${prefix}_or0]
  cell tap ${prefix}_or1 OR4x1_ASAP7_75t_R [list A [lindex $n 5] B [lindex $n 6] C [lindex $n 7] D [lindex $n 8] Y ${prefix}_or1]
  cell tap ${prefix}_or2 OR4x1_ASAP7_75t_R [list A [lindex $n 9] B [lindex $n 10] C [lindex $n 11] D [lindex $n 12] Y ${prefix}_or2]
  cell tap ${prefix}_any OR4x1_ASAP7_75t_R [list A ${prefix}_or0 B ${prefix}_or1 C ${prefix}_or2 D [lindex $n 13] Y ${prefix}_any]
  cell tap ${prefix}_ones $inverter [list A ${prefix}_any Y ${prefix}_ones]
  cell tap ${prefix}_and0 AND4x1_ASAP7_75t_R [list A [lindex $n 1] B [lindex $n 2] C [lindex $n 3] D [lindex $n 4] Y ${prefix}_and0]
  cell tap ${prefix}_and1 AND4x1_ASAP7_75t_R [list A [lindex $n 5] B [lindex $n 6] C [lindex $n 7] D [lindex $n 8] Y ${prefix}_and1]
  cell tap ${prefix}_and2 AND4x1_ASAP7_75t_R [list A [lindex $n 9] B [lindex $n 10] C [lindex $n 11] D [lindex $n 12] Y ${prefix}_and2]
  cell tap ${prefix}_zeros AND4x1_ASAP7_75t_R [list A ${prefix}_and0 B ${prefix}_and1 C ${prefix}_and2 D [lindex $n 13] Y ${prefix}_zeros]
  cell tap ${prefix}_positive AND2x2_ASAP7_75t_R [list A [lindex $n 14] B [lindex $n 15] Y ${prefix}_positive]
  cell tap ${prefix}_negative NOR2x1_ASAP7_75t_R [list A [lindex $n 14] B [lindex $n 15] Y ${prefix}_negative]
  cell tap ${prefix}_inner AOI22x1_ASAP7_75t_R [list A1 ${prefix}_ones A2 ${prefix}_positive B1 ${prefix}_zeros B2 ${prefix}_negative Y ${prefix}_inner_n]
  cell tap ${prefix}_clip NOR2x1_ASAP7_75t_R [list A [lindex $n 0] B ${prefix}_inner_n Y ${prefix}_clip]
}
set start_n [inverted tap_multiply.inverse_start]
cell tap eco1_tap_open NAND2x1_ASAP7_75t_R [list A eco1_tap_window_n B $start_n Y eco1_tap_open]
cell tap eco1_tap_event OA21x2_ASAP7_75t_R [list A1 eco1_tap_re_clip A2 eco1_tap_im_clip B eco1_tap_open Y eco1_tap_event]
cell tap eco1_tap_window_next AND2x2_ASAP7_75t_R [list A [inverted tap_multiply.reset_replica.q\[1\]] B eco1_tap_open Y eco1_tap_window_next]
cell tap eco1_tap_block_start $inverter [list A $start_n Y eco1_tap_block_start]
cell tap eco1_tap_keep NOR2x1_ASAP7_75t_R [list A eco1_tap_flag_n B eco1_tap_block_start Y eco1_tap_keep]
lappend ::at_driver [cell tap eco1_tap_cancel BUFx2_ASAP7_75t_R [list A $cancel_n Y eco1_tap_cancel_n]]
cell tap eco1_tap_flag_next OA21x2_ASAP7_75t_R [list A1 eco1_tap_event A2 eco1_tap_keep B eco1_tap_cancel_n Y eco1_tap_flag_next]
cell tap eco1_tap_report NOR2x1_ASAP7_75t_R [list A $start_n B eco1_tap_flag_n Y eco1_tap_report]
cell tap eco1_tap_flip XNOR2x2_ASAP7_75t_R [list A eco1_tap_toggle_n B eco1_tap_report Y eco1_tap_flip]
cell tap eco1_tap_toggle_next AND2x2_ASAP7_75t_R [list A eco1_tap_cancel_n B eco1_tap_flip Y eco1_tap_toggle_next]
cell tap eco1_tap_toggle $inverter [list A eco1_tap_toggle_n Y tap_multiply.saturation_toggle]
register_cell tap tap_multiply.saturation_window $tap_clock eco1_tap_window_next eco1_tap_window_n
register_cell tap tap_multiply.saturation_flag $tap_clock eco1_tap_flag_next eco1_tap_flag_n
register_cell tap tap_multiply.saturation_toggle $tap_clock eco1_tap_toggle_next eco1_tap_toggle_n

# APB side: synchronizers and edge detectors, as for UPDATE
foreach kind {out tap} source {output_stage.saturation_toggle tap_multiply.saturation_toggle} {
  set sync regs.${kind}_saturation_sync
  set first [register_cell apb $sync.stage\[0\] $apb_clock $source eco1_${kind}_sync0_n]
  cell apb eco1_${kind}_sync0 $inverter [list A eco1_${kind}_sync0_n Y $sync.stage\[0\]]
  set second [register_cell apb $sync.stage\[1\] $apb_clock $sync.stage\[0\] eco1_${kind}_sync1_n]
  dict set ::second_stage $first $second
  cell apb eco1_${kind}_synced $inverter [list A eco1_${kind}_sync1_n Y regs.apb.${kind}_saturation_synced]
  register_cell apb regs.apb.${kind}_saturation_previous $apb_clock regs.apb.${kind}_saturation_synced \
    eco1_${kind}_previous_n
  cell apb eco1_${kind}_set XNOR2x2_ASAP7_75t_R [list A regs.apb.${kind}_saturation_synced B eco1_${kind}_previous_n \
    Y eco1_${kind}_set]
}

# Decode writes and reads of IRQ_STATUS (0x020) and IRQ_ENABLE (0x024)
set address {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend address [port apb_addr\[$bit\]]
}
cell apb eco1_apb_high OR4x1_ASAP7_75t_R [list A [lindex $address 11] B [lindex $address 10] C [lindex $address 9] \
  D [lindex $address 8] Y eco1_apb_high]
cell apb eco1_apb_middle OR4x1_ASAP7_75t_R [list A [lindex $address 7] B [lindex $address 6] C [lindex $address 4] \
  D [lindex $address 3] Y eco1_apb_middle]
cell apb eco1_apb_other OR4x1_ASAP7_75t_R [list A eco1_apb_high B eco1_apb_middle C [lindex $address 1] \
  D [lindex $address 0] Y eco1_apb_other]
cell apb eco1_apb_base $inverter [list A eco1_apb_other Y eco1_apb_base]
cell apb eco1_apb_word8_address $inverter [list A [lindex $address 2] Y eco1_apb_address2_n]
cell apb eco1_apb_word8 AND3x1_ASAP7_75t_R [list A eco1_apb_base B [lindex $address 5] C eco1_apb_address2_n Y eco1_apb_word8]
cell apb eco1_apb_word9 AND3x1_ASAP7_75t_R [list A eco1_apb_base B [lindex $address 5] C [lindex $address 2] Y eco1_apb_word9]
cell apb eco1_apb_word8_n NAND3x1_ASAP7_75t_R [list A eco1_apb_base B [lindex $address 5] C eco1_apb_address2_n \
  Y eco1_apb_word8_n]
cell apb eco1_apb_word9_n NAND3x1_ASAP7_75t_R [list A eco1_apb_base B [lindex $address 5] C [lindex $address 2] \
  Y eco1_apb_word9_n]
set reset2_n [inverted regs.apb.reset_copy.q\[2\]]
cell apb eco1_apb_start AND3x1_ASAP7_75t_R [list A [port apb_sel] B [inverted regs.apb.transfer_active] C $reset2_n \
  Y eco1_apb_start]
cell apb eco1_apb_write AND2x2_ASAP7_75t_R [list A eco1_apb_start B [port apb_write] Y eco1_apb_write]
cell apb eco1_apb_read_n $inverter [list A [port apb_write] Y eco1_apb_write_n]
cell apb eco1_apb_read AND2x2_ASAP7_75t_R [list A eco1_apb_start B eco1_apb_write_n Y eco1_apb_read]
cell apb eco1_apb_enable_write AND2x2_ASAP7_75t_R [list A eco1_apb_write B eco1_apb_word9 Y eco1_apb_enable_write]

# Status and enable bits 3 and 4
foreach bit {3 4} kind {out tap} {
  set data [port apb_wdata\[$bit\]]
  cell apb eco1_status${bit}_clear AND3x1_ASAP7_75t_R [list A eco1_apb_write B eco1_apb_word8 C $data Y eco1_status${bit}_clear]
  cell apb eco1_status${bit}_keep NOR2x1_ASAP7_75t_R [list A eco1_status${bit}_n B eco1_status${bit}_clear \
    Y eco1_status${bit}_keep]
  cell apb eco1_status${bit}_next OA21x2_ASAP7_75t_R [list A1 eco1_${kind}_set A2 eco1_status${bit}_keep B $reset2_n \
    Y eco1_status${bit}_next]
  register_cell apb regs.apb.irq_status\[$bit\] $apb_clock eco1_status${bit}_next eco1_status${bit}_n
  cell apb eco1_enable${bit}_load AND2x2_ASAP7_75t_R [list A eco1_apb_enable_write B $data Y eco1_enable${bit}_load]
  cell apb eco1_enable${bit}_keep NOR2x1_ASAP7_75t_R [list A eco1_apb_enable_write B eco1_enable${bit}_n \
    Y eco1_enable${bit}_keep]
  cell apb eco1_enable${bit}_next OA21x2_ASAP7_75t_R [list A1 eco1_enable${bit}_load A2 eco1_enable${bit}_keep B $reset2_n \
    Y eco1_enable${bit}_next]
  register_cell apb regs.apb.irq_enable\[$bit\] $apb_clock eco1_enable${bit}_next eco1_enable${bit}_n
}

# Interrupt: the new enabled bits join the existing term
set irq_data [[register regs.apb.irq] findITerm D]
set irq_old [$irq_data getNet]
cell apb eco1_irq_new OAI22x1_ASAP7_75t_R [list A1 eco1_status3_n A2 eco1_enable3_n B1 eco1_status4_n B2 eco1_enable4_n \
  Y eco1_irq_new]
cell apb eco1_irq_next AO21x1_ASAP7_75t_R [list A1 $reset2_n A2 eco1_irq_new B $irq_old Y eco1_irq_next]
reconnect $irq_data [eco_net eco1_irq_next]

# Read data bits 3 and 4: the old words 8 and 9 read 0 there, so the new term is ORed in
# The RTL's apb_reset[3], which clears apb_rdata[15:0], is copy q[1] of five (apb_reset[2] is q[2])
set reset3_n [inverted regs.apb.reset_copy.q\[1\]]
foreach bit {3 4} {
  set read_data [[register regs.apb.apb_rdata\[$bit\]] findITerm D]
  set read_old [$read_data getNet]
  cell apb eco1_read${bit}_select OAI22x1_ASAP7_75t_R [list A1 eco1_apb_word8_n A2 eco1_status${bit}_n B1 eco1_apb_word9_n \
    B2 eco1_enable${bit}_n Y eco1_read${bit}_select]
  cell apb eco1_read${bit}_term AND3x1_ASAP7_75t_R [list A $reset3_n B eco1_apb_read C eco1_read${bit}_select \
    Y eco1_read${bit}_term]
  cell apb eco1_read${bit}_next OR2x2_ASAP7_75t_R [list A $read_old B eco1_read${bit}_term Y eco1_read${bit}_next]
  reconnect $read_data [eco_net eco1_read${bit}_next]
}
note "[llength $::added] cells added to the netlist"

# Block the supply stack columns again with the flow's own query, before any cell is placed
source flow/stack_keepout.tcl
set columns {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend columns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Index rows, the cells that stay, and the fill cells by row
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
}
set rows [lsort -integer -index 0 $rows]
set site_width [lindex $rows 0 4]
set row_height [expr { [lindex $rows 0 5] - [lindex $rows 0 0] }]
set kept [dict create]
set fills [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [lsearch -exact $::added $inst] >= 0 } {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if { [is_fill $inst] } {
      dict lappend fills $y [list [$box xMin] [$box xMax] $inst]
    } else {
      dict lappend kept $y [list [$box xMin] [$box xMax]]
    }
  }
}
dict for {y spans} $kept {
  dict set kept $y [lsort -integer -index 0 $spans]
}

# Spans of a row are kept sorted by their left edge, and never overlap each other
proc overlaps { lo hi spans } {
  set index [lsearch -sorted -integer -index 0 -bisect $spans [expr { $hi - 1 }]]
  for {set i $index} {$i >= 0 && $i >= $index - 1} {incr i -1} {
    if { [lindex $spans $i 1] > $lo } {
      return 1
    }
  }
  return 0
}

proc add_span { y lo hi } {
  set spans [expr { [dict exists $::kept $y] ? [dict get $::kept $y] : {} }]
  set index [lsearch -sorted -integer -index 0 -bisect $spans $lo]
  dict set ::kept $y [linsert $spans [expr { $index + 1 }] [list $lo $hi]]
}

proc blocked { x0 y0 x1 y1 } {
  foreach column $::columns {
    lassign $column bx0 by0 bx1 by1
    if { $bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0 } {
      return 1
    }
  }
  return 0
}

# Where a new cell wants to be: the mean over its nets of each net's centre, taken over the pins of
# existing cells and of ECO cells already placed. A net with more than 8 other pins (a cancel, a
# reset copy, an address bit) is left out: its pins spread over the die and would pull the cell
# away from the logic it belongs to, as the output stage's flag logic was pulled 170 um toward
# the host side, 151 ps over the clock period
proc pin_centre { inst } {
  # A buffer that takes a signal of release 1.1 to a group goes beside that signal's driver
  if { $inst in $::at_driver } {
    foreach other [[[$inst findITerm A] getNet] getITerms] {
      if { [$other isOutputSignal] } {
        return [location [$other getInst]]
      }
    }
    fail "no driver on the input net of [$inst getName]"
  }
  # A flop goes among the registers of its clock leaf, which keeps the leaf's wire and slew as
  # they were, and a synchronizer in its own clock domain
  if { [[$inst getMaster] getName] eq $::flop } {
    set xs {}
    set ys {}
    foreach other [[[$inst findITerm CLK] getNet] getITerms] {
      set owner [$other getInst]
      if { [lsearch -exact $::added $owner] >= 0 || [[$owner getMaster] getType] ne "CORE" } {
        continue
      }
      set box [$owner getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    if { [llength $xs] == 0 } {
      fail "no register shares the clock leaf of [$inst getName]"
    }
    return [list [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }] [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]]
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    set others [lsearch -all -inline -not -exact [lmap other [$net getITerms] { $other getInst }] $inst]
    if { [llength $others] > 8 } {
      continue
    }
    set px {}
    set py {}
    foreach owner $others {
      if { [lsearch -exact $::added $owner] >= 0 && ![$owner isPlaced] } {
        continue
      }
      set box [$owner getBBox]
      lappend px [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend py [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    if { [llength $px] } {
      lappend xs [expr { [tcl::mathop::+ {*}$px] / [llength $px] }]
      lappend ys [expr { [tcl::mathop::+ {*}$py] / [llength $py] }]
    }
  }
  if { [llength $xs] == 0 } {
    return {}
  }
  return [list [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }] [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]]
}

# Index the M1 and M2 wires of the routed nets by 2 um bin, the M2 ones by track too: a new cell's
# pins need room among the kept wires, which stay where they are
set bin [expr { 2 * $dbu }]
set m2_layer [[$db getTech] findLayer M2]
set pad 27
set m2 [dict create]
proc index_m1 { x0 y0 x1 y1 } {
  for {set b [expr { $x0 / $::bin }]} {$b <= $x1 / $::bin} {incr b} {
    dict lappend ::m1 $b [list $x0 $y0 $x1 $y1]
  }
}
set m1 [dict create]
proc index_m2 { y x0 x1 } {
  for {set b [expr { $x0 / $::bin }]} {$b <= $x1 / $::bin} {incr b} {
    dict lappend ::m2 "$y,$b" [list $x0 $x1]
  }
}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] eq "NULL" } {
    continue
  }
  set layer ""
  set previous {}
  foreach op [wire_ops [$net getWire]] {
    switch [lindex $op 0] {
      path {
        set layer [[lindex $op 1] getName]
        set previous {}
      }
      point - point_ext {
        lassign [lrange $op 1 2] x y
        if { $layer eq "M1" && [llength $previous] } {
          lassign $previous px py
          index_m1 [expr { min($px, $x) - $pad }] [expr { min($py, $y) - $pad }] [expr { max($px, $x) + $pad }] \
            [expr { max($py, $y) + $pad }]
        }
        if { $layer eq "M2" && [llength $previous] } {
          lassign $previous px py
          if { $py == $y } {
            index_m2 $y [expr { min($px, $x) - $pad }] [expr { max($px, $x) + $pad }]
          }
        }
        set previous [list $x $y]
      }
      rect {
        # A patch on the current layer, relative to the last point
        if { [llength $previous] && $layer in {M1 M2} } {
          lassign $previous x y
          lassign [lrange $op 1 4] dx0 dy0 dx1 dy1
          if { $layer eq "M1" } {
            index_m1 [expr { $x + $dx0 - $pad }] [expr { $y + $dy0 - $pad }] [expr { $x + $dx1 + $pad }] \
              [expr { $y + $dy1 + $pad }]
          } else {
            index_m2 $y [expr { $x + $dx0 - $pad }] [expr { $x + $dx1 + $pad }]
          }
        }
      }
      tech_via - via {
        # Tech vias and the router's generated vias alike: their M1 enclosure can meet a cell's
        # own M1, a short that the router does not report between two fixed shapes
        set via [lindex $op 1]
        if { [llength $previous] && ([[$via getBottomLayer] getName] eq "M2" || [[$via getTopLayer] getName] eq "M2") } {
          lassign $previous x y
          index_m2 $y [expr { $x - $pad }] [expr { $x + $pad }]
        }
        if { [llength $previous] && [[$via getBottomLayer] getName] eq "M1" } {
          lassign $previous x y
          index_m1 [expr { $x - $pad }] [expr { $y - $pad }] [expr { $x + $pad }] [expr { $y + $pad }]
        }
      }
    }
  }
}
set m2_grid [lsearch -inline -index 0 [lmap grid [$block getTrackGrids] { list [[$grid getTechLayer] getName] $grid }] M2]
set m2_tracks [[lindex $m2_grid 1] getGridY]
set row_tracks [dict create]
foreach track $m2_tracks {
  foreach row $rows {
    if { $track >= [lindex $row 0] && $track <= [lindex $row 5] } {
      dict lappend row_tracks [lindex $row 0] $track
    }
  }
}
note "M2 wires of the routed nets indexed on [llength $m2_tracks] tracks"

# Signal pins of a master in each row orientation: for each pin, its M1 and M2 boxes
set pin_boxes [dict create]
proc pin_boxes { master orient } {
  set key "[$master getName] $orient"
  if { ![dict exists $::pin_boxes $key] } {
    set pins {}
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in {POWER GROUND} } {
        continue
      }
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [[$box getTechLayer] getName]
          if { $layer ni {M1 M2} } {
            continue
          }
          if { $orient eq "MX" } {
            lappend boxes [list $layer [$box xMin] [expr { [$master getHeight] - [$box yMax] }] [$box xMax] \
              [expr { [$master getHeight] - [$box yMin] }]]
          } else {
            lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      lappend pins $boxes
    }
    dict set ::pin_boxes $key $pins
  }
  return [dict get $::pin_boxes $key]
}

# Whether a track is free of kept M2 wires over an x range
proc track_clear { track x0 x1 } {
  for {set b [expr { $x0 / $::bin }]} {$b <= $x1 / $::bin} {incr b} {
    if { ![dict exists $::m2 "$track,$b"] } {
      continue
    }
    foreach span [dict get $::m2 "$track,$b"] {
      if { [lindex $span 0] < $x1 && [lindex $span 1] > $x0 } {
        return 0
      }
    }
  }
  return 1
}

# A new cell must not meet a kept M1 shape, its M2 pin shapes must be clear of kept wires, and each
# signal pin needs two clear M2 tracks over its M1 shapes, for its access via and a way out
# M2 obstructions of a master in each row orientation (the scan flops have some)
set obs_boxes [dict create]
proc obs_boxes { master orient } {
  set key "[$master getName] $orient"
  if { ![dict exists $::obs_boxes $key] } {
    set boxes {}
    foreach box [$master getObstructions] {
      if { [[$box getTechLayer] getName] ne "M2" } {
        continue
      }
      if { $orient eq "MX" } {
        lappend boxes [list [$box xMin] [expr { [$master getHeight] - [$box yMax] }] [$box xMax] \
          [expr { [$master getHeight] - [$box yMin] }]]
      } else {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set ::obs_boxes $key $boxes
  }
  return [dict get $::obs_boxes $key]
}
proc pins_reachable { master x y orient } {
  set x1 [expr { $x + [$master getWidth] }]
  set y1 [expr { $y + [$master getHeight] }]
  # No kept M2 wire may cross the cell's own M2: a short between two fixed shapes, which the router
  # does not report
  foreach box [obs_boxes $master $orient] {
    lassign $box bx0 by0 bx1 by1
    foreach track [dict get $::row_tracks $y] {
      if { $track < $y + $by0 - $::pad || $track > $y + $by1 + $::pad } {
        continue
      }
      if { ![track_clear $track [expr { $x + $bx0 - $::pad }] [expr { $x + $bx1 + $::pad }]] } {
        return 0
      }
    }
  }
  for {set b [expr { $x / $::bin }]} {$b <= $x1 / $::bin} {incr b} {
    if { ![dict exists $::m1 $b] } {
      continue
    }
    foreach box [dict get $::m1 $b] {
      lassign $box bx0 by0 bx1 by1
      if { $bx0 < $x1 && $bx1 > $x && $by0 < $y1 && $by1 > $y } {
        return 0
      }
    }
  }
  # A gate needs as many M2 tracks clear over its whole width as it has signal pins: the router
  # reached the four inputs of an OR4 under held wires only by shorting them, without a marker
  if { [$master getName] ne $::flop } {
    set clear_tracks 0
    foreach track [dict get $::row_tracks $y] {
      incr clear_tracks [track_clear $track [expr { $x - $::pad }] [expr { $x1 + $::pad }]]
    }
    if { $clear_tracks < [llength [pin_boxes $master $orient]] } {
      return 0
    }
  }
  foreach pin [pin_boxes $master $orient] {
    set free 0
    foreach box $pin {
      lassign $box layer bx0 by0 bx1 by1
      set x0 [expr { $x + $bx0 - $::pad }]
      set x1 [expr { $x + $bx1 + $::pad }]
      foreach track [dict get $::row_tracks $y] {
        if { $track < $y + $by0 || $track > $y + $by1 } {
          continue
        }
        set clear [track_clear $track $x0 $x1]
        if { $layer eq "M2" && !$clear } {
          return 0
        }
        incr free $clear
      }
    }
    if { $free < 2 } {
      return 0
    }
  }
  return 1
}

# Share of the M2 tracks of a row that kept wires take up beside a cell, within 1 um of it
proc m2_use { x0 x1 y } {
  set x0 [expr { $x0 - $::dbu }]
  set x1 [expr { $x1 + $::dbu }]
  set used 0
  set tracks [dict get $::row_tracks $y]
  foreach track $tracks {
    set spans {}
    for {set b [expr { $x0 / $::bin }]} {$b <= $x1 / $::bin} {incr b} {
      if { [dict exists $::m2 "$track,$b"] } {
        lappend spans {*}[dict get $::m2 "$track,$b"]
      }
    }
    set covered 0
    set reach $x0
    foreach span [lsort -integer -index 0 -unique $spans] {
      lassign $span lo hi
      set lo [expr { max($lo, $reach) }]
      set hi [expr { min($hi, $x1) }]
      if { $hi > $lo } {
        incr covered [expr { $hi - $lo }]
        set reach $hi
      }
    }
    incr used $covered
  }
  return [expr { double($used) / ([llength $tracks] * ($x1 - $x0)) }]
}

# Put a cell on the nearest free sites: fill only, outside the columns, a site away from every
# other cell so that no new pin abuts a kept one, and where kept wires take up at most 60% of the
# M2 tracks. A full row costs as much as 10 um of distance, because the held wires leave the new
# nets only the free tracks.
set ::removed_fill {}
proc place_cell { inst target } {
  lassign $target tx ty
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost 0
  foreach row $::rows {
    lassign $row ry rx0 rx1 orient
    set dy [expr { abs($ry - $ty) }]
    if { [llength $best] > 0 && $dy >= $best_cost } {
      continue
    }
    set spans [expr { [dict exists $::kept $ry] ? [dict get $::kept $ry] : {} }]
    set start [expr { $rx0 + (($tx - $width / 2 - $rx0) / $::site_width) * $::site_width }]
    for {set step 0} {$step < 1000} {incr step} {
      foreach x [list [expr { $start + $step * $::site_width }] [expr { $start - $step * $::site_width }]] {
        if { $x < $rx0 || $x + $width > $rx1 } {
          continue
        }
        set cost [expr { abs($x + $width / 2 - $tx) + $dy }]
        if { [llength $best] > 0 && $cost >= $best_cost } {
          continue
        }
        set use [m2_use $x [expr { $x + $width }] $ry]
        if { $use > 0.6 } {
          continue
        }
        set cost [expr { $cost + int(10 * $::dbu * $use) }]
        if { [llength $best] > 0 && $cost >= $best_cost } {
          continue
        }
        if { [overlaps [expr { $x - $::site_width }] [expr { $x + $width + $::site_width }] $spans] ||
             [blocked $x $ry [expr { $x + $width }] [expr { $ry + $::row_height }]] ||
             ![pins_reachable [$inst getMaster] $x $ry $orient] } {
          continue
        }
        set best [list $x $ry $orient]
        set best_cost $cost
      }
      if { [llength $best] > 0 && $step * $::site_width + $dy > $best_cost } {
        break
      }
    }
  }
  if { [llength $best] == 0 } {
    fail "no free sites for [$inst getName]"
  }
  lassign $best x y orient
  set keep {}
  if { [dict exists $::fills $y] } {
    foreach fill [dict get $::fills $y] {
      lassign $fill fx0 fx1 fill_inst
      if { $fx0 < $x + $width && $fx1 > $x } {
        lappend ::removed_fill [$fill_inst getName]
        odb::dbInst_destroy $fill_inst
      } else {
        lappend keep $fill
      }
    }
    dict set ::fills $y $keep
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  add_span $y $x [expr { $x + $width }]
}

proc place_group { group insts } {
  set xs {}
  set ys {}
  foreach inst $insts {
    set centre [pin_centre $inst]
    if { [llength $centre] } {
      lappend xs [lindex $centre 0]
      lappend ys [lindex $centre 1]
    }
  }
  set group_centre [list [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }] [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]]
  foreach inst $insts {
    set centre [pin_centre $inst]
    place_cell $inst [expr { [llength $centre] ? $centre : $group_centre }]
  }
  note [format "%s: %d cells placed around (%.1f, %.1f)" $group [llength $insts] \
    [expr { double([lindex $group_centre 0]) / $::dbu }] [expr { double([lindex $group_centre 1]) / $::dbu }]]
}

# Place the flops first, near the registers whose leaf they share, then the gates
dict for {group insts} $::groups {
  set flops {}
  set gates {}
  foreach inst $insts {
    if { [[$inst getMaster] getName] eq $::flop } {
      lappend flops $inst
    } else {
      lappend gates $inst
    }
  }
  place_group $group [concat $flops $gates]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# The next flop of a chain: the scan input that a flop's output reaches, through the hold buffers
proc next_in_chain { net } {
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set owner [$iterm getInst]
      set master [[$owner getMaster] getName]
      if { [[$iterm getMTerm] getName] eq "SI" } {
        return $owner
      }
      if { [regexp {^(BUF|HB[0-9])} $master] } {
        lappend queue [[$owner findITerm Y] getNet]
      }
    }
  }
  return "NULL"
}

set chains [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set buffer [$block findInst scan_in_buffer_$chain]
  if { $buffer eq "NULL" } {
    fail "scan_in_buffer_$chain is missing"
  }
  set order {}
  set net [[$buffer findITerm Y] getNet]
  while { [set inst [next_in_chain $net]] ne "NULL" } {
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
  }
  dict set chains $chain $order
}
note "scan chains traced: [join [lmap chain [dict keys $chains] { llength [dict get $chains $chain] }] {, }] flops"

# Insert a unit of new flops into a chain just ahead of the flop at position (or ahead of the
# scan_out gate): the unit takes over the net at that scan input, hold buffers included
proc insert_unit { chain position unit } {
  set order [dict get $::chains $chain]
  if { $position < [llength $order] } {
    set successor [[lindex $order $position] findITerm SI]
    note "scan: [join [lmap inst $unit { $inst getName }] { then }] into chain $chain before [[lindex $order $position] getName]"
  } else {
    set successor [[$::block findInst scan_out_gate_$chain] findITerm A]
    note "scan: [join [lmap inst $unit { $inst getName }] { then }] at the end of chain $chain"
  }
  set previous_net [$successor getNet]
  set enable [scan_enable_net [lindex $unit 0]]
  foreach inst $unit {
    reconnect [$inst findITerm SI] $previous_net
    reconnect [$inst findITerm SE] $enable
    set previous_net [[$inst findITerm QN] getNet]
  }
  reconnect $successor $previous_net
  dict set ::chains $chain [linsert $order $position {*}$unit]
}

# Scan enable: a buffer of its own at the scan_en port drives every new flop. Joining an existing
# enable net would route that net again with all its pins, and one of them met a router fault
# (DRT-1231 in iteration 2) where this buffer adds only a pin to the port's short net.
set enable_port [$block findBTerm scan_en]
cell scan eco1_scan_enable BUFx4_ASAP7_75t_R [list A [$enable_port getNet] Y eco1_scan_enable]
lassign [$enable_port getFirstPinLocation] placed port_x port_y
place_cell [$block findInst eco1_scan_enable] [list $port_x $port_y]

proc scan_enable_net { inst } {
  return [$::block findNet eco1_scan_enable_net]
}

# A synchronizer's first stage: a new one, or a stage 0 of the synchronizer wrapper
proc first_stage { inst } {
  return [expr { [dict exists $::second_stage $inst] || [string first ".stage\[0\]" [$inst getName]] >= 0 }]
}

# The point of a chain nearest to a unit: the smallest detour through it
proc nearest_point { chain unit } {
  set order [dict get $::chains $chain]
  set here [location [lindex $unit 0]]
  set best_position 0
  set best_cost -1
  for {set position 0} {$position <= [llength $order]} {incr position} {
    set before [expr { $position == 0 ? [location [$::block findInst scan_in_buffer_$chain]] : [location [lindex $order [expr { $position - 1 }]]] }]
    set after [expr { $position == [llength $order] ? [location [$::block findInst scan_out_gate_$chain]] : [location [lindex $order $position]] }]
    # Never between a synchronizer's first stage and its second
    if { $position > 0 && [first_stage [lindex $order [expr { $position - 1 }]]] } {
      continue
    }
    set cost [expr { [distance $before $here] + [distance $here $after] - [distance $before $after] }]
    if { $best_cost < 0 || $cost < $best_cost } {
      set best_cost $cost
      set best_position $position
    }
  }
  return [list $best_position $best_cost]
}

# Each clk flop joins one of the shortest of chains 0 to 6; the pclk flops join chain 7, each
# synchronizer's stages together
foreach inst $::added {
  if { [[$inst getMaster] getName] ne $::flop } {
    continue
  }
  if { $inst in [dict values $::second_stage] } {
    continue
  }
  set unit [list $inst]
  if { [dict exists $::second_stage $inst] } {
    lappend unit [dict get $::second_stage $inst]
  }
  if { [[[$inst findITerm CLK] getNet] getName] eq [$apb_clock getName] } {
    set candidates {7}
  } else {
    set shortest [tcl::mathfunc::min {*}[lmap chain {0 1 2 3 4 5 6} { llength [dict get $chains $chain] }]]
    set candidates {}
    foreach chain {0 1 2 3 4 5 6} {
      if { [llength [dict get $chains $chain]] == $shortest } {
        lappend candidates $chain
      }
    }
  }
  set best {}
  foreach chain $candidates {
    lassign [nearest_point $chain $unit] position cost
    if { [llength $best] == 0 || $cost < [lindex $best 2] } {
      set best [list $chain $position $cost]
    }
  }
  insert_unit [lindex $best 0] [lindex $best 1] $unit
}
set lengths [lmap chain {0 1 2 3 4 5 6} { llength [dict get $chains $chain] }]
note "clk chains after the ECO: [join $lengths {, }] flops, chain 7 [llength [dict get $chains 7]]"
if { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2 } {
  fail "clk chains differ by more than 2 flops"
}

# Write the chain file again, in the flow's format
set stream [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $stream "# scan chains of [$block getName], written by flow/eco1.tcl"
dict for {chain order} $chains {
  puts $stream "chain $chain [expr { $chain == 7 ? {pclk} : {clk} }] [llength $order]"
  foreach inst $order {
    puts $stream [$inst getName]
  }
}
close $stream

# Repair the new and changed nets only, by buffering and sizing: every other net and every cell is
# left alone
set ::clock_tree_built 1
source $::env(FDE_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set frozen_nets {}
set frozen_insts {}
set changed_frozen {}
foreach net [$block getNets] {
  if { ![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [pin_list $net] } {
    continue
  }
  $net setDoNotTouch 1
  lappend frozen_nets $net
}
foreach inst [$block getInsts] {
  if { [lsearch -exact $::added $inst] < 0 } {
    $inst setDoNotTouch 1
    lappend frozen_insts $inst
  }
}
set sizes [dict create]
foreach inst $::added {
  dict set sizes [$inst getName] [[$inst getMaster] getName]
}
estimate_parasitics -placement
# Slew, capacitance and wire length on the new nets only: buffering a changed net of release 1.1
# would split it among its held loads (RSZ-3006 on an address net whose new load stood far away)
foreach net [$block getNets] {
  if { [dict exists $pins_before [$net getName]] && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend changed_frozen $net
  }
}
repair_design -max_wire_length 80
foreach net $changed_frozen {
  $net setDoNotTouch 0
}
# Then setup of the paths through the new nets at the slow corner: with every other net and cell
# don't-touch, only ECO cells are resized and only new and changed nets buffered. The margin covers
# the difference between these placement estimates and the extracted wires. Hold is repaired after
# the route (flow/eco1_hold.tcl): here repair_timing -hold stopped (RSZ-3009) on a net whose loads
# are all don't-touch, and a rerouted clock leaf moves hold only once it is routed.
repair_timing -setup -setup_margin 20 -skip_buffer_removal -skip_gate_cloning -skip_last_gasp
foreach net $frozen_nets {
  $net setDoNotTouch 0
}
foreach inst $frozen_insts {
  $inst setDoNotTouch 0
}

# Place resized ECO cells again, and the repair buffers, on fill sites outside the columns
proc unplace { inst } {
  set box [$inst getBBox]
  set y [$box yMin]
  set spans {}
  foreach span [dict get $::kept $y] {
    if { [lindex $span 0] != [$box xMin] } {
      lappend spans $span
    }
  }
  dict set ::kept $y $spans
}
set resized 0
foreach inst $::added {
  if { [dict get $sizes [$inst getName]] ne [[$inst getMaster] getName] } {
    set centre [location $inst]
    unplace $inst
    place_cell $inst $centre
    incr resized
  }
}
note "repair: $resized ECO cells resized"
set repair {}
foreach inst [$block getInsts] {
  if { ![dict exists $insts_before [$inst getName]] && [lsearch -exact $::added $inst] < 0 } {
    lappend repair $inst
  }
}
set index 0
foreach inst $repair {
  $inst rename eco1_repair_$index
  incr index
  set centre [location $inst]
  place_cell $inst $centre
  lappend ::added $inst
  dict lappend ::groups repair $inst
}
note "repair: [llength $repair] buffers on the new and changed nets"
foreach inst $::added {
  $inst setPlacementStatus FIRM
}
global_connect
foreach inst $::added {
  lassign [location $inst] x y
  puts $::eco_report [format "  placed %-28s %-48s (%.2f, %.2f)" [[$inst getMaster] getName] [$inst getName] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}
flush $::eco_report

# The placed database, which the route stage reads
write_db $::env(RESULTS_DIR)/5_5_eco1_placed.odb
note "placed database written"
close $::eco_report
