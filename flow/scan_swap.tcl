source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

read_libraries
read_db [stage_file pdn odb]

set block [ord::get_db_block]
set db [ord::get_db]

# scan twins; SDFH and SDFL have QN only, so a Q flop gets an inverter behind it
set swapped 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])Q(N?)x(\d)_(ASAP7_75t_\w+)$} $master_name -> edge inverting drive suffix]} {
    if {[string match DFF* $master_name]} {
      lappend kept [$inst getName]
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_$suffix]
  if {$twin eq "NULL"} {
    lappend kept [$inst getName]
    continue
  }
  set name [$inst getName]
  set output_pin [expr {$inverting eq "N" ? "QN" : "Q"}]
  set connections {}
  foreach pin [list D CLK $output_pin] {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict set connections $pin $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach pin {D CLK} {
    if {[dict exists $connections $pin]} {
      [$flop findITerm $pin] connect [dict get $connections $pin]
    }
  }
  if {$inverting eq "N"} {
    if {[dict exists $connections QN]} {
      [$flop findITerm QN] connect [dict get $connections QN]
    }
  } elseif {[dict exists $connections Q]} {
    set net [odb::dbNet_create $block ${name}_qn]
    [$flop findITerm QN] connect $net
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_$suffix] ${name}_q]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect [dict get $connections Q]
    incr inverted
  }
  incr swapped
}
puts "scan_swap: $swapped flops swapped, $inverted with an inverter for Q, [llength $kept] without a scan twin"
foreach name $kept {
  puts "scan_swap: no scan twin for $name"
}

global_connect

write_db [stage_file scan_swap odb]
write_def [stage_file scan_swap def]
