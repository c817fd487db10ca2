# TX lane skew

# settings from the environment, since openroad passes no arguments to a script
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/reports"}]
set sdc_file constraints/rvc_func.sdc
set budget 35.0
set lanes_per_group 34
set_thread_count 1
if {$corner ni {WC BC}} {
  puts "tx_skew: FAIL, set CORNER to WC or BC"
  exit 1
}
if {$odb_file eq "" || ![file exists $odb_file]} {
  puts "tx_skew: FAIL, no database '$odb_file'"
  exit 1
}
if {$spef_file eq "" || ($spef_file ne "estimate" && ![file exists $spef_file])} {
  puts "tx_skew: FAIL, no parasitics '$spef_file' (give SPEF, or SPEF=estimate for a database that is not routed)"
  exit 1
}
set process [dict get {WC SS BC FF} $corner]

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

# Return the output terminal that drives a net
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

puts "tx_skew: corner $corner ($process), database $odb_file"
read_db $odb_file
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$spef_file eq "estimate"} {
  puts "tx_skew: placement estimates, not extracted parasitics"
  estimate_parasitics -placement
} else {
  if {[catch {read_spef $spef_file} message]} {
    puts "tx_skew: FAIL, cannot read $spef_file: $message"
    exit 1
  }

  # check that every lane net is annotated, since the timer takes an unannotated net as a bare pin load
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "tx_skew: FAIL, cannot parse the annotation report:\n[string range $annotation 0 400]"
    exit 1
  }
  puts "tx_skew: read $spef_file, $unannotated drivers unannotated in the design"
  set unannotated_pins {}
  foreach line [split $annotation "\n"] {
    if {[string match " *" $line]} {
      dict set unannotated_pins [string trim $line] 1
    }
  }
  set missing {}
  foreach port [get_ports {tx0_* tx1_* tx_fclk*}] {
    set driver [driver_iterm [[[ord::get_db_block] findBTerm [get_name $port]] getNet]]
    if {$driver eq "NULL"} {
      puts "tx_skew: FAIL, nothing drives [get_name $port]"
      exit 1
    }
    set pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    if {[dict exists $unannotated_pins $pin]} {
      lappend missing [get_name $port]
    }
  }
  if {[llength $missing]} {
    puts "tx_skew: FAIL, [llength $missing] lane nets have no parasitics in $spef_file, such as [lrange $missing 0 3]"
    exit 1
  }
}

# Is the clock tree built? An unbuilt tree has every register on the port's net.
set clock_net [[[ord::get_db_block] findBTerm clk_core] getNet]
set clock_loads [llength [$clock_net getITerms]]
set tree_built [expr {$clock_loads < 100}]
puts "tx_skew: clk_core drives $clock_loads pins directly, so the tree is [expr {$tree_built ? {built} : {not built}}]"

# lanes by group
set groups {}
foreach group {0 1} {
  set lanes [lsort -dictionary [lmap port [get_ports [list tx${group}_data* tx${group}_ctl*]] {get_name $port}]]
  if {[llength $lanes] != $lanes_per_group} {
    puts "tx_skew: FAIL, group $group has [llength $lanes] lane ports, not $lanes_per_group"
    exit 1
  }
  dict set groups $group $lanes
}

# Return the earliest and latest arrival of a launch edge at a port, for any transition or the one given
proc arrivals {port edge transition} {
  set found {}
  foreach side {max min} {
    set options [list -${edge}_from [get_clocks clk_core] -path_delay $side]
    if {$transition eq ""} {
      lappend options -to [get_ports $port]
    } else {
      lappend options -${transition}_to [get_ports $port]
    }
    set ends [find_timing_paths {*}$options]
    if {![llength $ends]} {
      puts "tx_skew: FAIL, no path from the $edge core edge to $port"
      exit 1
    }
    lappend found [expr {[[lindex $ends 0] data_arrival_time] * 1e12}]
  }
  return $found
}

# Return the table rows of one group: the late and early skew of each lane against its clock, on both edges
proc group_rows {group lanes} {
  set clock tx_fclk$group
  set clock_rise [arrivals $clock rise rise]
  set clock_fall [arrivals $clock fall fall]
  set rows {}
  foreach lane $lanes {
    set row {}
    foreach edge {rise fall} {
      lassign [arrivals $lane $edge ""] data_late data_early
      lassign [set clock_$edge] clock_late clock_early
      lappend row [expr {$data_late - $clock_early}] [expr {$clock_late - $data_early}]
    }
    dict set rows $lane $row
  }
  return $rows
}

# Return the clock nets of the two launch flops behind a lane port, through any buffer and the lane gate
proc lane_clock_nets {port} {
  set block [ord::get_db_block]
  set gate [[driver_iterm [[$block findBTerm $port] getNet]] getInst]
  while {[$gate findITerm B] eq "NULL"} {
    set gate [[driver_iterm [[$gate findITerm A] getNet]] getInst]
  }
  set nets {}
  foreach pin {A B} {
    set flop [[driver_iterm [[$gate findITerm $pin] getNet]] getInst]
    lappend nets [[$flop findITerm CLK] getNet]
  }
  return $nets
}

# Return the clock nets above a clock net, the net itself first, through the buffers and inverters of the tree
proc nets_above {net} {
  set nets [list $net]
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return $nets
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $nets
    }
    set net [$input getNet]
    lappend nets $net
  }
}

# Return the reconvergence credit of each edge of a lane in ps, the late less the early arrival at the output
# of the lowest tree cell that drives both launch flops of the lane and both of its clock lane, where the lane
# and its clock part: one leaf buffer (run 6) or the group's driver above two leaves (run 7 on)
proc lane_credits {group lane} {
  set nets [lsort -unique [concat [lane_clock_nets $lane] [lane_clock_nets tx_fclk$group]]]
  set common [nets_above [lindex $nets 0]]
  foreach net [lrange $nets 1 end] {
    set above [nets_above $net]
    set common [lmap candidate $common {expr {[lsearch -exact $above $candidate] >= 0 ? $candidate : [continue]}}]
  }
  if {![llength $common]} {
    puts "tx_skew: FAIL, $lane and tx_fclk$group share no clock net"
    exit 1
  }
  set iterm [driver_iterm [lindex $common 0]]
  if {$iterm eq "NULL"} {
    puts "tx_skew: FAIL, the clock net shared by $lane and tx_fclk$group has no driver"
    exit 1
  }
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set vertex [lindex [$pin vertices] 0]
  set credits {}
  foreach edge {rise fall} {
    set late [[sta::vertex_worst_arrival_path_rf $vertex $edge max] arrival]
    set early [[sta::vertex_worst_arrival_path_rf $vertex $edge min] arrival]
    dict set credits $edge [expr {($late - $early) * 1e12}]
  }
  dict set credits pin [get_full_name $pin]
  return $credits
}

# Time the lanes and the forwarded clock lanes as plain outputs of clk_core, with 5% OCV
create_clock -name clk_core -period 1000 [get_ports clk_core]
set ports [get_ports {tx0_* tx1_* tx_fclk*}]
set_load 10 $ports
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05
set_output_delay 0 -clock clk_core $ports
set_output_delay 0 -clock clk_core -clock_fall -add_delay $ports
if {$tree_built} {
  set_propagated_clock [get_clocks clk_core]
}
set bounds {}
foreach group {0 1} {
  dict set bounds $group [group_rows $group [dict get $groups $group]]
}

# Take the pessimism of the shared tree off each check, as the timer's reconvergence credit does, at the
# lowest tree cell shared by a lane and its clock lane. Each edge of a lane is held against the same edge
# of its clock lane, flop for flop, which the forwarded clock's definition in the constraints does only for
# the rising edge.
set credits {}
foreach group {0 1} {
  set parts {}
  foreach lane [dict get $groups $group] {
    set credit [expr {$tree_built ? [lane_credits $group $lane] : {rise 0.0 fall 0.0 pin none}}]
    dict set credits $group $lane $credit
    dict lappend parts [dict get $credit pin] $lane
  }
  dict for {pin lanes} $parts {
    set first [dict get $credits $group [lindex $lanes 0]]
    puts [format "tx_skew: group %d, %d lanes part from their clock at %s, credit %.1f ps rising and %.1f ps falling" \
      $group [llength $lanes] $pin [dict get $first rise] [dict get $first fall]]
  }
}
if {$tree_built} {
  puts "tx_skew: propagated clocks; worst takes the shared tree's credit off, no_crpr does not"
} else {
  puts "tx_skew: ideal clock, so the figures hold the launch flops, lane gates, buffers and pin wires, and no leaf skew"
}

# Write the whole table, one row a lane. Each figure is how far the lane's switching can lie from the
# same edge of its clock at the pins: late is data late against the clock early, early the reverse.
file mkdir $report_dir
set csv_file [file join $report_dir tx_skew_$corner.csv]
set csv [open $csv_file w]
puts $csv "corner,group,lane,clock,rise_late_ps,rise_early_ps,fall_late_ps,fall_early_ps,worst_ps,margin_ps,no_crpr_ps,status"
set rows {}
set misses 0
foreach group {0 1} {
  dict for {lane bound_row} [dict get $bounds $group] {
    set rise_credit [dict get $credits $group $lane rise]
    set fall_credit [dict get $credits $group $lane fall]
    lassign $bound_row rise_late rise_early fall_late fall_early
    set row [list [expr {$rise_late - $rise_credit}] [expr {$rise_early - $rise_credit}] \
      [expr {$fall_late - $fall_credit}] [expr {$fall_early - $fall_credit}]]
    set lane_worst [tcl::mathfunc::max {*}$row]
    set status pass
    if {$lane_worst > $budget} {
      incr misses
      set status over
    }
    lappend rows [list $lane $group {*}$row $lane_worst [tcl::mathfunc::max {*}$bound_row] $status]
    puts $csv [format "%s,%d,%s,tx_fclk%d,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f,%s" $corner $group $lane $group \
      {*}$row $lane_worst [expr {$budget - $lane_worst}] [tcl::mathfunc::max {*}$bound_row] $status]
  }
}
close $csv
puts "tx_skew: wrote [llength $rows] lanes to $csv_file"

# print the summary by group and edge
set header [format "%-14s %9s %9s %9s %9s %9s %9s %9s" lane rise_late rise_early fall_late fall_early worst margin no_crpr]
puts ""
puts [format "%-6s %-8s %9s %9s %9s %9s %6s" group clock rise_late rise_early fall_late fall_early over]
foreach group {0 1} {
  set group_rows [lsearch -all -inline -index 1 -integer $rows $group]
  set maxima {}
  foreach column {2 3 4 5} {
    lappend maxima [tcl::mathfunc::max {*}[lmap row $group_rows {lindex $row $column}]]
  }
  set over [llength [lsearch -all -index 8 $group_rows over]]
  puts [format "%-6d %-8s %9.1f %9.1f %9.1f %9.1f %3d/%2d" $group tx_fclk$group {*}$maxima $over [llength $group_rows]]
}

# print the worst lanes
set worst_count 8
set ranked [lsort -real -decreasing -index 6 $rows]
puts ""
puts "tx_skew: worst $worst_count lanes at $corner, in ps"
puts $header
foreach row [lrange $ranked 0 [expr {$worst_count - 1}]] {
  lassign $row lane group rise_late rise_early fall_late fall_early lane_worst bound status
  puts [format "%-14s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f%s" $lane $rise_late $rise_early $fall_late $fall_early \
    $lane_worst [expr {$budget - $lane_worst}] $bound [expr {$status eq "over" ? " over" : ""}]]
}
set worst [lindex $ranked 0 6]
set best [lindex $ranked end 6]
puts ""

# the forwarded clock check as sign-off times it, whose reconvergence line shows the credit that OpenSTA gives
if {$tree_built} {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  foreach group {0 1} {
    set lane [lindex [dict get $groups $group] 0]
    report_checks -rise_from [get_clocks clk_core] -to [get_ports $lane] -path_delay max -format full_clock_expanded -digits 1
  }
}

puts [format "tx_skew: corner %s, worst lane %.1f ps and best %.1f ps against a budget of %.1f ps, %d of %d lanes over" \
  $corner $worst $best $budget $misses [llength $rows]]
if {$misses} {
  puts "tx_skew: FAIL"
  exit 1
}
puts "tx_skew: PASS"
