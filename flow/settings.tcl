# paths
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/height_engine.v"}]
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
set top_module height_engine

# threads
set thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set slow_libs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach group {AO_%VT_SS_nldm_211120.lib.gz INVBUF_%VT_SS_nldm_220122.lib.gz OA_%VT_SS_nldm_211120.lib.gz
                 SIMPLE_%VT_SS_nldm_211120.lib.gz SEQ_%VT_SS_nldm_220123.lib} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}] $group]
  }
}
set macro_masters {fakeram7_2048x39 fakeregfile_64x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# layers
set signal_layers {M2 M7}
set power_layers {M8 M9}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set reserved_layers {M6 M7}
set reserved_track_period 4

# floorplan
# The outline was sized once, at the RTL freeze, from the synthesized netlist at 53% utilization with the
# core 1.2 times as high as wide, each side rounded to the site and row grid; it is now fixed.
set core_width 203.202
set core_height 243.810
set core_margin 2.7
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 2.0
set macro_gap 10.8
set line_buffer_inset 16.2
# a DEF whose signal pins the floorplan copies, or none for pins placed anew
set pin_source_def [expr {[info exists ::env(PIN_SOURCE_DEF)] ? $::env(PIN_SOURCE_DEF) : ""}]
set padding_min_signal_pins 5
set padding_sites 1

# power grid
set rail_width 0.018
set strap_m5 {width 0.12 pitch 5.376}
set strap_m8 {width 1.6 pitch 10.8}
set strap_m9 {width 1.6 pitch 21.6}
set macro_strap_m5 {width 0.12 pitch 2.56}
# M5 straps of other pitch over the macros of a master, by master name
set macro_strap_m5_masters {}

# placement
set place_density 0.62
set scan_chain_count 16
set scan_enable_fanout 32

# repair
# Cells that no step may use: the kit's fractional drive strengths, whose pattern also bars the kit's hold
# cells HB1xp67 to HB4xp67. Those are freed for hold repair alone, since each gives more delay for its area
# than the buffers that hold repair took before.
# Before routing, hold is repaired to the constraints' own 10 ps uncertainty at every pin: the margin just
# under zero repairs the ends that miss it and pads none that meet it. The ECO stage then times the routed
# and extracted wires and repairs what is left to hold_margin_eco, which covers the difference between the
# flow's extraction and sign-off's (up to 3 ps seen). The margins of 15 and 20 ps, and 30 ps of hold
# uncertainty at the memories' clock pins, used before put about 9,000 more hold cells into the block than
# the routed wires need (runs/r09_hold_repair.rst).
# A trial build may replace any value of this section with an environment variable TRIAL_<NAME>; the make
# flow hashes those into its stage stamps.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7*}
set hold_cells {HB*xp67_ASAP7_75t_*}
set setup_margin_cts 10
set setup_margin_route 5
set hold_margin_cts -0.001
set hold_margin_route -0.001
set setup_margin_eco 0
set hold_margin_eco 5
foreach name {dont_use_cells hold_cells setup_margin_cts setup_margin_route hold_margin_cts hold_margin_route
              setup_margin_eco hold_margin_eco} {
  if {[info exists ::env(TRIAL_[string toupper $name])]} {
    set $name $::env(TRIAL_[string toupper $name])
    puts "settings: $name = [set $name] (trial)"
  }
}

# hold slack that repair leaves at the memory inputs, in ps on the flow's timing, or 0 for the common margin
# The memories have a typical view only, so a build may ask their inputs for more hold than the flops get.
set memory_hold_target 0

# spare cells, none unless a build plans them
set spare_pitch 0
set spare_channel 12.0
set spare_mix {}

# timing
set derate_early 0.95
set derate_late 1.05

# a build of another grade replaces values of this file with its own settings file
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
  puts "settings: $::env(FLOW_SETTINGS) read"
}

proc read_libraries {} {
  foreach lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty $lib
  }
}

# slew and capacitance misses, counted with scan_en free: it is held constant in both modes, which hides the
# slew of its tree from timing, while sign-off checks that tree's limits all the same
proc limit_misses {} {
  unset_case_analysis [get_ports scan_en]
  set misses [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set_case_analysis 0 [get_ports scan_en]
  return $misses
}

# the cells that no step may use
proc apply_dont_use {} {
  set_dont_use $::dont_use_cells
}

# the hold cells, which the dont-use list bars, freed for hold repair alone
proc allow_hold_cells {} {
  if {[llength $::hold_cells]} {
    unset_dont_use $::hold_cells
  }
}

proc stage_file {stage suffix} {
  file mkdir $::build_dir/$stage
  return $::build_dir/$stage/$::top_module.$suffix
}

proc pad_wide_cells {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isCore]} {
        continue
      }
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {$signal_pins >= $::padding_min_signal_pins} {
        lappend masters [$master getName]
      }
    }
  }
  set_placement_padding -masters $masters -left $::padding_sites -right $::padding_sites
  return [llength $masters]
}

# The constraints' hold uncertainty of 10 ps is replaced at the memories' clock pins, so that a hold repair
# to the given margin leaves memory_hold_target ps at their inputs.
proc apply_memory_hold_target {margin} {
  if {$::memory_hold_target <= 0} {
    return
  }
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isClocked]} {
          lappend pins [get_pins [string map {\\ {}} [$iterm getName]]]
        }
      }
    }
  }
  set uncertainty [expr {10 + max(0.0, $::memory_hold_target - $margin)}]
  set_clock_uncertainty -hold $uncertainty $pins
  puts "settings: hold uncertainty $uncertainty ps at [llength $pins] memory clock pins"
}
