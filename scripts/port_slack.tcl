# Output port slack outside the TX lanes

# settings from the environment, since openroad passes no arguments to a script
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
set extra_sdc [expr {[info exists ::env(EXTRA_SDC)] ? $::env(EXTRA_SDC) : ""}]
set_thread_count 1
if {$corner ni {SS TT FF} || $mode ni {func shift}} {
  puts "port_slack: FAIL, set CORNER to SS, TT or FF and MODE to func or shift"
  exit 1
}
foreach file [list $odb_file $spef_file] {
  if {$file eq "" || ![file exists $file]} {
    puts "port_slack: FAIL, no file '$file' (give ODB and SPEF)"
    exit 1
  }
}
if {$extra_sdc ne "" && ![file exists $extra_sdc]} {
  puts "port_slack: FAIL, no file '$extra_sdc'"
  exit 1
}

# one corner a session
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $library/asap7sc7p5t_[format $group $vt $corner]
  }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $library/$macro.lib
}

# Read the parasitics before the constraints, so that the port budgets' reference pin is picked on the
# routed wires, as sign-off picks it.
puts "port_slack: $mode at $corner, database $odb_file"
read_db $odb_file
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[catch {read_spef $spef_file} message]} {
  puts "port_slack: FAIL, cannot read $spef_file: $message"
  exit 1
}
set ::clock_tree_built 1
read_sdc constraints/rvc_$mode.sdc
if {$extra_sdc ne ""} {
  puts "port_slack: also reading $extra_sdc"
  read_sdc $extra_sdc
}

# output ports other than the TX lanes and their forwarded clocks
set ports {}
foreach port [all_outputs] {
  if {![string match {tx[01]_*} [get_name $port]] && ![string match tx_fclk* [get_name $port]]} {
    lappend ports $port
  }
}
puts "port_slack: [llength $ports] output ports outside the TX lanes"

# Check setup and hold at each port, and fail on any negative slack or on a mode with no timed port.
set status PASS
foreach check {max min} {
  set paths [find_timing_paths -to $ports -path_delay $check -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
  if {![llength $paths]} {
    puts "port_slack: FAIL, no [expr {$check eq {max} ? {setup} : {hold}}] path to an output port in $mode"
    exit 1
  }
  set misses 0
  foreach path $paths {
    if {[$path slack] < 0} {
      incr misses
    }
  }
  set worst [lindex $paths 0]
  set name [expr {$check eq "max" ? "setup" : "hold"}]
  set worst_ps [format %.1f [expr {[$worst slack] * 1e12}]]
  puts "port_slack: $name, [llength $paths] ports timed, worst $worst_ps ps at [get_full_name [$worst pin]], $misses below 0"
  if {$misses} {
    set status FAIL
  }
}
puts "port_slack: $status, $mode at $corner"
