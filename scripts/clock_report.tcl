# Clock tree report

# settings from the environment, since openroad passes no arguments to a script
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set sdc_file constraints/rvc_func.sdc
if {$corner ni {WC BC}} {
  puts "clock_report: FAIL, set CORNER to WC or BC"
  exit 1
}
# An empty SPEF times the tree on wires estimated from placement, as the clock-tree stage does.
set files [list database $odb_file constraints $sdc_file]
if {$spef_file ne ""} {
  lappend files parasitics $spef_file
}
foreach {kind path} $files {
  if {$path eq "" || ![file exists $path]} {
    puts "clock_report: FAIL, no $kind file '$path'"
    exit 1
  }
}
set process [dict get {WC SS BC FF} $corner]

# limits in ps: insertion delay from the clk_core pin, and skew between sinks
set limits {
  clk_core {350 80}
  clk_cfg  {420 80}
}

# one corner a session
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $library/asap7sc7p5t_[format $group $vt $process]
  }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $library/$macro.lib
}
set parasitics [expr {$spef_file eq "" ? "estimated from placement" : $spef_file}]
puts "clock_report: corner $corner ($process), database $odb_file, parasitics $parasitics"
read_db $odb_file
set ::clock_tree_built 1
read_sdc $sdc_file
if {$spef_file eq ""} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $spef_file
}

# Time the tree at the corner itself. The SDC's 5% OCV would add about a tenth of the insertion delay to
# the skew, which the tree targets do not count.
set_timing_derate -cell_delay -net_delay -early 1.0
set_timing_derate -cell_delay -net_delay -late 1.0

# Return the latest arrival in ps of one clock's edge at a pin, or nothing if that clock does not reach it
proc clock_arrival {pin name edge} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock} [$path tag] -> clock] && $clock eq $name} {
      set arrival [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

# Return {insertion skew sinks latest earliest} of a clock: the latest arrival in ps at a register clock pin,
# counted from the clk_core pin for a generated clock, the spread of arrivals, and the pins that set them.
# Falling-edge registers count from their own edge. A register whose output is itself a clock (the divider)
# is part of the tree, not a sink.
proc clock_figures {name skip} {
  set clock [get_clocks $name]
  set half [expr {[get_property $clock period] / 2.0}]
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set inst [$pin instance]
    if {[dict exists $skip [[sta::sta_to_db_inst $inst] getName]]} {
      continue
    }
    set edge rise
    set offset 0.0
    if {[regexp {^(SDFL|DFFL|DLL)} [get_property $inst ref_name]]} {
      set edge fall
      set offset $half
    }
    set arrival [clock_arrival $pin $name $edge]
    if {$arrival ne ""} {
      lappend arrivals [list [get_full_name $pin] [expr {$arrival - $offset}]]
    }
  }
  if {![llength $arrivals]} {
    puts "clock_report: FAIL, no register of $name has an arrival"
    exit 1
  }
  set arrivals [lsort -real -index 1 $arrivals]
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]
  set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
  return [list [lindex $latest 1] $skew [llength $arrivals] $latest $earliest]
}
sta::worst_slack_cmd max

# Find the registers that generate a clock, behind the buffers and inverters ahead of its source pin
set block [ord::get_db_block]
set generators {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {[string first / $name] < 0} {
      continue
    }
    set inst [sta::sta_to_db_inst [[get_pins $source] instance]]
    while {$inst ne "NULL" && ![[$inst getMaster] isSequential]} {
      set input [$inst findITerm A]
      set inst NULL
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        foreach iterm [[$input getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
          }
        }
      }
    }
    if {$inst ne "NULL"} {
      dict set generators [$inst getName] 1
    }
  }
}

# The RX capture registers are reached by clk_core too, through the scan clock muxes, and count for their
# own clocks only.
set rx_registers {}
foreach name {rx_fclk0 rx_fclk1} {
  foreach pin [all_registers -clock_pins -clock [get_clocks $name]] {
    dict set rx_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
  }
}

puts ""
puts [format "%-10s %7s %6s %12s %10s %7s %10s  %s" clock corner sinks insertion_ps limit_ps skew_ps limit_ps result]
set misses 0
set extremes {}
foreach name {clk_core clk_cfg rx_fclk0 rx_fclk1} {
  if {![llength [get_clocks -quiet $name]]} {
    puts "clock_report: FAIL, the constraints define no clock $name"
    exit 1
  }
  set skip $generators
  if {$name eq "clk_core"} {
    set skip [dict merge $skip $rx_registers]
  }
  lassign [clock_figures $name $skip] insertion skew sinks latest earliest
  lappend extremes [format "clock_report: %s latest %s at %.1f ps, earliest %s at %.1f ps" $name {*}$latest {*}$earliest]
  set result "-"
  set insertion_limit "-"
  set skew_limit "-"
  if {[dict exists $limits $name]} {
    lassign [dict get $limits $name] insertion_limit skew_limit
    set result pass
    if {$insertion > $insertion_limit || $skew > $skew_limit} {
      set result miss
      incr misses
    }
  }
  puts [format "%-10s %7s %6d %12.1f %10s %7.1f %10s  %s" $name $process $sinks $insertion $insertion_limit $skew $skew_limit $result]
}
puts ""
puts [join $extremes \n]
puts "clock_report: insertion counts from the clk_core pin (clk_cfg through the divider), RX clocks from their own pins"

if {$misses} {
  puts "clock_report: FAIL, $misses clocks over their limits at $process"
  exit 1
}
puts "clock_report: PASS at $process"
