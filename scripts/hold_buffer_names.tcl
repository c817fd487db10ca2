# Hold buffer names and their endpoints

# HOLD_NAMES_ODB names the database, HOLD_NAMES_OUT the table to write.
read_db $::env(HOLD_NAMES_ODB)
set block [ord::get_db_block]
puts "hold_buffer_names: read $::env(HOLD_NAMES_ODB)"

# Return the register and SRAM pins and the ports that a hold buffer reaches through logic, at most 400
# cells on
proc hold_sinks {inst} {
  set sinks {}
  set seen [dict create]
  set queue [list $inst]
  while {[llength $queue] && [dict size $seen] < 400} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isSequential] || [$master isBlock]} {
          lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
        } elseif {![dict exists $seen [$load getName]]} {
          dict set seen [$load getName] 1
          lappend queue $load
        }
      }
      foreach bterm [$net getBTerms] {
        lappend sinks [$bterm getName]
      }
    }
  }
  return [lsort -unique $sinks]
}

set out [open $::env(HOLD_NAMES_OUT) w]
puts $out "buffer,master,sinks"
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  set sinks [string map {\\ {}} [join [hold_sinks $inst] " "]]
  puts $out "[$inst getName],[[$inst getMaster] getName],$sinks"
  incr count
}
close $out
puts "hold_buffer_names: $count hold buffers written to $::env(HOLD_NAMES_OUT)"

# count cells and area, taps and macros apart
set cells 0
set taps 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$block dbuToMicrons [$master getWidth]] * [$block dbuToMicrons [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    incr taps
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "hold_buffer_names: %d cells and %d taps, %.1f um2 of cells and %.1f um2 of macros" $cells $taps \
  $cell_area $macro_area]
