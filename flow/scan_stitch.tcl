source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

read_libraries
read_db [stage_file global_place_first odb]

set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  return NULL
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

# clock domain of a flop: the port reached back through buffers and clock gates
proc clock_source {flop} {
  set gated 0
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    if {[$driver getTypeName] eq "dbBTerm"} {
      return [list [$driver getName] $gated]
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
      set net [$clock_pin getNet]
    } elseif {[set input [single_input $inst]] ne "NULL"} {
      set net [$input getNet]
    } else {
      break
    }
  }
  return [list {} $gated]
}

# A flop fed straight from a port or from another domain can be the first stage of a synchronizer,
# so it never ends a chain.
proc crossing_stage {flop domain} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    if {[$driver getTypeName] eq "dbBTerm"} {
      return 1
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      return [expr {[lindex [clock_source $inst] 0] ne $domain}]
    }
    set input [single_input $inst]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# flops by domain
set domains {}
set end_candidates {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  lassign [clock_source $inst] domain gated
  lassign [$inst getLocation] x y
  dict lappend domains $domain [list $inst $x $y]
  if {!$gated && ![crossing_stage $inst $domain]} {
    dict set end_candidates $inst 1
  }
}
dict for {domain flops} $domains {
  puts "scan_stitch: domain '$domain' [llength $flops] flops"
}
foreach domain [dict keys $domains] {
  if {$domain ni {clk ring_clk}} {
    error "scan_stitch: flops of unknown clock '$domain'"
  }
}

# Settled values with a domain's reset asserted, in three-valued logic. Ports other than the domain's reset
# and flops other than its reset synchronizer stay unknown, so a known D means the flop is loaded by the
# reset itself one cycle after the synchronizer asserts.
set reset_ports {clk rst_n ring_clk ring_rst_n}
set reset_stages {}
dict for {domain flops} $domains {
  foreach flop $flops {
    set inst [lindex $flop 0]
    if {[string match *reset_sync.* [$inst getName]]} {
      dict set reset_stages $inst $domain
    }
  }
}

# A cell function, a sum of products, becomes two expressions: the output can be one, and it must be one.
proc gate_function {master pin} {
  set key [list $master $pin]
  if {[dict exists $::gate_functions $key]} {
    return [dict get $::gate_functions $key]
  }
  set rails {}
  set cell [sta::find_liberty_cell $master]
  if {$cell ne "NULL" && $cell ne ""} {
    set port [$cell find_liberty_port $pin]
    set function [expr {$port eq "NULL" || $port eq "" ? "" : [$port function]}]
    set tokens [regexp -all -inline {![A-Za-z_]\w*|[A-Za-z_]\w*|[01]|[()*+]|\S} $function]
    set high {}
    set low {}
    foreach token $tokens {
      if {[regexp {^!([A-Za-z_]\w*)$} $token -> name]} {
        append high " \$zero($name)"
        append low " !\$one($name)"
      } elseif {[regexp {^[A-Za-z_]\w*$} $token]} {
        append high " \$one($token)"
        append low " !\$zero($token)"
      } elseif {$token in {( ) 0 1}} {
        append high " $token"
        append low " $token"
      } elseif {$token in {* +}} {
        set operator [expr {$token eq "*" ? "&&" : "||"}]
        append high " $operator"
        append low " $operator"
      } else {
        set high {}
        break
      }
    }
    if {$high ne ""} {
      set rails [list $high $low]
    }
  }
  dict set ::gate_functions $key $rails
  return $rails
}
set gate_functions {}

proc settled_value {net domain depth} {
  if {$net eq "NULL" || $depth > 24} {
    return x
  }
  set key [list $domain [$net getName]]
  if {[dict exists $::settled $key]} {
    return [dict get $::settled $key]
  }
  dict set ::settled $key x
  set value x
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    set value x
  } elseif {[$driver getTypeName] eq "dbBTerm"} {
    if {[dict exists $::reset_ports $domain] && [$driver getName] eq [dict get $::reset_ports $domain]} {
      set value 0
    }
  } else {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$inst findITerm CLK] ne "NULL"} {
      if {[dict exists $::reset_stages $inst] && [dict get $::reset_stages $inst] eq $domain
          && [[$driver getMTerm] getName] eq "QN"} {
        set value [string map {0 1 1 0} [settled_value [[$inst findITerm D] getNet] $domain [expr {$depth + 1}]]]
      }
    } elseif {![$master isBlock]} {
      set rails [gate_function [$master getName] [[$driver getMTerm] getName]]
      if {[llength $rails]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            set pin [[$iterm getMTerm] getName]
            set input [settled_value [$iterm getNet] $domain [expr {$depth + 1}]]
            set one($pin) [expr {$input ne "0"}]
            set zero($pin) [expr {$input ne "1"}]
          }
        }
        if {[catch {
          lassign $rails high low
          if {[expr $low]} {
            set value 1
          } elseif {![expr $high]} {
            set value 0
          }
        }]} {
          set value x
        }
      }
    }
  }
  dict set ::settled $key $value
  return $value
}
set settled {}

# a flop with a constant D is known without any reset, and is passed over
proc reset_loaded {flop domain} {
  set net [[$flop findITerm D] getNet]
  return [expr {[settled_value $net $domain 0] ne "x" && [settled_value $net none 0] eq "x"}]
}

# strips of equal count, west to east; chain 15 holds the ring domain alone
set strips {}
set pixel_flops [lsort -integer -index 1 [dict get $domains clk]]
set pixel_chains [expr {$scan_chain_count - 1}]
set count [llength $pixel_flops]
for {set chain 0} {$chain < $pixel_chains} {incr chain} {
  set first [expr {$chain * $count / $pixel_chains}]
  set last [expr {($chain + 1) * $count / $pixel_chains - 1}]
  lappend strips [lrange $pixel_flops $first $last]
}
lappend strips [dict get $domains ring_clk]

# Chain ends are ungated flops near the north edge, else the nearest spare ones of the domain. The last
# flop drives scan_out in functional mode too, so it must be one that the reset loads, or scan_out stays
# unknown until data reaches it.
proc take_end {flop domain first last} {
  set inst [lindex $flop 0]
  if {![dict exists $::end_candidates $inst]} {
    return {}
  }
  if {$last eq "" && [reset_loaded $inst $domain]} {
    set last $flop
  } elseif {$first eq ""} {
    set first $flop
  } else {
    return {}
  }
  dict unset ::end_candidates $inst
  return [list $first $last]
}

set ends {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set domain [expr {$chain == $scan_chain_count - 1 ? "ring_clk" : "clk"}]
  set first {}
  set last {}
  foreach flop [lsort -integer -decreasing -index 2 [lindex $strips $chain]] {
    if {$first ne "" && $last ne ""} {
      break
    }
    set taken [take_end $flop $domain $first $last]
    if {[llength $taken]} {
      lassign $taken first last
    }
  }
  lappend ends [list $first $last]
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lassign [lindex $ends $chain] first last
  if {$first ne "" && $last ne ""} {
    continue
  }
  set domain [expr {$chain == $scan_chain_count - 1 ? "ring_clk" : "clk"}]
  set strip [lindex $strips $chain]
  set centre [lindex $strip [expr {[llength $strip] / 2}] 1]
  set spares {}
  foreach flop [dict get $domains $domain] {
    if {[dict exists $end_candidates [lindex $flop 0]]} {
      lappend spares [list $flop [expr {abs([lindex $flop 1] - $centre) - [lindex $flop 2]}]]
    }
  }
  foreach spare [lsort -integer -index 1 $spares] {
    if {$first ne "" && $last ne ""} {
      break
    }
    set flop [lindex $spare 0]
    set taken [take_end $flop $domain $first $last]
    if {![llength $taken]} {
      continue
    }
    lassign $taken first last

    # the strip that gives an end takes back the flop of this strip nearest to it
    for {set other 0} {$other < $scan_chain_count} {incr other} {
      set index [lsearch -exact [lindex $strips $other] $flop]
      if {$index >= 0} {
        set nearest {}
        foreach candidate [lindex $strips $chain] {
          if {$candidate ni [list $first $last]} {
            lappend nearest [list $candidate [expr {abs([lindex $candidate 1] - [lindex $flop 1])}]]
          }
        }
        set back [lindex [lsort -integer -index 1 $nearest] 0 0]
        lset strips $other [lreplace [lindex $strips $other] $index $index $back]
        set index [lsearch -exact [lindex $strips $chain] $back]
        lset strips $chain [lreplace [lindex $strips $chain] $index $index]
      }
    }
    lset strips $chain [concat [lindex $strips $chain] [list $flop]]
  }
  if {$first eq "" || $last eq ""} {
    error "scan_stitch: chain $chain has no ungated flops for its ends, one of them loaded by the reset"
  }
  puts "scan_stitch: chain $chain takes its ends from beside its strip"
  lset ends $chain [list $first $last]
}

# from the north end down the west half of the strip, up the east half, back north
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set chosen [lindex $ends $chain]
  set body {}
  foreach flop [lindex $strips $chain] {
    if {$flop ni $chosen} {
      lappend body $flop
    }
  }
  set body [lsort -integer -index 1 $body]
  set half [expr {[llength $body] / 2}]
  set west [lsort -integer -decreasing -index 2 [lrange $body 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 2 [lrange $body $half end]]
  set order {}
  foreach flop [concat [lrange $chosen 0 0] $west $east [lrange $chosen 1 1]] {
    lappend order [lindex $flop 0]
  }
  lappend chains $order
}

# stitching; the old drivers of scan_out are tie cells
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}
proc output_net {flop} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan]
    $pin connect $net
  }
  return $net
}
set report [open [file dirname [stage_file scan_stitch odb]]/scan_chains.txt w]
set scan_enable [port_net scan_en]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [port_net scan_in\[$chain\]]
  foreach flop [lindex $chains $chain] {
    [$flop findITerm SI] connect $net
    [$flop findITerm SE] connect $scan_enable
    set net [output_net $flop]
  }
  set bterm [$block findBTerm scan_out\[$chain\]]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      set tie [[driver_of $old] getInst]
      odb::dbNet_destroy $old
      if {[string match TIE* [[$tie getMaster] getName]]} {
        set used 0
        foreach iterm [$tie getITerms] {
          if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $tie
        }
      }
    }
  }
  set names {}
  foreach flop [lindex $chains $chain] {
    lappend names [$flop getName]
  }
  puts "scan_stitch: chain $chain [llength $names] flops, from [lindex $names 0] to [lindex $names end]"
  puts $report "$chain [llength $names] [join $names { }]"
}
close $report

# scan enable tree by recursive halving of the loads
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lsort -integer -index 1 $loads]
  set ys [lsort -integer -index 2 $loads]
  set width [expr {[lindex $xs end 1] - [lindex $xs 0 1]}]
  set height [expr {[lindex $ys end 2] - [lindex $ys 0 2]}]
  set sorted [expr {$width >= $height ? $xs : $ys}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_loads [lrange $sorted $half end] $limit]]
}
set loads {}
foreach iterm [$scan_enable getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  lappend loads [list $iterm $x $y]
}
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set level 0
set buffers 0
while {[llength $loads] > $scan_enable_fanout} {
  set next {}
  foreach group [split_loads $loads $scan_enable_fanout] {
    set name scan_enable_buffer_${level}_[llength $next]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $scan_enable
    lappend next [list [$buffer findITerm A] $x $y]
    incr buffers
  }
  set loads $next
  incr level
}
puts "scan_stitch: scan_en tree of $buffers buffers in $level levels"

global_connect

write_db [stage_file scan_stitch odb]
write_def [stage_file scan_stitch def]
